# Continuous integration and sign-off

SIGNOFF_JOBS ?= 4
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
# Extra options of the whole run, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: ci signoff-function signoff eco-function

# Bench, coverage, mutants, design description and locked limits on the RTL
signoff-function:
	signoff run signoff/ciip.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# Rebuild release 1.0 to GDS and its views, then run every check of the sign-off command on
# it while the project's own checks, the change of release 1.1 with its views, own checks
# and equivalence run beside it, and then every check of the sign-off command on release
# 1.1. The views come first, since the sign-off run compares them with the committed ones.
# Each verdict is kept, so that the later steps still run after a failure.
SIDE_LOG = $(BUILD)/signoff/side_checks.log

signoff: final
	@mkdir -p $(BUILD)/signoff
	@status=0; $(MAKE) --no-print-directory views || status=1; \
	{ $(MAKE) --no-print-directory -k own-checks-on-views; side=$$?; \
	  $(MAKE) --no-print-directory eco-views && \
	  $(MAKE) --no-print-directory -k own-checks-on-views $(ECO_LAYOUT_VARIABLES) || side=1; \
	  $(MAKE) --no-print-directory eco-equivalence || side=1; \
	  exit $$side; } > $(SIDE_LOG) 2>&1 & side_pid=$$!; \
	signoff run signoff/ciip.toml -j $(SIGNOFF_JOBS) -D flow=$(FLOW_BUILD) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ciip || status=1; \
	wait $$side_pid || status=1; \
	echo "own checks of both releases, release 1.1's build and equivalence ($(SIDE_LOG)):"; \
	grep -E '^(PASS|FAIL|FIGURE)|^make.*Error|Verdict' $(SIDE_LOG); \
	$(MAKE) --no-print-directory check-handoff-sdc || status=1; \
	signoff run signoff/ciip_eco1.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ciip_eco1 || status=1; \
	$(MAKE) --no-print-directory eco-check-handoff-sdc || status=1; \
	exit $$status

# Design and bench checks of release 1.1 on the patched RTL
eco-function: eco-source
	signoff run signoff/ciip_eco1.toml -j $(SIGNOFF_JOBS) --only design,bench --out $(BUILD)/signoff/eco_function

# The test command: model and vectors, sign-off's function checks, release 1.1's design and
# bench checks on the patched RTL with its wrong-minor run, the flow at full size through
# detailed routing and its check, the floorplan and scan targets, sign-off's early checks on
# the placed design, and the equivalence of the last netlist with the RTL
ci: model-test check-cases signoff-function eco-function eco-sim-fault flow-ci check-floorplan early equivalence
	@echo "ci: all steps passed"
