# Hand-off views

include tools/views.mk

BUILD ?= build
FLOW_RESULTS ?= $(BUILD)/flow/results/asap7/ciip/base
VIEWS_DIR ?= $(BUILD)/views
VIEWS_RUN = $(VIEWS_DIR)/run
VIEWS_THREADS = 4

# Load that the timing models are written for at each output, over the pin's own
# capacitance, in fF: eight times the specification's port load
VIEWS_OUTPUT_LOAD_FF = 32

# Inputs, by default the flow's final results
VIEWS_SOURCE ?= $(FLOW_RESULTS)
VIEWS_DB ?= $(VIEWS_SOURCE)/6_final.odb
VIEWS_DEF ?= $(VIEWS_SOURCE)/6_final.def
VIEWS_NETLIST ?= $(VIEWS_SOURCE)/6_final.v
VIEWS_GDS ?= $(VIEWS_SOURCE)/6_final.gds

# Constraints of the views: each mode's are PREFIX MODE.sdc, release 1.0's by default
VIEWS_SDC_PREFIX ?= constraints/ciip_
VIEWS_FUNC_SDC ?= $(VIEWS_SDC_PREFIX)func.sdc

include mk/handoff_sdc.mk

# Stop with a message when an input is missing: $(call views_input,FILE)
views_input = @test -f $(1) || { echo "$@: $(1) is missing, run make final first"; exit 1; }

# One session of the view script: $(call views_session,STEP,TOOL,SPEF)
views_session = $(VIEWS_LAYOUT_SETTINGS) VIEWS_STEP=$(1) VIEWS_OUTPUT_LOAD_FF=$(VIEWS_OUTPUT_LOAD_FF) VIEWS_DB=$(VIEWS_DB) VIEWS_DEF=$(VIEWS_DEF) VIEWS_DIR=$(VIEWS_DIR) \
  VIEWS_SDC=$(VIEWS_RUN)/ciip_func_no_driver.sdc VIEWS_SPEF=$(3) \
  $(2) -exit -no_init -threads $(VIEWS_THREADS) scripts/write_views.tcl > $(VIEWS_RUN)/$(1).log 2>&1 \
  || { tail -20 $(VIEWS_RUN)/$(1).log; exit 1; }

.PHONY: views check-views check-views-only check-views-fault

# Abstract, Liberty at SS, TT and FF, netlist, parasitics, stand-alone constraints and GDS. The parasitics
# are extracted in OpenROAD as sign-off extracts them, because timing on the router's own
# extraction, the flow's SPEF, came out up to 10 ps off sign-off's at SS.
views:
	$(call views_input,$(VIEWS_DB))
	$(call views_input,$(VIEWS_DEF))
	$(call views_input,$(VIEWS_NETLIST))
	$(call views_input,$(VIEWS_GDS))
	@mkdir -p $(VIEWS_RUN)
	rm -f $(VIEWS_DIR)/ciip_top*
	cp $(VIEWS_NETLIST) $(VIEWS_DIR)/ciip_top.v
	cp $(VIEWS_GDS) $(VIEWS_DIR)/ciip_top.gds
	sed '/^[[:space:]]*set_driving_cell/d' $(VIEWS_FUNC_SDC) > $(VIEWS_RUN)/ciip_func_no_driver.sdc
	$(call views_session,abstract,$(LAYOUT_TOOL))
	$(call views_session,parasitics,openroad,$(VIEWS_DIR)/ciip_top_SS.spef)
	cp $(VIEWS_DIR)/ciip_top_SS.spef $(VIEWS_DIR)/ciip_top_TT.spef
	cp $(VIEWS_DIR)/ciip_top_SS.spef $(VIEWS_DIR)/ciip_top_FF.spef
	$(call handoff_sdc_write,$(VIEWS_NETLIST),$(VIEWS_DIR)/ciip_top_SS.spef)
	$(call views_session,SS,$(LAYOUT_TOOL),$(VIEWS_DIR)/ciip_top_SS.spef)
	$(call views_session,TT,$(LAYOUT_TOOL),$(VIEWS_DIR)/ciip_top_TT.spef)
	$(call views_session,FF,$(LAYOUT_TOOL),$(VIEWS_DIR)/ciip_top_FF.spef)
	@grep -h "^write_views:" $(addprefix $(VIEWS_RUN)/,abstract.log parasitics.log SS.log TT.log FF.log)
	@grep -hE "^handoff_sdc: [a-z]+ (SS|TT|FF): |^PASS handoff_sdc" $(VIEWS_RUN)/handoff_sdc.log
	@ls -l $(VIEWS_DIR)/ciip_top*

# Views that the check reads, by default those that make views writes
CHECK_VIEWS ?= $(VIEWS_DIR)
CHECK_DIR ?= $(CHECK_VIEWS)/check

# Liberty arcs against the routed block at each corner, and the abstract's rules
check-views: views
	$(MAKE) --no-print-directory check-views-only

# The same check on views already built
check-views-only:
	VIEWS_DIR=$(CHECK_VIEWS) CHECK_DIR=$(CHECK_DIR) VIEWS_FUNC_SDC=$(VIEWS_FUNC_SDC) sta -exit -no_init -threads $(VIEWS_THREADS) scripts/check_views.tcl

# Copy of the views with one model arc moved by 6 ps
FAULT_VIEWS ?= $(BUILD)/views_fault
FAULT_CORNER = SS
FAULT_PORT = cmd_valid
FAULT_ARC = setup
FAULT_LOG = $(FAULT_VIEWS)/check_views.log

# The check must fail on the copy and name the moved arc. The block's arcs of the last check
# are copied along, so that only the models are timed again.
check-views-fault:
	rm -rf $(FAULT_VIEWS)
	mkdir -p $(FAULT_VIEWS)/check
	ln -s $(abspath $(filter-out %_$(FAULT_CORNER).lib,$(wildcard $(CHECK_VIEWS)/ciip_top*))) $(FAULT_VIEWS)/
	tclsh tests/views/move_arc.tcl $(CHECK_VIEWS)/ciip_top_$(FAULT_CORNER).lib $(FAULT_VIEWS)/ciip_top_$(FAULT_CORNER).lib \
	  '$(FAULT_PORT)' $(FAULT_ARC) 6
	cp -p $(CHECK_DIR)/arcs_block_* $(FAULT_VIEWS)/check/ 2>/dev/null \
	  || echo "check-views-fault: no block arcs in $(CHECK_DIR), the block is timed again"
	{ VIEWS_DIR=$(FAULT_VIEWS) CHECK_DIR=$(FAULT_VIEWS)/check sta -exit -no_init -threads $(VIEWS_THREADS) \
	  scripts/check_views.tcl; echo $$? > $(FAULT_VIEWS)/status; } 2>&1 | tee $(FAULT_LOG)
	@if [ "$$(cat $(FAULT_VIEWS)/status)" = 0 ]; then \
	  echo "FAIL check-views-fault: the check passed with $(FAULT_PORT) $(FAULT_ARC) moved by 6 ps at $(FAULT_CORNER)"; exit 1; fi
	@grep -F "check_views: $(FAULT_CORNER): over " $(FAULT_LOG) | grep -F ": $(FAULT_PORT) $(FAULT_ARC) " \
	  || { echo "FAIL check-views-fault: the check failed without naming $(FAULT_PORT) $(FAULT_ARC) at $(FAULT_CORNER)"; exit 1; }
	@echo "PASS check-views-fault: the check fails on $(FAULT_PORT) $(FAULT_ARC) moved by 6 ps at $(FAULT_CORNER)"
