# Continuous integration and sign-off

SIGNOFF_JOBS ?= 4
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
# Extra options of the whole run, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: ci signoff-function signoff eco-function grade-function

# Bench, coverage, mutants, design description and locked limits on the RTL
signoff-function:
	signoff run signoff/ciip.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# Sign-off of one release: its layout and views first, since the sign-off run compares
# them with the committed ones, then every check of the sign-off command while the
# project's own checks (and, for a release built on another, its equivalence) run beside
# it, then its stand-alone constraints against the run. Each verdict is kept, so that the
# later steps still run after a failure.
# $(call release_signoff,NAME,VIEWS TARGET,SIDE TARGETS,CONFIGURATION,HANDOFF TARGET)
define release_signoff
	@mkdir -p $(BUILD)/signoff
	@status=0; $(MAKE) --no-print-directory $(2) || status=1; \
	{ side=0; for target in $(3); do $(MAKE) --no-print-directory -k $$target || side=1; done; \
	  exit $$side; } > $(BUILD)/signoff/$(1)_side_checks.log 2>&1 & side_pid=$$!; \
	signoff run $(4) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$(1) || status=1; \
	wait $$side_pid || status=1; \
	echo "own checks of $(1) ($(BUILD)/signoff/$(1)_side_checks.log):"; \
	grep -E '^(PASS|FAIL|FIGURE)|^make.*Error|Verdict' $(BUILD)/signoff/$(1)_side_checks.log; \
	$(MAKE) --no-print-directory $(5) || status=1; \
	exit $$status
endef

.PHONY: signoff-1.0 signoff-1.1 signoff-1.2 signoff-1.3

# Release 1.0: layout r14
signoff-1.0: final
	$(call release_signoff,ciip,views,own-checks-on-views,signoff/ciip.toml,check-handoff-sdc)

# Release 1.1: the functional ECO on r14, layout e2
signoff-1.1: eco
	$(call release_signoff,ciip_eco1,eco-views,eco-own-checks-on-views eco-equivalence,signoff/ciip_eco1.toml,eco-check-handoff-sdc)

# Release 1.2: the 1.6 GHz speed grade, layout g2
signoff-1.2: grade
	$(call release_signoff,ciip_1g6,grade-views,grade-own-checks-on-views grade-check-floorplan grade-equivalence,signoff/ciip_1g6.toml,grade-check-handoff-sdc)

# Release 1.3: the low-power grade, layout l3, with r14 for its frozen check
signoff-1.3: final lp
	$(call release_signoff,ciip_lp,lp-views,lp-own-checks-on-views lp-check-routed-floorplan lp-equivalence,signoff/ciip_lp.toml,lp-after-signoff)

# The four releases one after another, each with its own checks. Each from a clean clone,
# the targets took 68, 74, 71 and 72 minutes (runs s21 to s24), most of it in the sign-off
# runs, with about 32 GB of memory in use at the peak, so they do not run side by side;
# the four take about 4 h 45 min.
signoff:
	@status=0; \
	for release in 1.0 1.1 1.2 1.3; do $(MAKE) --no-print-directory signoff-$$release || status=1; done; \
	exit $$status

# Design and bench checks of release 1.1 on the patched RTL
eco-function: eco-source
	signoff run signoff/ciip_eco1.toml -j $(SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff/eco_function

# Design and bench checks of release 1.2 on its RTL copy, with the bench at 625 ps
grade-function: grade-source
	signoff run signoff/ciip_1g6.toml -j $(SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff/grade_function

# The test command: model and vectors, sign-off's function checks, release 1.1's design and
# bench checks on the patched RTL with its wrong-minor run, release 1.2's design and bench
# checks at 625 ps, release 1.3's design and bench checks on its RTL copy, the core_reset run
# on a scheduler that keeps the left line's second-line flag through a take, the flow at full
# size through detailed routing and its check, the floorplan and scan targets, sign-off's
# early checks on the placed design, and the equivalence of the last netlist with the RTL
ci: model-test check-cases signoff-function eco-function grade-function lp-function eco-sim-fault sim-chroma-reset-fault flow-ci check-floorplan early equivalence
	@echo "ci: all steps passed"
