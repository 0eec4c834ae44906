# Tuskegee-CIIP low-power grade, scan shift mode

set_units -time ps -capacitance fF

# Tester clocks
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold every scan flop and clock gate in shift
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram*]

# Port drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port delays count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Core ports and chains 0 to 46
set core_inputs {inter_valid inter_data[*] cmd_valid cmd_data[*] nbr_valid nbr_data[*] pred_ready scan_en}
set core_outputs {inter_ready cmd_ready nbr_ready pred_valid pred_data[*]}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 5000 [get_ports $core_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_inputs]
set_output_delay {*}$core -max 5000 [get_ports $core_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_outputs]

# AHB-Lite and chain 47
set fabric_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[47]}]
set fabric_outputs [get_ports {hreadyout hresp hrdata[*] scan_out[47]}]
set_input_delay {*}$fabric -max 5000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 5000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Asynchronous core reset
# rst_n reaches only the first flop of the core reset synchronizer, so its one path is
# bounded to a core period instead of timed and has no hold relation.
set_max_delay 666 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# Every chain stays in one clock domain, and the functional crossings are synchronized
# handshakes, so each path between the tester clocks is bounded instead of timed.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
