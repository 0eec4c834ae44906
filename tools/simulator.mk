# Simulator rules

include mk/sim.mk

VERILATOR ?= verilator
POPPY ?= poppy
SIM_THREADS ?= 3

VERILATOR_DIR := $(SIM_DIR)/verilator
VERILATOR_BENCH := $(VERILATOR_DIR)/bench
VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   --x-initial unique --x-assign unique --top-module $(SIM_TOP) \
                   -j $(SIM_THREADS) -CFLAGS -O1

POPPY_DIR := $(SIM_DIR)/poppy
POPPY_FLAGS := --timescale 1ns/1ps --top $(SIM_TOP) --cache $(POPPY_DIR)/cache --threads 1

# Judge a run log by its last line of bench output
sim_verdict = grep -v -e '^- ' -e '^FIGURE ' $(1) | sed '/^[[:space:]]*$$/d' | tail -n 1 | grep -qx 'BENCH PASS'

.PHONY: sim sim-four-state sim-one sim-four-state-one

$(VERILATOR_BENCH): $(SIM_RTL) $(SIM_BENCH)
	@mkdir -p $(VERILATOR_DIR)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(VERILATOR_DIR) -o bench $(SIM_RTL) $(SIM_BENCH) \
	  > $(VERILATOR_DIR)/compile.log 2>&1 || (tail -n 30 $(VERILATOR_DIR)/compile.log; exit 1)

sim: $(VERILATOR_BENCH)
	@failed=0; for run in $(SIM_RUNS); do \
	  log=$(VERILATOR_DIR)/$$run.log; \
	  $(VERILATOR_BENCH) +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  grep '^FIGURE ' $$log | sed "s/^/  $$run: /"; \
	  if $(call sim_verdict,$$log); then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log)"; grep -m 3 'BENCH FAIL' $$log; failed=1; fi; \
	done; exit $$failed

sim-one: $(VERILATOR_BENCH)
	$(VERILATOR_BENCH) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) | tee $(VERILATOR_DIR)/$(TEST).log
	@$(call sim_verdict,$(VERILATOR_DIR)/$(TEST).log)

sim-four-state:
	@mkdir -p $(POPPY_DIR)
	@failed=0; for run in $(SIM_RUNS); do \
	  log=$(POPPY_DIR)/$$run.log; \
	  $(POPPY) sim $(POPPY_FLAGS) $(SIM_RTL) $(SIM_BENCH) +test=$$run +period_ns=$(SIM_PERIOD_NS) > $$log 2>&1; \
	  grep '^FIGURE ' $$log | sed "s/^/  $$run: /"; \
	  if $(call sim_verdict,$$log); then echo "PASS $$run"; \
	  else echo "FAIL $$run ($$log)"; grep -m 3 -e 'BENCH FAIL' -e 'rror' $$log; failed=1; fi; \
	done; exit $$failed

sim-four-state-one:
	@mkdir -p $(POPPY_DIR)
	$(POPPY) sim $(POPPY_FLAGS) $(SIM_RTL) $(SIM_BENCH) +test=$(TEST) +period_ns=$(SIM_PERIOD_NS) \
	  | tee $(POPPY_DIR)/$(TEST).log
	@$(call sim_verdict,$(POPPY_DIR)/$(TEST).log)
