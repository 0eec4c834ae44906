# Tuskegee-CIIP back-end settings

# Scan chains, stitched by place after global placement, and the output port buffers
# put next to their pins
export POST_GLOBAL_PLACE_TCL = $(CIIP_ROOT)/flow/post_global_place.tcl
export CIIP_SCAN_FLOP_LIMIT = 450
export CIIP_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_R

# Timing corners from the clock tree on
# The stages after placement repair at the slow and the fast corner together. The SRAMs
# have a typical view only, so both corners take it.
CIIP_MACRO_LIBS = $(foreach macro,$(CIIP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
CIIP_LATE_STAGES = do-cts do-4_% do-route do-grt do-5_% do-finish do-final do-6_% do-gds% do-generate_abstract run
ifneq ($(filter $(CIIP_LATE_STAGES),$(MAKECMDGOALS)),)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(WC_NLDM_LIB_FILES_T)) $(CIIP_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(subst PLACEHOLDER,SL,$(BC_NLDM_LIB_FILES_T)) $(CIIP_MACRO_LIBS)
endif

# SLVT cells join in the repair on extracted wires alone. A cell changes flavor there with
# no new wires. The clock tree's buffers and inverters take SLVT first, which shortens the
# insertion delay and the latency of the port budgets; then only the paths that still miss
# setup by the swap margin (ps) take the leakier cells, for at most the given rounds.
export CIIP_ECO_LEF = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
export CIIP_ECO_SWAP_ROUNDS = 10
export CIIP_ECO_SWAP_MARGIN = 15
export ADDITIONAL_GDS = $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

# The GDS merge places each cell by its LEF size, so it reads the SLVT cells' LEF too.
# Without it, flipped SLVT cells stood one row low in the GDS.
ifneq ($(filter do-gds% do-klayout%,$(MAKECMDGOALS)),)
export ADDITIONAL_LEFS += $(CIIP_ECO_LEF)
endif

# Timing repair margins, in ps
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10

# Clock tree
# Repair follows the tree in the post-tree hook, after the constraints are read again.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(CIIP_ROOT)/flow/clock_tree.tcl
export POST_CTS_TCL = $(CIIP_ROOT)/flow/post_cts.tcl
# The skew bound is given to the tree builder by the tool settings (CIIP_TREE_OPTIONS),
# and the tree is balanced again once the SRAM clock pins are on it.
export CIIP_CLOCK_SKEW_LIMIT = 30
export CIIP_SRAM_CLOCK_BUFFER = BUFx12_ASAP7_75t_L
# The tree is built from strong buffers, which took the insertion delay from about 410 ps to
# 335 ps at the slow corner against the libraries' full choice.
export CIIP_TREE_BUFFERS = BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_ARGS = $(CIIP_TREE_OPTIONS) -apply_ndr half -buf_list {$(CIIP_TREE_BUFFERS)} -root_buf BUFx24_ASAP7_75t_L
export CIIP_SDC = $(CIIP_ROOT)/constraints/ciip_flow.sdc

# Global routing
export PRE_GLOBAL_ROUTE_TCL = $(CIIP_ROOT)/flow/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 10 -verbose

# Detailed routing and antenna repair, then repair on extracted wires
export MAX_REPAIR_ANTENNAS_ITER_DRT = 3
export CIIP_ECO_HOLD_MARGIN = 5

# Fill the rows with plain filler cells of each flavor after routing. Decap cells carry
# M1 shapes that the router never saw.
export FILL_CELLS = $(foreach vt,L R SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
