# Release 1.1: the VERSION register, as a patch on a copy of the RTL and the bench

ECO_BUILD = $(BUILD)/eco
ECO_SOURCE = $(ECO_BUILD)/source
ECO_PATCHES = eco/version_rtl.patch $(wildcard eco/version_tb.patch)
ECO_RTL_FILES = $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))

.PHONY: eco-source

# Copy rtl/ and tb/ under the build folder and apply the patches. A file of the copy is
# replaced only when its content changes, so later stages see no new dates without cause.
# Each call patches in a scratch folder of its own, so that calls side by side don't collide.
# $(call patched-copy,FOLDER,PATCHES)
define patched-copy
	@mkdir -p $(1)
	@scratch=$$(mktemp -d $(CURDIR)/$(1).XXXXXX) && \
	cp -r rtl tb $$scratch/ && \
	for p in $(2); do patch -s -p1 -d $$scratch < $$p || { echo "FAIL $@: $$p does not apply"; rm -rf $$scratch; exit 1; }; done && \
	( cd $$scratch && find . -type f | sort | while read f; do \
	  mkdir -p $(CURDIR)/$(1)/$$(dirname $$f); cmp -s $$f $(CURDIR)/$(1)/$$f || { cp $$f $(CURDIR)/$(1)/$$f; echo "$@: $$f"; }; done ) && \
	( cd $(1) && find . -type f | sort | while read f; do test -f $$scratch/$$f || { rm $$f; echo "$@: removed $$f"; }; done ) && \
	rm -rf $$scratch
endef

eco-source:
	$(call patched-copy,$(ECO_SOURCE),$(ECO_PATCHES))

# Patched RTL, synthesized with the release's script and constraints
ECO_SYNTH = $(ECO_BUILD)/synth
ECO_NETLIST = $(ECO_SYNTH)/ciip_top.v

.PHONY: eco-synth

eco-synth: $(ECO_NETLIST)

$(ECO_BUILD)/hashes/synth: eco-source FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_RTL_FILES) tools/synth.tcl $(FLOW_CONSTRAINTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

$(ECO_NETLIST): $(ECO_BUILD)/hashes/synth
	@mkdir -p $(@D)
	$(call synthesize,$@,constraints/ciip_flow.sdc,$(ECO_RTL_FILES)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@$(call synthesis_summary,$(@D)/synth.log)

# Layout of the change: the routed layout of release 1.0 with the changed cones copied in
ECO_FLOW = $(ECO_BUILD)/flow
ECO_RESULTS = $(ECO_FLOW)/results/asap7/ciip/base
ECO_REPORTS = $(ECO_FLOW)/reports/asap7/ciip/base
ECO_EDITS = $(ECO_BUILD)/edits.tsv
ECO_POINTS = eco/version_points.txt
# Wires this far around the changed cells are held while the changed nets are routed
ECO_HOLD_MARGIN_UM = 10
ECO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram*.lef
ECO_STAGE_FILES = $(ECO_EDITS) $(FLOW_RESULTS)/6_final.odb flow/functional_eco.tcl $(BACKEND_STAGE_FILES)

.PHONY: eco eco-edits eco-layout

eco-edits: $(ECO_EDITS)

# List the cells and connections that bring the changed register inputs into the layout
$(ECO_EDITS): $(ECO_NETLIST) $(FLOW_RESULTS)/6_final.gds $(ECO_POINTS) scripts/eco_cones.py
	python3 scripts/eco_cones.py --points $(ECO_POINTS) --start-synth $(FLOW_RESULTS)/1_2_yosys.v \
	  --new-synth $(ECO_NETLIST) --layout $(FLOW_RESULTS)/6_final.v $(foreach lef,$(ECO_LEFS),--lef '$(lef)') --out $@

$(ECO_BUILD)/hashes/layout: $(ECO_EDITS) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_STAGE_FILES); echo "ECO_HOLD_MARGIN_UM=$(ECO_HOLD_MARGIN_UM)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi

# Place and route the change on release 1.0's final database, moving no cell of it
eco-layout: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_BUILD)/hashes/layout
	rm -rf $(ECO_FLOW)
	mkdir -p $(ECO_RESULTS)
	cp $(ECO_NETLIST) $(ECO_RESULTS)/1_2_yosys.v
	cp $(FLOW_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call layout_in,$(ECO_FLOW),run RUN_SCRIPT=$(CURDIR)/flow/functional_eco.tcl RUN_LOG_NAME_STEM=5_5_functional_eco \
	  CIIP_ECO_START=$(CURDIR)/$(FLOW_RESULTS)/6_final.odb CIIP_ECO_EDITS=$(CURDIR)/$(ECO_EDITS) \
	  CIIP_ECO_REPORT_DIR=$(CURDIR)/$(ECO_REPORTS)/functional_eco CIIP_ECO_HOLD_MARGIN_UM=$(ECO_HOLD_MARGIN_UM) \
	  $(BACKEND_LAYOUT_SETTINGS))

