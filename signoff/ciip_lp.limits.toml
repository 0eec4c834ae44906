# Tuskegee-CIIP low-power grade limits, from the specification

kind = "block"
kit = "asap7"
cells = 160000                  # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 3.0               # static drop on each rail

[timing]
max_delay_ns = 0.666            # crossings and asynchronous inputs: one core period

# Core clock, 1.5 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

# Fabric clock for AHB-Lite, 400 MHz, asynchronous to the core
[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.020]

# Scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.020]

# Inter samples, west edge; the ready return has the stream's budget
[[timing.port]]
name = ["inter_*"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

# Commands, west edge
[[timing.port]]
name = ["cmd_*"]
modes = ["func"]
input_ns = [0.0, 0.233]
output_ns = [0.0, 0.233]

# Reconstructed neighbors, north edge
[[timing.port]]
name = ["nbr_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# Prediction output, east edge
[[timing.port]]
name = ["pred_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# AHB-Lite on the fabric clock, north edge
[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Every other port: half the period outside, on the core clock
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every port in scan shift: half the 10 ns shift period outside
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drive and load of every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M6"                # M7 stays free for the chip's routes over the array
top_supply_layer = "M9"         # M8 and M9 carry power

[power.macro_mw]
fakeram_256x128 = 1.8
fakeram7_64x256 = 1.8
fakeram_256x64 = 1.8

# Throughput: one 8x8 CU with its chroma every 72 cycles at most
[[goal]]
figure = "bench_block_period_cycles"
max = 72

# Command to first blended sample of an 8x8 CU, neighbors resident
[[goal]]
figure = "bench_latency_cycles"
max = 56

# Outline of the 1.5 GHz releases, so that every grade fits one array position:
# 240.3 x 192.24 um die, 1.25:1, from 62% starting utilization of the core less
# the 24 x 24 um northeast keep-out
[[goal]]
figure = "die_area_um2"
max = 46196

# Power at TT on the workload at 1.5 GHz, SRAMs at 1.8 mW each: release 1.1
# drew 99.5 mW, and with idle SRAM clocks gated the grade is estimated near 70 mW
[[goal]]
figure = "power_mw"
max = 80.0
