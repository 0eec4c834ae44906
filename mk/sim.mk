# Simulation sources and runs

SIM_RTL := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/models/*.v))
SIM_TOP := ciip_tb
SIM_BENCH := tb/tb_stream_source.sv tb/tb_prediction_sink.sv tb/tb_port_checker.sv \
             tb/tb_ahb_manager.sv tb/ciip_tb.sv
SIM_RUNS := workload random_a random_b intra weights core_reset fabric_reset \
            backpressure late_lines registers
SIM_PERIOD_NS := 0.666
SIM_DIR := $(BUILD)/sim
TEST ?= workload
