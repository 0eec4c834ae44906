# Tuskegee-CIIP low-power grade, functional mode

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 666 [get_ports clk]
set_clock_uncertainty -setup 20 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 20 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold scan shift off in functional operation. The flow's own constraints take this
# back so that hold repair also sees the shift paths through the clock gates.
set_case_analysis 0 [get_ports scan_en]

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

# Inter samples
set_input_delay {*}$core -max 267 [get_ports {inter_valid inter_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {inter_valid inter_data[*]}]
set_output_delay {*}$core -max 267 [get_ports inter_ready]
set_output_delay {*}$core -min 0 [get_ports inter_ready]

# Commands
set_input_delay {*}$core -max 233 [get_ports {cmd_valid cmd_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {cmd_valid cmd_data[*]}]
set_output_delay {*}$core -max 233 [get_ports cmd_ready]
set_output_delay {*}$core -min 0 [get_ports cmd_ready]

# Neighbors
set_input_delay {*}$core -max 300 [get_ports {nbr_valid nbr_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {nbr_valid nbr_data[*]}]
set_output_delay {*}$core -max 300 [get_ports nbr_ready]
set_output_delay {*}$core -min 0 [get_ports nbr_ready]

# Prediction
set_input_delay {*}$core -max 300 [get_ports pred_ready]
set_input_delay {*}$core -min 0 [get_ports pred_ready]
set_output_delay {*}$core -max 300 [get_ports {pred_valid pred_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {pred_valid pred_data[*]}]

# AHB-Lite
set ahb_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, chain 47 on the fabric clock
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 47} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 333 [get_ports $core_scan_inputs]
set_input_delay {*}$core -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core -max 333 [get_ports $core_scan_outputs]
set_output_delay {*}$core -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$fabric -max 1250 [get_ports {scan_in[47]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[47]}]
set_output_delay {*}$fabric -max 1250 [get_ports {scan_out[47]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[47]}]

# Asynchronous core reset
# rst_n reaches only the first flop of the core reset synchronizer, so its one path is
# bounded to a core period instead of timed and has no hold relation.
set_max_delay 666 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Clock domain crossings
# Every crossing between clk and hclk is a synchronized handshake with held data,
# so each path is bounded to one core period and has no hold relation.
set_max_delay 666 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 666 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
