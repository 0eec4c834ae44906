# SRAM accesses and clock gate cycles of a traced bench run

ifeq ($(origin ACTIVITY_SOURCE),undefined)
ACTIVITY_SOURCE = $(ECO_SOURCE)
ACTIVITY_PREREQUISITES = eco-source
endif
ACTIVITY_DIR ?= $(BUILD)/activity/e1
ACTIVITY_RUN ?= workload

ACTIVITY_PROBE = scripts/activity_probe.sv
ACTIVITY_SCRIPT = scripts/activity_breakdown.py
ACTIVITY_BUILD = $(ACTIVITY_DIR)/verilator
ACTIVITY_BENCH = $(ACTIVITY_BUILD)/bench
ACTIVITY_TRACE = $(ACTIVITY_DIR)/$(ACTIVITY_RUN).vcd
ACTIVITY_LOG = $(ACTIVITY_DIR)/$(ACTIVITY_RUN).log
ACTIVITY_TABLE = $(ACTIVITY_DIR)/activity.tsv
ACTIVITY_SIM_RTL = $(sort $(wildcard $(ACTIVITY_SOURCE)/rtl/*.sv)) $(sort $(wildcard $(ACTIVITY_SOURCE)/tb/models/*.v))
ACTIVITY_SIM_BENCH = $(addprefix $(ACTIVITY_SOURCE)/,$(SIM_BENCH))

# Arrays up to 256 entries and vectors up to 4096 bits are traced, so that every
# register of the RTL is in the trace, the SRAM contents included
ACTIVITY_TRACE_FLAGS = --trace --trace-max-array 256 --trace-max-width 4096

ACTIVITY_FAULT_DIR = $(ACTIVITY_DIR)/fault
ACTIVITY_FAULT_SIGNAL = read_issued

.PHONY: activity activity-fault activity-report activity-fault-report

# Pass the source folder down, so that the file lists see the copy that eco-source made
activity activity-fault: $(ACTIVITY_PREREQUISITES)
	@$(MAKE) --no-print-directory $@-report ACTIVITY_SOURCE=$(ACTIVITY_SOURCE) ACTIVITY_DIR=$(ACTIVITY_DIR) \
	  ACTIVITY_RUN=$(ACTIVITY_RUN)

$(ACTIVITY_BENCH): $(ACTIVITY_SIM_RTL) $(ACTIVITY_SIM_BENCH) $(ACTIVITY_PROBE)
	@test -n "$(ACTIVITY_SIM_RTL)" || (echo "FAIL activity: no RTL in $(ACTIVITY_SOURCE)/rtl"; exit 1)
	@mkdir -p $(ACTIVITY_BUILD)
	@echo "activity: building the traced bench from $(ACTIVITY_SOURCE) in $(ACTIVITY_BUILD)"
	$(VERILATOR) $(VERILATOR_FLAGS) $(ACTIVITY_TRACE_FLAGS) --Mdir $(ACTIVITY_BUILD) -o bench \
	  $(ACTIVITY_SIM_RTL) $(ACTIVITY_SIM_BENCH) $(ACTIVITY_PROBE) \
	  > $(ACTIVITY_BUILD)/compile.log 2>&1 || (tail -n 30 $(ACTIVITY_BUILD)/compile.log; exit 1)

# Run the bench and keep its trace only when the run passes
$(ACTIVITY_TRACE): $(ACTIVITY_BENCH)
	@rm -f $@
	@echo "activity: running $(ACTIVITY_RUN) with the trace in $@"
	@start=$$(date +%s.%N); \
	$(ACTIVITY_BENCH) +test=$(ACTIVITY_RUN) +period_ns=$(SIM_PERIOD_NS) +trace=$@.new > $(ACTIVITY_LOG) 2>&1; \
	end=$$(date +%s.%N); \
	awk -v start=$$start -v end=$$end 'BEGIN { printf "activity: $(ACTIVITY_RUN) ran in %.2f s\n", end - start }'; \
	grep '^FIGURE ' $(ACTIVITY_LOG) | sed 's/^/  $(ACTIVITY_RUN): /'
	@$(call sim_verdict,$(ACTIVITY_LOG)) || (echo "FAIL activity: $(ACTIVITY_RUN) did not pass ($(ACTIVITY_LOG))"; exit 1)
	@mv $@.new $@

activity-report: $(ACTIVITY_TRACE)
	python3 $(ACTIVITY_SCRIPT) --trace $(ACTIVITY_TRACE) --rtl $(ACTIVITY_SOURCE)/rtl --log $(ACTIVITY_LOG) \
	  --out $(ACTIVITY_TABLE) --registers $(ACTIVITY_DIR)/activity_registers.tsv

# Rename one register in a copy of the trace and expect the script to stop on it
activity-fault-report: $(ACTIVITY_TRACE)
	@rm -rf $(ACTIVITY_FAULT_DIR)
	@mkdir -p $(ACTIVITY_FAULT_DIR)
	@sed '0,/ $(ACTIVITY_FAULT_SIGNAL) \$$end/s// $(ACTIVITY_FAULT_SIGNAL)_renamed $$end/' $(ACTIVITY_TRACE) \
	  > $(ACTIVITY_FAULT_DIR)/renamed.vcd
	@grep -q ' $(ACTIVITY_FAULT_SIGNAL)_renamed \$$end' $(ACTIVITY_FAULT_DIR)/renamed.vcd || \
	  (echo "FAIL activity-fault: $(ACTIVITY_FAULT_SIGNAL) was not renamed in the copy"; exit 1)
	@echo "activity-fault: running the script on $(ACTIVITY_FAULT_DIR)/renamed.vcd"
	@if python3 $(ACTIVITY_SCRIPT) --trace $(ACTIVITY_FAULT_DIR)/renamed.vcd --rtl $(ACTIVITY_SOURCE)/rtl \
	    --log $(ACTIVITY_LOG) --out $(ACTIVITY_FAULT_DIR)/activity.tsv > $(ACTIVITY_FAULT_DIR)/script.log 2>&1; then \
	  echo "FAIL activity-fault: the script passed on a trace without $(ACTIVITY_FAULT_SIGNAL)"; exit 1; fi
	@grep -m 1 'FAIL activity: .*$(ACTIVITY_FAULT_SIGNAL) is missing from the trace' $(ACTIVITY_FAULT_DIR)/script.log || \
	  (echo "FAIL activity-fault: no missing-signal message in $(ACTIVITY_FAULT_DIR)/script.log"; exit 1)
	@test ! -e $(ACTIVITY_FAULT_DIR)/activity.tsv || \
	  (echo "FAIL activity-fault: the script wrote a table for the faulty trace"; exit 1)
	@echo "PASS activity-fault: the script stops on the renamed $(ACTIVITY_FAULT_SIGNAL)"
