# Release 1.1 bench on the patched copy

ECO_SIM_RTL = $(ECO_RTL_FILES) $(patsubst tb/%,$(ECO_SOURCE)/tb/%,$(sort $(wildcard tb/models/*.v)))
ECO_SIM_BENCH = $(addprefix $(ECO_SOURCE)/,$(SIM_BENCH))

# Copy of the patched sources with VERSION reading a wrong minor field
ECO_FAULT_DIR = $(ECO_BUILD)/wrong_minor
ECO_FAULT_PATCH = eco/faults/wrong_minor.patch
ECO_FAULT_RUNS = registers fabric_reset core_reset

.PHONY: eco-sim eco-sim-four-state eco-sim-fault

# Run the simulator rules of release 1.0 on the copy, with logs in $(ECO_BUILD)/sim
eco-sim: eco-source
	@$(MAKE) --no-print-directory sim BUILD=$(ECO_BUILD) SIM_RTL="$(ECO_SIM_RTL)" SIM_BENCH="$(ECO_SIM_BENCH)"

eco-sim-four-state: eco-source
	@$(MAKE) --no-print-directory sim-four-state BUILD=$(ECO_BUILD) SIM_RTL="$(ECO_SIM_RTL)" SIM_BENCH="$(ECO_SIM_BENCH)"

# Expect every run that reads VERSION to fail on the copy, and to name VERSION.
# The patch names the file under build/eco/source, where the sign-off command
# plants it, so four leading parts are stripped here.
eco-sim-fault: eco-source
	@rm -rf $(ECO_FAULT_DIR)
	@mkdir -p $(ECO_FAULT_DIR)
	@cp -r $(ECO_SOURCE) $(ECO_FAULT_DIR)/source
	@patch -s -p4 -d $(ECO_FAULT_DIR)/source < $(ECO_FAULT_PATCH) || \
	  (echo "FAIL eco-sim-fault: $(ECO_FAULT_PATCH) does not apply"; exit 1)
	@echo "running $(ECO_FAULT_RUNS) on $(ECO_FAULT_DIR)/source"
	@if $(MAKE) --no-print-directory sim BUILD=$(ECO_FAULT_DIR) SIM_RUNS="$(ECO_FAULT_RUNS)" \
	    SIM_RTL="$(subst $(ECO_SOURCE)/,$(ECO_FAULT_DIR)/source/,$(ECO_SIM_RTL))" \
	    SIM_BENCH="$(subst $(ECO_SOURCE)/,$(ECO_FAULT_DIR)/source/,$(ECO_SIM_BENCH))" \
	    > $(ECO_FAULT_DIR)/bench.log 2>&1; then \
	  echo "FAIL eco-sim-fault: the bench passed on the wrong minor field"; exit 1; fi
	@for run in $(ECO_FAULT_RUNS); do \
	  line=$$(grep -m 1 'BENCH FAIL at .*VERSION' $(ECO_FAULT_DIR)/sim/verilator/$$run.log) || \
	  { echo "FAIL eco-sim-fault: $$run did not fail on VERSION ($(ECO_FAULT_DIR)/sim/verilator/$$run.log)"; exit 1; }; \
	  echo "  $$run: $$line"; \
	done
	@echo "PASS eco-sim-fault: the bench fails on VERSION 0x00010002"
