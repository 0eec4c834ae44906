# Repair on extracted wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_2_route.odb
read_lef -library $::env(CIIP_ECO_LEF)
source $::env(LAYER_PARASITICS_FILE)

# Read the constraints from the project's root, against the built tree
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(CIIP_ROOT)
source $::env(CIIP_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed design on extracted wires
set spef $::env(RESULTS_DIR)/5_4_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "eco: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Put the clock tree in SLVT, then repair by the router's own step
source $::env(CIIP_ROOT)/flow/eco_clock_swap.tcl
source $::env(CIIP_ECO_REPAIR_TCL)
puts "eco: after repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Extract again, then give the paths that still miss setup SLVT cells
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
source $::env(CIIP_ROOT)/flow/eco_vt_swap.tcl
report_worst_slack -max
report_worst_slack -min

# Fill the rows, then route once more, since extraction drops the router's metal patches
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
