# Repair on extracted wires, then downsizing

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

# Note each net's pins and where their cells stand
proc net_shapes {block} {
  set shapes {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]:[$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

# Give the cells of paths with slack above the margin at both corners smaller sizes of their
# own flavor, keeping the clock tree's cells, then route the nets whose pins changed
set block [ord::get_db_block]
set kept {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      dict set kept [$inst getName] 1
    }
  }
}
puts "eco: [dict size $kept] clock tree cells kept out of downsizing"
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set before [net_shapes $block]
global_route -start_incremental
repair_timing -recover_power 100 -skip_vt_swap -setup_margin [sta::time_sta_ui [expr {$::env(CIIP_DOWNSIZE_MARGIN) * 1e-12}]]
detailed_placement
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set changed 0
foreach {name pins} [net_shapes $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_downsize_drc.rpt -verbose 1
foreach name [dict keys $kept] {
  [$block findInst $name] setDoNotTouch 0
}
puts "eco: downsizing resized $resized cells and changed the pins of $changed nets"

# Time again on extracted wires at both corners, and repair what the new sizes and wires
# broke by the router's own step
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "eco: after downsizing"
report_worst_slack -max
report_worst_slack -min
source $::env(CIIP_ECO_REPAIR_TCL)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
puts "eco: after the repair of downsizing"
report_worst_slack -max
report_worst_slack -min
report_tns

# Fill the rows, then route once more, since extraction drops the router's metal patches
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1
if {![design_is_routed -verbose]} {
  error "eco: the design has unrouted nets"
}
write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
