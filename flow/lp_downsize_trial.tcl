# Downsizing trial on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_route.odb
read_lef -library $::env(CIIP_ECO_LEF)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read the constraints from the project's root, against the built tree
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(CIIP_ROOT)
source $::env(CIIP_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time the routed design on extracted wires at both corners
set spef $::env(RESULTS_DIR)/5_6_downsize_trial.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "downsize: routed layout"
report_worst_slack -max
report_worst_slack -min

# Keep the clock tree's cells, and take the fillers out
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
  }
}
remove_fillers

# Meet setup first, since the recovery gives away only slack above the margin
repair_timing -setup -skip_vt_swap -setup_margin [sta::time_sta_ui 2e-12]
puts "downsize: after setup repair"
report_worst_slack -max

# Give the paths with slack smaller cells of their own flavor, and count what changed
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
repair_timing -recover_power 100 -skip_vt_swap -setup_margin [sta::time_sta_ui 1e-12]
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "downsize: recovery resized $resized cells and added $added"
report_worst_slack -max
report_worst_slack -min
