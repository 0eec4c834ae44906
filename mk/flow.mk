# Layout stages

FLOW_BUILD = $(BUILD)/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/ciip/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/ciip/base
FLOW_HASHES = $(FLOW_BUILD)/hashes
SYNTH_NETLIST = $(FLOW_BUILD)/synth/ciip_top.v
RTL_FILES = $(sort $(wildcard rtl/*.sv))
FLOW_CONSTRAINTS = constraints/ciip_flow.sdc constraints/ciip_func.sdc
# The constraints that synthesis and the layout read, and the layout's settings files. A
# speed grade builds in a folder of its own with these given on make's command line;
# the defaults are release 1.0's.
FLOW_SYNTH_SDC = constraints/ciip_flow.sdc
LAYOUT_SETTINGS_FILES = flow/config.mk
FLOORPLAN_HOOKS = flow/floorplan_start.tcl flow/outline.tcl flow/footprint.tcl flow/scan_swap.tcl \
  flow/macros.tcl flow/tapcell.tcl flow/pdn.tcl flow/pins.tcl flow/layer_rc.tcl
PLACE_HOOKS = flow/place_repair.tcl flow/scan_stitch.tcl flow/port_buffers.tcl flow/post_global_place.tcl
FLOW_SETTINGS = $(LAYOUT_SETTINGS_FILES) $(FLOORPLAN_HOOKS) $(FLOW_CONSTRAINTS)
PLACE_SETTINGS = $(FLOW_SETTINGS) $(PLACE_HOOKS)

.PHONY: synth floorplan place check-floorplan early FORCE

# Write the content hash of a stage's inputs, touching it only when the content changes,
# so each stage is redone when what it reads changes and not when a date does
define content-hash
	@mkdir -p $(FLOW_HASHES)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

$(FLOW_HASHES)/synth: FORCE
	$(call content-hash,$(RTL_FILES) tools/synth.tcl $(FLOW_CONSTRAINTS))

$(FLOW_HASHES)/floorplan: $(FLOW_RESULTS)/1_synth.odb FORCE
	$(call content-hash,$(SYNTH_NETLIST) $(FLOW_SETTINGS))

$(FLOW_HASHES)/place: $(FLOW_RESULTS)/2_floorplan.def FORCE
	$(call content-hash,$(FLOW_RESULTS)/2_floorplan.def $(PLACE_SETTINGS))

# Synthesis, then the netlist as the flow's first database
synth: $(FLOW_RESULTS)/1_synth.odb

$(SYNTH_NETLIST): $(FLOW_HASHES)/synth
	@mkdir -p $(@D)
	$(call synthesize,$@,$(FLOW_SYNTH_SDC),$(RTL_FILES)) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; false)
	@$(call synthesis_summary,$(@D)/synth.log)

$(FLOW_RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	@mkdir -p $(@D)
	cp $(SYNTH_NETLIST) $(@D)/1_2_yosys.v
	cp $(FLOW_SYNTH_SDC) $(@D)/1_2_yosys.sdc
	$(call layout,do-1_synth)

# Outline, keep-out, scan flops, macros, taps, power grid and ports
floorplan: $(FLOW_RESULTS)/2_floorplan.def

$(FLOW_RESULTS)/2_floorplan.def: $(FLOW_HASHES)/floorplan
	$(call layout,do-floorplan)
	$(call write_def,$(FLOW_RESULTS)/2_floorplan.odb,$@)

# Global and detailed placement, timing-driven at the slow corner
place: $(FLOW_RESULTS)/3_place.def

$(FLOW_RESULTS)/3_place.def: $(FLOW_HASHES)/place
	$(call layout,do-place)
	$(call write_def,$(FLOW_RESULTS)/3_place.odb,$@)

# Hold the placed design to the floorplan and scan targets
check-floorplan: place
	CHECK_DEF=$(FLOW_RESULTS)/3_place.def CHECK_NETLIST=$(SYNTH_NETLIST) \
	  openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl

# Constraints and taps of the placed design, ahead of routing
early: place
	signoff run signoff/ciip.toml --early $(FLOW_RESULTS)/3_place.def --out $(FLOW_BUILD)/early

# Draw the placed design, and its estimated congestion, small enough for the documents
.PHONY: layout-image
layout-image: place
	LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def LAYOUT_IMAGE=$(FLOW_BUILD)/placed.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 1 scripts/layout_image.tcl
	LAYOUT_DEF=$(FLOW_RESULTS)/3_place.def LAYOUT_IMAGE=$(FLOW_BUILD)/congestion.png LAYOUT_CONGESTION=1 \
	  QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads 1 scripts/layout_image.tcl
	magick $(FLOW_BUILD)/placed.png -resize 640x -colors 16 PNG8:doc/ciip_placed.png
	magick $(FLOW_BUILD)/congestion.png -resize 640x -colors 32 PNG8:$(FLOW_BUILD)/congestion_small.png

# The floorplan check must fail on a routed layout with one wire moved onto M7 inside the
# keep-out, naming both. FLOORPLAN_FAULT_DEF is any routed DEF, by default the final one.
FLOORPLAN_FAULT_DEF ?= $(FLOW_RESULTS)/6_final.def
FLOORPLAN_FAULT_DIR = $(BUILD)/floorplan_fault

.PHONY: check-floorplan-fault
check-floorplan-fault:
	@test -f $(FLOORPLAN_FAULT_DEF) || { echo "FAIL $@: $(FLOORPLAN_FAULT_DEF) is missing"; exit 1; }
	@mkdir -p $(FLOORPLAN_FAULT_DIR)
	awk '!done && /^ *\+ ROUTED M2 \(/ { print "      + ROUTED M7 ( 220000 170000 ) ( 225000 * )"; done = 1; next } { print }' \
	  $(FLOORPLAN_FAULT_DEF) > $(FLOORPLAN_FAULT_DIR)/fault.def
	@test "$$(diff $(FLOORPLAN_FAULT_DEF) $(FLOORPLAN_FAULT_DIR)/fault.def | grep -c '^>')" = 1 || { echo "FAIL $@: no routed M2 line to move"; exit 1; }
	-CHECK_DEF=$(FLOORPLAN_FAULT_DIR)/fault.def openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl \
	  > $(FLOORPLAN_FAULT_DIR)/check.log 2>&1
	@grep -E "^FAIL keep-out .*wire of" $(FLOORPLAN_FAULT_DIR)/check.log || { echo "FAIL $@: the keep-out check did not name the wire"; exit 1; }
	@grep -E "^FAIL layers .* on M7" $(FLOORPLAN_FAULT_DIR)/check.log || { echo "FAIL $@: the layer check did not name the M7 wire"; exit 1; }
	@grep -q "^check: FAIL" $(FLOORPLAN_FAULT_DIR)/check.log || { echo "FAIL $@: the check passed"; exit 1; }
	@echo "PASS $@: the floorplan check fails on a wire moved onto M7 inside the keep-out"
