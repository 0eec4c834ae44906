# Speed grade: release 1.1's routed layout timed at the grade's period, with the cells of the
# paths that miss setup given their SLVT twins
#
# A twin has the same footprint, pins and pin shapes, so no cell moves and no wire changes.
# Where setup at either corner stays below the repair margin after the swap, because every
# data cell of a path is SLVT already, the router's repair on extracted wires sizes and
# unbuffers those paths and routes what changed; the outline, pins and grid stay release
# 1.1's. The step stops with an error where hold or setup is still missed at either corner.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CIIP_GRADE_START)
source $::env(LAYER_PARASITICS_FILE)

# The grade's constraints, read from the project's root against the built tree
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(CIIP_ROOT)
source $::env(CIIP_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]

# Time the routed layout on extracted wires
set spef $::env(RESULTS_DIR)/5_5_grade_eco.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef

proc grade_report {stage} {
  foreach scene [sta::scenes] {
    set name [$scene name]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts "grade_eco: $stage, $name: worst setup slack [format %.1f $setup] ps, worst hold slack [format %.1f $hold] ps"
  }
  report_tns
}
grade_report "at release 1.1's flavors"

# The flow's swap step with the grade's margin and rounds
set ::env(CIIP_ECO_SWAP_MARGIN) $::env(CIIP_GRADE_SWAP_MARGIN)
set ::env(CIIP_ECO_SWAP_ROUNDS) $::env(CIIP_GRADE_SWAP_ROUNDS)
source $::env(CIIP_ROOT)/flow/eco_vt_swap.tcl
grade_report "after the swap"

# Repair the paths that the swap left below the margin
# The margin covers the difference between this extraction and sign-off's, which read
# 2.7 ps less on the first layout of the mended RTL (flow +1.1 ps, sign-off -1.6 ps).
set repair_margin [expr {$::env(CIIP_GRADE_REPAIR_MARGIN) * 1e-12}]
set below {}
foreach scene [sta::scenes] {
  if {[sta::worst_slack_scene $scene max] < $repair_margin} {
    lappend below [$scene name]
  }
}
if {[llength $below]} {
  puts "grade_eco: setup below [format %.1f $::env(CIIP_GRADE_REPAIR_MARGIN)] ps at [join $below {, }], repairing on extracted wires"
  set ::env(SETUP_SLACK_MARGIN) $::env(CIIP_GRADE_REPAIR_MARGIN)
  source $::env(CIIP_ECO_REPAIR_TCL)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
  grade_report "after the repair"
}

# A missed check stops the stage
set failed {}
foreach scene [sta::scenes] {
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      lappend failed "[$scene name] $side"
    }
  }
}
if {[llength $failed]} {
  report_checks -path_delay min_max -group_path_count 5 -format end
  error "grade_eco: slack below zero after the swap: [join $failed {, }]"
}

write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
write_db $::env(RESULTS_DIR)/5_route.odb
