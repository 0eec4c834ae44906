# Tuskegee-CIIP layout settings

CIIP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
export CIIP_ROOT

# Design
export DESIGN_NAME = ciip_top
export DESIGN_NICKNAME = ciip
export PLATFORM = asap7
export SDC_FILE = $(CIIP_ROOT)/constraints/ciip_flow.sdc
export CIIP_SDC = $(SDC_FILE)

# Libraries: slow corner, LVT and RVT, the SRAM macros by their typical view
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export CIIP_MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach macro,$(CIIP_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(CIIP_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
# Keep out the small cells and the flops that have no scan twin. The platform sets this
# list after the design's settings, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*
export LAYER_PARASITICS_FILE = $(CIIP_ROOT)/flow/layer_rc.tcl

# Floorplan
export CIIP_UTILIZATION = 0.62
export CIIP_ASPECT = 1.25
export CIIP_KEEPOUT = 24
export PRE_FLOORPLAN_TCL = $(CIIP_ROOT)/flow/floorplan_start.tcl
export FOOTPRINT_TCL = $(CIIP_ROOT)/flow/footprint.tcl
export POST_FLOORPLAN_TCL = $(CIIP_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(CIIP_ROOT)/flow/macros.tcl
export TAPCELL_TCL = $(CIIP_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(CIIP_ROOT)/flow/pdn.tcl
export POST_PDN_TCL = $(CIIP_ROOT)/flow/pins.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# Placement
export PLACE_DENSITY = 0.70
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_DETAIL_PLACE_TCL = $(CIIP_ROOT)/flow/place_repair.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CIIP_ROOT)/flow/post_cts.tcl
include $(CIIP_ROOT)/flow/backend.mk