# Final database, DEF, netlist, parasitics and the merged GDS of the change. The target
# adds to the flow's repair stage of the same name, so make eco runs both ECO stages:
# the repair on extracted wires of r14 and the functional change on its final layout.
eco: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb
	$(call layout_in,$(ECO_FLOW),do-finish $(BACKEND_LAYOUT_SETTINGS))
	$(call layout_in,$(ECO_FLOW),do-gds $(BACKEND_LAYOUT_SETTINGS))

# Hand-off views of release 1.1, from the layout of the change
ECO_VIEWS = $(ECO_BUILD)/views
ECO_LAYOUT_VARIABLES = FLOW_RESULTS=$(ECO_RESULTS) CHECKS_BUILD=$(ECO_BUILD)/checks \
  VIEWS_SOURCE=$(ECO_RESULTS) VIEWS_DIR=$(ECO_VIEWS) XPROP_RTL="$(ECO_RTL_FILES)" \
  XPROP_NETLIST=$(ECO_RESULTS)/6_final.v

.PHONY: eco-views eco-own-checks eco-own-checks-on-views eco-equivalence eco-check-handoff-sdc

eco-views: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory views $(ECO_LAYOUT_VARIABLES)

# The project's own checks on the layout of the change, with the four-state reset run on
# the patched RTL and on the final netlist of the change
eco-own-checks: $(ECO_RESULTS)/6_final.gds
	$(MAKE) --no-print-directory -k own-checks $(ECO_LAYOUT_VARIABLES)

eco-own-checks-on-views: eco-source
	$(MAKE) --no-print-directory -k own-checks-on-views $(ECO_LAYOUT_VARIABLES)

# The final netlist of the change against the patched RTL. The search takes its hints from
# the synthesis of the patched copy: with release 1.0's, whose middle netlists lack the
# change, it found no answer in 2,859 s.
eco-equivalence: $(ECO_RESULTS)/6_final.gds eco-source
	$(MAKE) --no-print-directory equivalence EQUIVALENCE_NETLIST=$(ECO_RESULTS)/6_final.v RTL_FILES="$(ECO_RTL_FILES)" \
	  EQUIVALENCE_STAGES=$(ECO_SYNTH)/stages \
	  EQUIVALENCE_DIR=$(realpath $(BUILD))/eco/equivalence EQUIVALENCE_SYNTH_HASHES=$(ECO_BUILD)/hashes/synth \
	  EQUIVALENCE_RTL_PATTERN=' $(ECO_SOURCE)/rtl/'

# Port slacks of release 1.1's stand-alone constraints against its sign-off run
eco-check-handoff-sdc:
	$(MAKE) --no-print-directory check-handoff-sdc HANDOFF_VIEWS=$(ECO_VIEWS) HANDOFF_SIGNOFF_DIR=$(BUILD)/signoff/ciip_eco1

# Draw the changed cells of release 1.1 in their neighbourhood, for the documents
.PHONY: eco-image
eco-image: $(ECO_RESULTS)/6_final.gds
	LAYOUT_DEF=$(ECO_RESULTS)/6_final.def LAYOUT_IMAGE=$(ECO_BUILD)/eco_cells.png LAYOUT_CELLS='eco_cell_*' LAYOUT_NETS='eco_net_*' LAYOUT_MARGIN_UM=4 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 4 scripts/eco_image.tcl
	magick $(ECO_BUILD)/eco_cells.png -resize 800x -colors 64 PNG8:doc/ciip_eco_cells.png
