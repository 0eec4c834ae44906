# Functional ECO on the routed layout

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CIIP_ECO_START)
source $::env(LAYER_PARASITICS_FILE)
set db [ord::get_db]
set block [ord::get_db_block]
set edits $::env(CIIP_ECO_EDITS)
set report_dir $::env(CIIP_ECO_REPORT_DIR)
file mkdir $report_dir

# Start an incremental global route, so that only the nets touched below get new guides
global_route -start_incremental

# Read the edit list
set new_cells {}
set sinks {}
set edit_file [open $edits]
while {[gets $edit_file line] >= 0} {
  if {[string match "#*" $line] || $line eq ""} continue
  set fields [split $line "\t"]
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master_name source
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} { error "functional_eco: no master $master_name" }
      odb::dbInst_create $block $master $name
      lappend new_cells $name
    }
    net {
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect {
      lassign $fields kind name pin net_name
      set net [$block findNet $net_name]
      if {$net eq "NULL"} { error "functional_eco: no net $net_name" }
      [[$block findInst $name] findITerm $pin] connect $net
    }
    move {
      lappend sinks [lrange $fields 1 end]
    }
    default {
      error "functional_eco: unread line in $edits: $line"
    }
  }
}
close $edit_file
puts "functional_eco: [llength $new_cells] new cells, [llength $sinks] register inputs to move"

# Move each changed register input to its new cone
set touched {}
set old_nets {}
foreach sink $sinks {
  lassign $sink name pin net_name expected
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {[$old_net getName] ne $expected} {
    error "functional_eco: $name/$pin is on [$old_net getName], the edit list expects $expected"
  }
  $iterm disconnect
  $iterm connect [$block findNet $net_name]
  lappend old_nets $old_net
  puts "functional_eco: $name/$pin from [$old_net getName] to $net_name"
}

# Remove the logic that no longer drives anything
proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  expr {$loads + [llength [$net getBTerms]]}
}
proc is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL"} { return 0 }
  return [expr {![string match "TIE*" [$master getName]]}]
}
set removed_cells {}
set removed_nets {}
set queue $old_nets
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[net_loads $net] > 0} {
    lappend touched [$net getName]
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || ![is_logic $driver]} {
    lappend touched [$net getName]
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
  }
  lappend removed_cells "[$driver getName] [[$driver getMaster] getName]"
  lappend removed_nets [$net getName]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    if {[lsearch -exact $queue $input] < 0} { lappend queue $input }
  }
}
puts "functional_eco: [llength $removed_cells] cells removed with nothing left to drive"

# Collect every net whose pins changed
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched [$net getName] }
  }
}
set touched [lsort -unique [lmap name $touched { expr {[$block findNet $name] eq "NULL" ? [continue] : $name} }]]

