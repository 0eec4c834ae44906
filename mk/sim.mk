# Simulation sources and runs

SIM_RTL := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.v))
SIM_TOP := ciip_tb
SIM_BENCH := tb/tb_stream_source.sv tb/tb_prediction_sink.sv tb/tb_port_checker.sv \
             tb/tb_ahb_manager.sv tb/ciip_tb.sv
SIM_RUNS := workload random_a random_b intra weights core_reset fabric_reset \
            backpressure late_lines registers late_inter config_in_reset
SIM_PERIOD_NS := 0.666
SIM_DIR := $(BUILD)/sim
TEST ?= workload

# Copy of the RTL with the stream handshakes ANDed with rst_n at the top
RESET_FAULT_DIR := $(BUILD)/reset_fault
RESET_FAULT_TOP := $(RESET_FAULT_DIR)/rtl/ciip_top.sv

.PHONY: sim-reset-fault

# Expect core_reset to fail on the copy, and its clock-stopped check to fire
sim-reset-fault:
	@rm -rf $(RESET_FAULT_DIR)
	@mkdir -p $(RESET_FAULT_DIR)/rtl
	@cp rtl/*.sv $(RESET_FAULT_DIR)/rtl/
	@sed -i -e 's/(\(cmd_ready\|inter_ready\|nbr_ready\|pred_valid\))/(\1_core)/' \
	  -e '/^  logic         core_reset;/a\  logic         cmd_ready_core;\n  logic         inter_ready_core;\n  logic         nbr_ready_core;\n  logic         pred_valid_core;' \
	  -e 's/^endmodule/  assign cmd_ready = cmd_ready_core \& rst_n;\n  assign inter_ready = inter_ready_core \& rst_n;\n  assign nbr_ready = nbr_ready_core \& rst_n;\n  assign pred_valid = pred_valid_core \& rst_n;\n\nendmodule/' \
	  $(RESET_FAULT_TOP)
	@test $$(grep -c -e '_core)' -e '_core & rst_n;' $(RESET_FAULT_TOP)) -eq 8 || \
	  (echo "FAIL sim-reset-fault: the handshakes of $(RESET_FAULT_TOP) were not all rewired"; exit 1)
	@echo "running core_reset in the four-state simulator on $(RESET_FAULT_TOP)"
	@if $(MAKE) --no-print-directory sim-four-state-one TEST=core_reset BUILD=$(RESET_FAULT_DIR) \
	    SIM_RTL="$(RESET_FAULT_DIR)/rtl/*.sv $(sort $(wildcard tb/models/*.v))" \
	    > $(RESET_FAULT_DIR)/core_reset.log 2>&1; then \
	  echo "FAIL sim-reset-fault: core_reset passed on the faulty copy"; exit 1; fi
	@grep -m 1 'moved within .* with clk stopped' $(RESET_FAULT_DIR)/core_reset.log || \
	  (echo "FAIL sim-reset-fault: no clock-stopped failure in $(RESET_FAULT_DIR)/core_reset.log"; exit 1)
	@echo "PASS sim-reset-fault: core_reset fails on the faulty copy"

# Copy of the RTL whose scheduler keeps the left line's second-line flag when it takes a
# CU, so that a core reset during the first chroma line of the left store leaves the flag
# set for the next CU's template lines
CHROMA_FAULT_DIR := $(BUILD)/chroma_reset_fault
CHROMA_FAULT_FILE := $(CHROMA_FAULT_DIR)/rtl/ciip_scheduler.sv

.PHONY: sim-chroma-reset-fault

# Expect core_reset to fail on the copy, in its resets during a chroma line load
sim-chroma-reset-fault:
	@rm -rf $(CHROMA_FAULT_DIR)
	@mkdir -p $(CHROMA_FAULT_DIR)/rtl
	@cp rtl/*.sv $(CHROMA_FAULT_DIR)/rtl/
	@sed -i '/^      if (take) begin$$/,/^      end else if (start_luma_load) begin$$/{/^        left_second_line  <= 1.b0;$$/d}' \
	  $(CHROMA_FAULT_FILE)
	@test $$(diff rtl/ciip_scheduler.sv $(CHROMA_FAULT_FILE) | grep -c '^<') -eq 1 || \
	  (echo "FAIL sim-chroma-reset-fault: the take's clear of left_second_line was not the one line removed"; exit 1)
	@echo "running core_reset on $(CHROMA_FAULT_FILE) without the take's clear of left_second_line"
	@if $(MAKE) --no-print-directory sim SIM_RUNS=core_reset BUILD=$(CHROMA_FAULT_DIR) \
	    SIM_RTL="$(CHROMA_FAULT_DIR)/rtl/*.sv $(sort $(wildcard tb/models/*.v))" \
	    > $(CHROMA_FAULT_DIR)/core_reset.log 2>&1; then \
	  echo "FAIL sim-chroma-reset-fault: core_reset passed on the faulty copy"; exit 1; fi
	@grep -m 1 'after rst_n in the chroma line load' $(CHROMA_FAULT_DIR)/sim/*/core_reset.log || \
	  (echo "FAIL sim-chroma-reset-fault: no failure after a reset in a chroma line load"; exit 1)
	@echo "PASS sim-chroma-reset-fault: core_reset fails on the faulty copy"
