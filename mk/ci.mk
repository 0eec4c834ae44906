# Continuous integration and sign-off

SIGNOFF_JOBS ?= 4
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants
# Extra options of the whole run, such as --record to renew runs/signoff.csv
SIGNOFF_ARGS ?=

.PHONY: ci signoff-function signoff

# Bench, coverage, mutants, design description and locked limits on the RTL
signoff-function:
	signoff run signoff/ciip.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# Rebuild to GDS, run the project's own checks, then every check of the sign-off command;
# the own checks' verdict is kept so the command still runs after one of them fails
signoff: final
	@status=0; $(MAKE) --no-print-directory -k own-checks || status=1; \
	signoff run signoff/ciip.toml -j $(SIGNOFF_JOBS) -D flow=$(FLOW_BUILD) $(SIGNOFF_ARGS) --out $(BUILD)/signoff/ciip || status=1; \
	exit $$status

# The test command: model and vectors, sign-off's function checks, the flow at full size
# through detailed routing and its check, the floorplan and scan targets, sign-off's early
# checks on the placed design, and the equivalence of the last netlist with the RTL
ci: model-test check-cases signoff-function flow-ci check-floorplan early equivalence
	@echo "ci: all steps passed"