# Place each new cell on filler sites near the cells that it connects to
proc is_filler {inst} {
  string match "FILLER*" [[$inst getMaster] getName]
}
proc filler_run {fillers_by_row inst width} {
  # Fillers that abut to the right of inst, up to width
  set box [$inst getBBox]
  set y [$box yMin]
  set run [list $inst]
  set x [$box xMax]
  set total [expr {[$box xMax] - [$box xMin]}]
  while {$total < $width} {
    set key "$y,$x"
    if {![dict exists $fillers_by_row $key]} { return {} }
    set next [dict get $fillers_by_row $key]
    set next_box [$next getBBox]
    lappend run $next
    set total [expr {$total + [$next_box xMax] - [$next_box xMin]}]
    set x [$next_box xMax]
  }
  return $run
}
set fillers_by_row {}
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    set box [$inst getBBox]
    dict set fillers_by_row "[$box yMin],[$box xMin]" $inst
    lappend fillers $inst
  }
}
puts "functional_eco: [llength $fillers] filler cells in the layout"
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set removed_fillers {}
set removed_filler_names {}
set unplaced $new_cells
while {[llength $unplaced]} {
  # Take a cell that connects to a placed one, and aim at the mean place of those
  set name ""
  foreach candidate $unplaced {
    set inst [$block findInst $candidate]
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other_inst isPlaced]} continue
        set location [$other_inst getLocation]
        lappend xs [lindex $location 0]
        lappend ys [lindex $location 1]
      }
    }
    if {[llength $xs]} {
      set name $candidate
      break
    }
  }
  if {$name eq ""} { error "functional_eco: $unplaced connect to no placed cell" }
  set unplaced [lsearch -all -inline -not -exact $unplaced $name]
  set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set width [[$inst getMaster] getWidth]
  set best ""
  set best_distance 0
  foreach filler $fillers {
    if {[lsearch -exact $removed_fillers $filler] >= 0} continue
    set location [$filler getLocation]
    set distance [expr {abs([lindex $location 0] - $target_x) + abs([lindex $location 1] - $target_y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    set run [filler_run $fillers_by_row $filler $width]
    if {![llength $run]} continue
    set best $run
    set best_distance $distance
  }
  if {$best eq ""} { error "functional_eco: no filler run of [expr {$width / $dbu}] um for $name" }
  set first [lindex $best 0]
  set location [$first getLocation]
  set orient [$first getOrient]
  foreach filler $best {
    set box [$filler getBBox]
    dict unset fillers_by_row "[$box yMin],[$box xMin]"
    lappend removed_fillers $filler
    lappend removed_filler_names "[$filler getName] [[$filler getMaster] getName]"
    odb::dbInst_destroy $filler
  }
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  puts "functional_eco: $name [[$inst getMaster] getName] at [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}] um, [expr {$best_distance / $dbu}] um from its connections"
}

# Fill the rest of the freed sites and connect the supplies
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Reroute only the touched nets
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "functional_eco: [llength $touched] nets to route: $touched"

# Hold the wires around the change as special wires, since the router otherwise moves
# neighbouring nets to clear its violations, even under dont_touch
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { error "functional_eco: [$net getName] has a block via" }
      set box [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  $net setSpecial
}
set margin [expr {round($::env(CIIP_ECO_HOLD_MARGIN_UM) * $dbu)}]
set window ""
foreach name $touched {
  foreach iterm [[$block findNet $name] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$window eq ""} {
      set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $window x0 y0 x1 y1
      set window [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
}
lassign $window x0 y0 x1 y1
set x0 [expr {$x0 - $margin}]
set y0 [expr {$y0 - $margin}]
set x1 [expr {$x1 + $margin}]
set y1 [expr {$y1 + $margin}]
puts "functional_eco: holding wires in [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] um"
global_route -end_incremental
set held {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [lsearch -exact -sorted $touched [$net getName]] >= 0} continue
  set box [[$net getWire] getBBox]
  if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} continue
  hold_net $net
  lappend held $net
}
puts "functional_eco: [llength $held] nets held"
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Give the held nets back their own wires, then check the whole layout again, since the
# router's last count also reads the held wires twice
foreach net $held {
  $net destroySWires
  $net clearSpecial
}
detailed_route -check_only -output_drc $report_dir/check_drc.rpt -verbose 1
set check [open $report_dir/check_drc.rpt]
set violations [regexp -all {violation type} [read $check]]
close $check

# Repair what the held wires hid, such as a line end of a held net beside a new wire.
# The router may then move the nets next to the violations, which the frozen table allows.
if {$violations} {
  puts "functional_eco: $violations routing violations beside held wires, repairing with every net free"
  file rename -force $report_dir/check_drc.rpt $report_dir/check_drc_held.rpt
  detailed_route -output_drc $report_dir/repair_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $report_dir/check_drc.rpt -verbose 1
  set check [open $report_dir/check_drc.rpt]
  set violations [regexp -all {violation type} [read $check]]
  close $check
}
if {$violations} {
  error "functional_eco: $violations routing violations after the held wires are given back"
}
if {![design_is_routed -verbose]} {
  error "functional_eco: the design has unrouted nets"
}

# Write the cells and nets that changed
set added {}
foreach inst [$block getInsts] {
  if {[string match "eco_cell_*" [$inst getName]] || [string match "ECO_FILL_*" [$inst getName]]} {
    lappend added "[$inst getName] [[$inst getMaster] getName]"
  }
}
set out [open $report_dir/changes.txt w]
foreach line $added { puts $out "added $line" }
foreach line $removed_cells { puts $out "removed $line" }
foreach line $removed_filler_names { puts $out "removed_filler $line" }
foreach name $touched { puts $out "rerouted $name" }
foreach name $removed_nets { puts $out "removed_net $name" }
close $out
puts "functional_eco: [llength $added] cells added, [llength $removed_cells] logic cells and [llength $removed_filler_names] fillers removed, [llength $touched] nets rerouted"

# Time the changed layout on extracted wires
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(CIIP_ROOT)
source $::env(CIIP_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $report_dir/eco.spef
read_spef $report_dir/eco.spef
report_worst_slack -max
report_worst_slack -min
foreach sink $sinks {
  lassign $sink name pin
  report_checks -to [get_pins "$name/$pin"] -path_delay min_max -format full_clock_expanded
}
write_db $::env(RESULTS_DIR)/5_route.odb
