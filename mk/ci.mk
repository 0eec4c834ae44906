# Continuous integration

SIGNOFF_JOBS ?= 8
SIGNOFF_FUNCTION ?= lock,design,bench,mutants

.PHONY: ci signoff-function signoff

# Bench, design description and locked limits on the RTL
signoff-function:
	signoff run signoff/ciip.toml -j $(SIGNOFF_JOBS) --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/function

# Every check, on the full layout
signoff:
	signoff run signoff/ciip.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ciip

# The test command: model, vectors, sign-off's function checks, the flow as far as it goes,
# the floorplan and scan targets, and sign-off's early checks on the placed design
ci: model-test check-cases signoff-function check-floorplan early
	@echo "ci: all steps passed"
