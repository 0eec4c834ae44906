# Back-end stages

include tools/backend.mk
include tools/equivalence.mk

BACKEND_STAGE_FILES = $(LAYOUT_SETTINGS_FILES) flow/backend.mk $(FLOW_CONSTRAINTS)
CTS_HOOKS = flow/clock_tree.tcl flow/post_cts.tcl
CTS_FILES = $(BACKEND_STAGE_FILES) $(CTS_HOOKS) tools/backend.mk tools/clock_tree_balance.tcl tools/repair_settings.tcl
ROUTE_FILES = $(BACKEND_STAGE_FILES)
ECO_SCRIPT = flow/eco.tcl
ECO_FILES = $(BACKEND_STAGE_FILES) $(ECO_SCRIPT) flow/eco_clock_swap.tcl flow/eco_vt_swap.tcl tools/eco_repair.tcl

.PHONY: cts grt route eco final flow-ci

$(FLOW_HASHES)/cts: $(FLOW_RESULTS)/3_place.def FORCE
	$(call content-hash,$(FLOW_RESULTS)/3_place.def $(CTS_FILES))

$(FLOW_HASHES)/grt: $(FLOW_RESULTS)/4_cts.def FORCE
	$(call content-hash,$(FLOW_RESULTS)/4_cts.def $(BACKEND_STAGE_FILES) flow/global_route.tcl)

$(FLOW_HASHES)/route: $(FLOW_RESULTS)/5_1_grt.odb FORCE
	$(call content-hash,$(FLOW_RESULTS)/5_1_grt.odb $(ROUTE_FILES))

$(FLOW_HASHES)/eco: $(FLOW_RESULTS)/5_2_route.odb FORCE
	$(call content-hash,$(FLOW_RESULTS)/5_2_route.odb $(ECO_FILES))

# Clock tree, with the SRAM clocks on the register tree, then repair at both corners
cts: $(FLOW_RESULTS)/4_cts.def

$(FLOW_RESULTS)/4_cts.def: $(FLOW_HASHES)/cts
	$(call layout,do-cts $(BACKEND_LAYOUT_SETTINGS))
	$(call write_def,$(FLOW_RESULTS)/4_cts.odb,$@)

# Global routing and its repair; judge changes here before routing in detail
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_HASHES)/grt
	$(call layout,do-5_1_grt $(BACKEND_LAYOUT_SETTINGS))

# Detailed routing and antenna repair
route: $(FLOW_RESULTS)/5_2_route.odb

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_HASHES)/route
	$(call layout,do-5_2_route $(BACKEND_LAYOUT_SETTINGS))

# Repair the last violations on extracted wires, then fill the rows
eco: $(FLOW_RESULTS)/5_route.def

$(FLOW_RESULTS)/5_route.def: $(FLOW_HASHES)/eco
	$(call layout,run RUN_SCRIPT=$(CURDIR)/$(ECO_SCRIPT) RUN_LOG_NAME_STEM=5_4_eco $(BACKEND_LAYOUT_SETTINGS))
	$(call layout,do-5_route do-5_route.sdc $(BACKEND_LAYOUT_SETTINGS))
	$(call write_def,$(FLOW_RESULTS)/5_route.odb,$@)

# Checks of the routed design in each mode, read by the flow check
.PHONY: routed-checks
routed-checks: $(FLOW_RESULTS)/5_route.def
	$(call layout,run RUN_SCRIPT=$(CURDIR)/scripts/routed_checks.tcl RUN_LOG_NAME_STEM=5_5_checks_func CHECK_MODE=func CHECK_DATABASE=5_route.odb)
	$(call layout,run RUN_SCRIPT=$(CURDIR)/scripts/routed_checks.tcl RUN_LOG_NAME_STEM=5_5_checks_shift CHECK_MODE=shift CHECK_DATABASE=5_route.odb)

# Final database, DEF, netlist, parasitics and the merged GDS
final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.def
	$(call layout,do-finish $(BACKEND_LAYOUT_SETTINGS))
	$(call layout,do-gds $(BACKEND_LAYOUT_SETTINGS))

# Flow at full size through detailed routing and its repair, and the final netlist that the
# equivalence check reads, then the flow check against the open items of signoff/pending
FLOW_REPORTS = $(FLOW_BUILD)/reports/asap7/ciip/base

flow-ci:
	$(MAKE) --no-print-directory place
	$(MAKE) --no-print-directory cts grt route eco final routed-checks
	tclsh scripts/flow_check.tcl $(FLOW_REPORTS) signoff/pending

# Draw the routed design for the documents
.PHONY: routed-image
routed-image: $(FLOW_RESULTS)/6_final.gds
	LAYOUT_DEF=$(FLOW_RESULTS)/6_final.def LAYOUT_IMAGE=$(FLOW_BUILD)/routed.png LAYOUT_ROUTED=1 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init -threads 4 scripts/layout_image.tcl
	magick $(FLOW_BUILD)/routed.png -resize 640x -colors 16 PNG8:doc/ciip_routed.png
