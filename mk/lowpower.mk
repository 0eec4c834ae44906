# Release 1.3: the low-power grade of release 1.1 at 1.5 GHz, in a build folder of its own
#
# The grade's RTL is release 1.1's copy of rtl/ and tb/ with the power patches (lp/*.patch)
# applied after the VERSION patches. Its layout is a new one on layout r14's footprint: the
# rules of release 1.0's flow run again with the grade's constraints, settings and folders
# given on make's command line (make lp-synth, lp-place, lp-final and so on).

LP_BUILD = $(BUILD)/lp
LP_SOURCE = $(LP_BUILD)/source
LP_PATCHES = $(ECO_PATCHES) $(sort $(wildcard lp/*.patch))
LP_RTL_FILES = $(addprefix $(LP_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
LP_CONSTRAINTS = constraints/ciip_lp_flow.sdc constraints/ciip_lp_func.sdc
LP_FLOW = $(LP_BUILD)/flow
LP_RESULTS = $(LP_FLOW)/results/asap7/ciip/base
LP_REPORTS = $(LP_FLOW)/reports/asap7/ciip/base
LP_LAYOUT_CONFIG = flow/ciip_lp.mk

LP_VARIABLES = FLOW_BUILD=$(LP_FLOW) RTL_FILES="$(LP_RTL_FILES)" \
  FLOW_CONSTRAINTS="$(LP_CONSTRAINTS)" FLOW_SYNTH_SDC=constraints/ciip_lp_flow.sdc \
  LAYOUT_CONFIG=$(LP_LAYOUT_CONFIG) LAYOUT_SETTINGS_FILES="flow/config.mk flow/ciip_lp.mk" \
  CTS_HOOKS="flow/lp_clock_tree.tcl flow/lp_post_cts.tcl flow/post_cts.tcl" \
  ECO_SCRIPT=flow/lp_eco.tcl

.PHONY: lp-source

lp-source:
	$(call patched-copy,$(LP_SOURCE),$(LP_PATCHES))

# A stage of release 1.0's flow, run for the grade
LP_STAGES = synth floorplan place cts grt route eco final routed-checks check-floorplan
.PHONY: $(addprefix lp-,$(LP_STAGES)) lp

$(addprefix lp-,$(LP_STAGES)): lp-%: lp-source
	$(MAKE) --no-print-directory $* $(LP_VARIABLES)

# Final database, DEF, netlist, parasitics and the merged GDS of the grade
lp: lp-final

# Bench runs on the grade's copy, with logs in $(LP_BUILD)/sim
LP_SIM_RTL = $(LP_RTL_FILES) $(patsubst tb/%,$(LP_SOURCE)/tb/%,$(sort $(wildcard tb/models/*.v)))
LP_SIM_BENCH = $(addprefix $(LP_SOURCE)/,$(SIM_BENCH))

.PHONY: lp-sim lp-sim-four-state lp-function

lp-sim: lp-source
	@$(MAKE) --no-print-directory sim BUILD=$(LP_BUILD) SIM_RTL="$(LP_SIM_RTL)" SIM_BENCH="$(LP_SIM_BENCH)"

lp-sim-four-state: lp-source
	@$(MAKE) --no-print-directory sim-four-state BUILD=$(LP_BUILD) SIM_RTL="$(LP_SIM_RTL)" SIM_BENCH="$(LP_SIM_BENCH)"

# Design and bench checks of release 1.3 on its RTL copy
lp-function: lp-source
	signoff run signoff/ciip_lp.toml -j $(SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff/lp_function

# Hand-off views, own checks and equivalence of the grade, with its constraints
LP_VIEWS = $(LP_BUILD)/views
LP_LAYOUT_VARIABLES = FLOW_RESULTS=$(LP_RESULTS) CHECKS_BUILD=$(LP_BUILD)/checks \
  VIEWS_SOURCE=$(LP_RESULTS) VIEWS_DIR=$(LP_VIEWS) VIEWS_SDC_PREFIX=constraints/ciip_lp_ \
  CLOCK_SDC=constraints/ciip_lp_func.sdc XPROP_RTL="$(LP_RTL_FILES)" XPROP_NETLIST=$(LP_RESULTS)/6_final.v

.PHONY: lp-views lp-own-checks lp-own-checks-on-views lp-equivalence lp-check-handoff-sdc lp-check-routed-floorplan

lp-views: lp-final
	$(MAKE) --no-print-directory views $(LP_LAYOUT_VARIABLES)

lp-own-checks: lp-final
	$(MAKE) --no-print-directory -k own-checks $(LP_LAYOUT_VARIABLES)

lp-own-checks-on-views: lp-source
	$(MAKE) --no-print-directory -k own-checks-on-views $(LP_LAYOUT_VARIABLES)

# The grade's final netlist against its RTL copy, with the grade's own synthesis' hints
lp-equivalence: lp-final
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(LP_RESULTS)/6_final.v RTL_FILES="$(LP_RTL_FILES)" \
	  EQUIVALENCE_STAGES=$(LP_FLOW)/synth/stages \
	  EQUIVALENCE_DIR=$(realpath $(BUILD))/lp/equivalence EQUIVALENCE_SYNTH_HASHES=$(LP_FLOW)/hashes/synth \
	  EQUIVALENCE_RTL_PATTERN=' $(LP_SOURCE)/rtl/'

# Port slacks of the grade's stand-alone constraints against its sign-off run
lp-check-handoff-sdc:
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_VIEWS=$(LP_VIEWS) HANDOFF_SIGNOFF_DIR=$(BUILD)/signoff/ciip_lp

# Floorplan and scan check of the grade's routed layout against its synthesis
lp-check-routed-floorplan: lp-final
	CHECK_DEF=$(LP_RESULTS)/6_final.def CHECK_NETLIST=$(LP_RESULTS)/1_2_yosys.v \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Draw the grade's routed layout for the documents
.PHONY: lp-image
lp-image: lp-final
	@mkdir -p $(LP_BUILD)/image
	LAYOUT_DEF=$(LP_RESULTS)/6_final.def LAYOUT_IMAGE=$(LP_BUILD)/image/routed.png LAYOUT_ROUTED=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 scripts/layout_image.tcl
	magick $(LP_BUILD)/image/routed.png -resize 640x -colors 16 PNG8:doc/ciip_lp_routed.png

# Power of a sign-off run by class, unit and SRAM macro (run p1 read release 1.1's run s13)
POWER_RUN ?= $(BUILD)/signoff/ciip_eco1

.PHONY: power-breakdown
power-breakdown:
	python3 scripts/power_breakdown.py $(POWER_RUN) --out $(POWER_RUN)/power_breakdown.tsv

# Setup of every clock gate's enable at its placed gate's clock, at SS, with the parasitics
# of the grade's sign-off run when there is one. The fault run must fail on a cut period.
LP_GATE_SPEF ?= $(wildcard $(BUILD)/signoff/ciip_lp/parasitics/SS.spef)
LP_GATE_FAULT_DIR = $(LP_BUILD)/gate_enables_fault

.PHONY: lp-gate-enables lp-gate-enables-fault
lp-gate-enables: lp-final
	@mkdir -p $(LP_BUILD)/gate_enables
	@status=0; GATE_DEF=$(LP_RESULTS)/6_final.def GATE_SDC=constraints/ciip_lp_func.sdc GATE_TREE=1 GATE_SPEF=$(LP_GATE_SPEF) \
	  openroad -exit -no_init -threads 4 scripts/gate_enables.tcl > $(LP_BUILD)/gate_enables/check.log 2>&1 || status=1; \
	grep -E '^(gate|gates|PASS|FAIL)' $(LP_BUILD)/gate_enables/check.log; \
	grep -q '^PASS gates' $(LP_BUILD)/gate_enables/check.log && exit $$status || { echo "FAIL $@ ($(LP_BUILD)/gate_enables/check.log)"; exit 1; }

lp-gate-enables-fault: lp-final
	@mkdir -p $(LP_GATE_FAULT_DIR)
	sed 's/-period 666 /-period 400 /' constraints/ciip_lp_func.sdc > $(LP_GATE_FAULT_DIR)/cut_period.sdc
	@! cmp -s constraints/ciip_lp_func.sdc $(LP_GATE_FAULT_DIR)/cut_period.sdc || { echo "FAIL $@: the period was not cut"; exit 1; }
	-GATE_DEF=$(LP_RESULTS)/6_final.def GATE_SDC=$(LP_GATE_FAULT_DIR)/cut_period.sdc GATE_TREE=1 \
	  openroad -exit -no_init -threads 4 scripts/gate_enables.tcl > $(LP_GATE_FAULT_DIR)/check.log 2>&1
	@grep -q "^FAIL gates: an enable misses setup" $(LP_GATE_FAULT_DIR)/check.log || { echo "FAIL $@: the check passed at 400 ps"; exit 1; }
	@echo "PASS $@: the enable check fails at a period of 400 ps"

# SRAM accesses and gate cycles of the workload on the grade's copy
.PHONY: lp-activity
lp-activity: lp-source
	$(MAKE) --no-print-directory activity ACTIVITY_SOURCE=$(LP_SOURCE) ACTIVITY_DIR=$(BUILD)/activity/lp

# Cells, clock gates and gated registers of the grade's synthesis (run t2)
.PHONY: lp-gated-registers
lp-gated-registers: lp-synth
	python3 scripts/gated_registers.py $(LP_FLOW)/synth/ciip_top.v

# Trial of the router's power recovery on the grade's routed layout (run l2); it reports
# and writes no database
.PHONY: lp-downsize-trial
lp-downsize-trial: lp-final
	$(call layout_in,$(LP_FLOW),run RUN_SCRIPT=$(CURDIR)/flow/lp_downsize_trial.tcl RUN_LOG_NAME_STEM=5_6_downsize_trial \
	  $(BACKEND_LAYOUT_SETTINGS),$(LP_LAYOUT_CONFIG))
	@grep -E "^downsize:|^worst slack" $(LP_FLOW)/logs/asap7/ciip/base/5_6_downsize_trial.log

# Checks that read the grade's sign-off run: its stand-alone constraints, and the gate
# enables on its extracted wires
.PHONY: lp-after-signoff
lp-after-signoff:
	@status=0; for target in lp-check-handoff-sdc lp-gate-enables; do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# The scan check must fail when an SRAM's gate stays shut in shift: a copy of the grade's
# netlist with the left store's gate enables tied low
LP_SCAN_FAULT_DIR = $(LP_BUILD)/scan_gate_fault

.PHONY: lp-scan-gate-fault
lp-scan-gate-fault: lp-final
	@mkdir -p $(LP_SCAN_FAULT_DIR)
	perl -0777 -pe 's{(\\u_nbr_writer\.u_left_store\.u_clock_gate\.u_icg\s+\(.*?\);)}{$$1 =~ s/\.(ENA|SE)\([^()]*\)/.$$1(1'"'"'b0)/gr}se' \
	  $(LP_RESULTS)/6_final.v > $(LP_SCAN_FAULT_DIR)/netlist.v
	@test "$$(diff $(LP_RESULTS)/6_final.v $(LP_SCAN_FAULT_DIR)/netlist.v | grep -c "1'b0")" = 2 || { echo "FAIL $@: the gate's enables were not tied low"; exit 1; }
	-$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$(LP_SCAN_FAULT_DIR)/netlist.v CHECKS_BUILD=$(LP_SCAN_FAULT_DIR) \
	  > $(LP_SCAN_FAULT_DIR)/check.log 2>&1
	@grep -q "u_nbr_writer.u_left_store was not clocked in shift" $(LP_SCAN_FAULT_DIR)/check.log || { echo "FAIL $@: the scan check did not name the shut gate"; exit 1; }
	@grep -q "^FAIL scan_chain_longest" $(LP_SCAN_FAULT_DIR)/check.log || { echo "FAIL $@: the scan check passed"; exit 1; }
	@echo "PASS $@: the scan check fails with the left store's gate shut in shift"
