# Release 1.2: the 1.6 GHz speed grade of release 1.1, in a build folder of its own
#
# The grade's RTL is release 1.1's: a copy of rtl/ and tb/ with the VERSION patches and
# then the grade's own patches (grade/*.patch) applied. Its layout runs the rules of
# release 1.0 again with the grade's constraints, settings and folders given on make's
# command line: make grade-place, grade-final and so on.

GRADE_BUILD = $(BUILD)/g6
GRADE_SOURCE = $(GRADE_BUILD)/source
GRADE_PATCHES = $(ECO_PATCHES) $(sort $(wildcard grade/*.patch))
GRADE_RTL_FILES = $(addprefix $(GRADE_SOURCE)/,$(sort $(wildcard rtl/*.sv)))
GRADE_CONSTRAINTS = constraints/ciip_1g6_flow.sdc constraints/ciip_1g6_func.sdc
GRADE_FLOW = $(GRADE_BUILD)/flow

# Constraints that the grade's synthesis reads
GRADE_SYNTH_SDC = constraints/ciip_1g6_flow.sdc

GRADE_VARIABLES = FLOW_BUILD=$(GRADE_FLOW) RTL_FILES="$(GRADE_RTL_FILES)" \
  FLOW_CONSTRAINTS="$(GRADE_CONSTRAINTS)" FLOW_SYNTH_SDC=$(GRADE_SYNTH_SDC) \
  LAYOUT_CONFIG=flow/ciip_1g6.mk LAYOUT_SETTINGS_FILES="flow/config.mk flow/ciip_1g6.mk"

.PHONY: grade-source

grade-source:
	$(call patched-copy,$(GRADE_SOURCE),$(GRADE_PATCHES))

# A stage of release 1.0's flow, run for the grade: synth, floorplan, place, cts, grt,
# route, eco, final, routed-checks
GRADE_STAGES = synth floorplan place cts grt route eco final routed-checks
.PHONY: $(addprefix grade-,$(GRADE_STAGES))

$(addprefix grade-,$(GRADE_STAGES)): grade-%: grade-source
	$(MAKE) --no-print-directory $* $(GRADE_VARIABLES)

# The grade's layout: release 1.1's routed layout e2, timed at the grade's period, with the
# cells of the paths that miss setup by the swap margin given their SLVT twins, and the
# router's repair on what the swap leaves under the repair margin. A twin has the same
# footprint and pins, so the placement, tree, grid and routes stay e2's but for that repair.
# The synthesized netlist is release 1.1's, since the analysis of r13 at 625 ps (run a1)
# found no class that needs other cones.
GRADE_LAYOUT = $(GRADE_BUILD)/layout
GRADE_RESULTS = $(GRADE_LAYOUT)/results/asap7/ciip/base
GRADE_REPORTS = $(GRADE_LAYOUT)/reports/asap7/ciip/base
GRADE_START = $(ECO_RESULTS)/6_final.odb
# The grade's settings are given to its own flow calls alone. A target-specific variable
# would also reach the stages of r14 and e2 that make builds on the way.
GRADE_LAYOUT_CONFIG = flow/ciip_1g6.mk
GRADE_STAGE_FILES = $(GRADE_START) $(ECO_RESULTS)/1_2_yosys.v flow/grade_eco.tcl flow/eco_vt_swap.tcl tools/eco_repair.tcl \
  flow/config.mk flow/ciip_1g6.mk flow/backend.mk $(GRADE_CONSTRAINTS)

.PHONY: grade grade-layout

$(GRADE_BUILD)/hashes/layout: $(ECO_RESULTS)/6_final.gds FORCE
	@mkdir -p $(@D)
	@sha256sum $(GRADE_STAGE_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

grade-layout: $(GRADE_RESULTS)/5_route.odb

$(GRADE_RESULTS)/5_route.odb: $(GRADE_BUILD)/hashes/layout
	rm -rf $(GRADE_LAYOUT)
	mkdir -p $(GRADE_RESULTS)
	cp $(ECO_RESULTS)/1_2_yosys.v $(GRADE_RESULTS)/1_2_yosys.v
	$(call layout_in,$(GRADE_LAYOUT),run RUN_SCRIPT=$(CURDIR)/flow/grade_eco.tcl RUN_LOG_NAME_STEM=5_5_grade_eco \
	  CIIP_GRADE_START=$(CURDIR)/$(GRADE_START) $(BACKEND_LAYOUT_SETTINGS),$(GRADE_LAYOUT_CONFIG))

# Final database, DEF, netlist, parasitics and the merged GDS of the grade
grade: $(GRADE_RESULTS)/6_final.gds

$(GRADE_RESULTS)/6_final.gds: $(GRADE_RESULTS)/5_route.odb
	$(call layout_in,$(GRADE_LAYOUT),do-finish $(BACKEND_LAYOUT_SETTINGS),$(GRADE_LAYOUT_CONFIG))
	$(call layout_in,$(GRADE_LAYOUT),do-gds $(BACKEND_LAYOUT_SETTINGS),$(GRADE_LAYOUT_CONFIG))

# Hand-off views, own checks and equivalence of the grade, with its constraints
GRADE_VIEWS = $(GRADE_BUILD)/views
GRADE_LAYOUT_VARIABLES = FLOW_RESULTS=$(GRADE_RESULTS) CHECKS_BUILD=$(GRADE_BUILD)/checks \
  VIEWS_SOURCE=$(GRADE_RESULTS) VIEWS_DIR=$(GRADE_VIEWS) VIEWS_SDC_PREFIX=constraints/ciip_1g6_ \
  CLOCK_SDC=constraints/ciip_1g6_func.sdc XPROP_RTL="$(GRADE_RTL_FILES)" XPROP_NETLIST=$(GRADE_RESULTS)/6_final.v

.PHONY: grade-views grade-own-checks grade-own-checks-on-views grade-equivalence grade-check-handoff-sdc

grade-views: $(GRADE_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views $(GRADE_LAYOUT_VARIABLES)

grade-own-checks: $(GRADE_RESULTS)/6_final.gds grade-source
	$(MAKE) --no-print-directory -k own-checks $(GRADE_LAYOUT_VARIABLES)

grade-own-checks-on-views: grade-source
	$(MAKE) --no-print-directory -k own-checks-on-views $(GRADE_LAYOUT_VARIABLES)

# The grade's final netlist against its RTL. Its netlist was synthesized from release
# 1.1's copy, so the check that the RTL is the synthesized one reads release 1.1's
# synthesis, and the search takes that synthesis' hints.
grade-equivalence: $(GRADE_RESULTS)/6_final.gds grade-source
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(GRADE_RESULTS)/6_final.v RTL_FILES="$(GRADE_RTL_FILES)" \
	  EQUIVALENCE_STAGES=$(ECO_SYNTH)/stages \
	  EQUIVALENCE_DIR=$(realpath $(BUILD))/g6/equivalence EQUIVALENCE_SYNTH_HASHES=$(ECO_BUILD)/hashes/synth \
	  EQUIVALENCE_RTL_PATTERN=' $(ECO_SOURCE)/rtl/'

# Port slacks of the grade's stand-alone constraints against its sign-off run
grade-check-handoff-sdc:
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_VIEWS=$(GRADE_VIEWS) HANDOFF_SIGNOFF_DIR=$(BUILD)/signoff/ciip_1g6

# Setup path classes of a routed layout at the grade's period (run a1 read r13 this way).
# The parasitics are those of release 1.0's last sign-off run; make signoff-1.0 writes them.
CLASSES_LAYOUT ?= $(FLOW_RESULTS)/6_final.odb
CLASSES_PARASITICS ?= $(BUILD)/signoff/ciip/parasitics/SS.spef
CLASSES_DIR = $(GRADE_BUILD)/analysis

.PHONY: grade-classes
grade-classes:
	$(call require,$(CLASSES_LAYOUT),a routed database)
	$(call require,$(CLASSES_PARASITICS),the SS parasitics of a sign-off run)
	@mkdir -p $(CLASSES_DIR)
	CLASSES_ODB=$(CLASSES_LAYOUT) CLASSES_SPEF=$(CLASSES_PARASITICS) CLASSES_SDC=constraints/ciip_1g6_func.sdc \
	  CLASSES_OUT=$(CLASSES_DIR)/classes.tsv $(LAYOUT_TOOL) -exit -no_init -threads 4 scripts/path_classes.tcl \
	  > $(CLASSES_DIR)/classes.log 2>&1 || { tail -5 $(CLASSES_DIR)/classes.log; exit 1; }
	@grep -E "^classes: [0-9]+ classes|^wns|^tns" $(CLASSES_DIR)/classes.log

# Draw the grade's routed layout with its SLVT cells highlighted, for the documents
.PHONY: grade-image
grade-image: $(GRADE_RESULTS)/6_final.gds
	@mkdir -p $(GRADE_BUILD)/image
	LAYOUT_DEF=$(GRADE_RESULTS)/6_final.def LAYOUT_IMAGE=$(GRADE_BUILD)/image/routed.png LAYOUT_ROUTED=1 LAYOUT_SLVT=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 scripts/layout_image.tcl
	magick $(GRADE_BUILD)/image/routed.png -resize 640x -colors 16 PNG8:doc/ciip_1g6_routed.png

# Floorplan and scan check of the grade's routed layout against release 1.1's synthesis
.PHONY: grade-check-floorplan
grade-check-floorplan: $(GRADE_RESULTS)/6_final.gds
	CHECK_DEF=$(GRADE_RESULTS)/6_final.def CHECK_NETLIST=$(GRADE_RESULTS)/1_2_yosys.v \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl
