# Own checks

include tools/checks.mk

BUILD ?= build
CHECKS_BUILD = $(BUILD)/checks
FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/ciip/base

# Inputs, by default the flow's results
SLVT_LAYOUT ?= $(FLOW_RESULTS)/6_final.def
CLOCK_LAYOUT ?= $(FLOW_RESULTS)/6_final.def
CLOCK_PARASITICS ?= $(FLOW_RESULTS)/6_final.spef
SCAN_NETLIST ?= $(FLOW_RESULTS)/6_final.v
XPROP_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
XPROP_RTL ?= $(sort $(wildcard rtl/*.sv))
CLOCK_SDC ?= constraints/ciip_func.sdc

# Cell models of the kit where they lie, and the project's own macro and clock gate models
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(addprefix $(CELL_MODEL_DIR)/,asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODELS = tb/models/fakeram_256x128.v tb/models/fakeram7_64x256.v tb/models/fakeram_256x64.v
CLOCK_GATE_MODEL = tb/models/ICGx1_ASAP7_75t_R.v

# Stop with a message when an input is missing: $(call require,FILE,WHERE IT COMES FROM)
require = @test -f $(1) || { echo "$@: $(1) is missing ($(2))"; echo "FAIL $@: no input"; exit 1; }

# Copy a netlist for simulation: $(call cell_twins,NETLIST,COPY)
# The kit's models cover the RVT cells only. The LVT, SLVT and SRAM cells have the same
# functions, so the run-time copy names them by their RVT twins.
cell_twins = mkdir -p $(dir $(2)) && sed -E 's/_ASAP7_75t_(L|SL|SRAM)\b/_ASAP7_75t_R/g' $(1) > $(2)

.PHONY: own-checks own-checks-on-views slvt-share clock-figures scan-sim xprop-sim xprop-rtl xprop-netlist

# Run every own check; make -k reports them all
own-checks: slvt-share clock-figures scan-sim xprop-sim check-views

# The same checks on views already built, so that they can run beside a sign-off run
own-checks-on-views: slvt-share clock-figures scan-sim xprop-sim check-views-only

# SLVT share of the final layout's cells
slvt-share:
	$(call require,$(SLVT_LAYOUT),the flow's final DEF)
	tclsh scripts/slvt_share.tcl $(SLVT_LAYOUT)

# Core clock figures at SS, TT and FF; CLOCK_PARASITICS=placement estimates the wires of an unrouted layout
clock-figures:
	$(call require,$(CLOCK_LAYOUT),the flow's final DEF)
	@test "$(CLOCK_PARASITICS)" = placement || test -f $(CLOCK_PARASITICS) || \
	  { echo "$@: $(CLOCK_PARASITICS) is missing (the flow's extracted SPEF)"; echo "FAIL $@: no input"; exit 1; }
	CLOCK_DEF=$(CLOCK_LAYOUT) CLOCK_SPEF=$(CLOCK_PARASITICS) CLOCK_SDC=$(CLOCK_SDC) openroad -exit -no_init -threads 1 scripts/clock_figures.tcl

# Scan shift through every chain of the stitched netlist
scan-sim:
	$(call require,$(SCAN_NETLIST),the flow's netlist with its scan chains stitched)
	$(call cell_twins,$(SCAN_NETLIST),$(CHECKS_BUILD)/scan/netlist.v)
	$(call simulate_gates,scan_tb,$(CHECKS_BUILD)/scan/netlist.v $(CELL_MODELS) $(MACRO_MODELS) tests/scan/scan_tb.sv,\
	  +scan_flops=$$(grep -cE '^\s*S?DF[A-Z]*x[0-9]' $(CHECKS_BUILD)/scan/netlist.v))

# Four-state reset runs of the RTL and the synthesized netlist
xprop-sim: xprop-rtl xprop-netlist

xprop-rtl:
	$(call simulate_rtl,xprop_tb,$(XPROP_RTL) $(MACRO_MODELS) $(CLOCK_GATE_MODEL) tests/xprop/xprop_tb.sv)

xprop-netlist:
	$(call require,$(XPROP_NETLIST),the flow's synthesized netlist)
	$(call cell_twins,$(XPROP_NETLIST),$(CHECKS_BUILD)/xprop/netlist.v)
	$(call simulate_gates,xprop_tb,$(CHECKS_BUILD)/xprop/netlist.v $(CELL_MODELS) $(MACRO_MODELS) tests/xprop/xprop_tb.sv)
