# Routed design checks

set mode $::env(CHECK_MODE)
set figures {}
proc figure {name value} {
  upvar 1 figures figures
  dict set figures $name $value
  puts "checks: $name $value"
}

# Read both corners, the routed database and the layer parasitics
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]

# Read the mode's constraints from the project's root, noting every name that matches nothing
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(CIIP_ROOT)
set sdc_log [file join $::env(REPORTS_DIR) checks_${mode}_sdc.log]
log_begin $sdc_log
source constraints/ciip_$mode.sdc
log_end
cd $flow_directory
set_propagated_clock [all_clocks]
set unmatched 0
set log [open $sdc_log]
foreach line [split [read $log] \n] {
  if {[regexp {not found|matches nothing|no objects} $line]} {
    puts "checks: $line"
    incr unmatched
  }
}
close $log
figure unmatched_constraints $unmatched

# Time the design on extracted wires at both corners
set spef $::env(RESULTS_DIR)/checks_$mode.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
read_spef $spef
foreach scene [sta::scenes] {
  set corner [$scene name]
  figure setup_worst_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene max] * 1e12}]]
  figure setup_tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}]]
  figure hold_worst_${corner}_ps [format %.1f [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  figure hold_tns_${corner}_ps [format %.1f [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e12}]]
}
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Count the unconstrained endpoints as sign-off does. The timer also lists inputs that
# nothing reads, which sign-off leaves to its structure check, and register pins that a
# set_max_delay bounds from an asynchronous input, which count as constrained.
with_output_to_variable unconstrained { check_setup -unconstrained_endpoints -verbose }
set count 0
set unread 0
foreach line [split $unconstrained \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Warning:*" $name]} {
    continue
  }
  set ports [get_ports -quiet $name]
  if {[llength $ports]} {
    if {[get_property $ports direction] eq "input" && ![llength [sta::get_fanout -from $ports -endpoints_only -flat]]} {
      puts "checks: unread input $name"
      incr unread
      continue
    }
  } else {
    with_output_to_variable path { report_checks -to [get_pins $name] -format end }
    if {[regexp {(MET|VIOLATED)} $path]} {
      continue
    }
  }
  puts "checks: unconstrained $name"
  incr count
}
figure unconstrained_endpoints $count
figure unread_inputs $unread

# Check the macros: inside the core, on the manufacturing grid, fixed in R0 or MY, clear of each other
set illegal 0
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set faults {}
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY} || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    lappend faults "[$inst getOrient] [$inst getPlacementStatus]"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend faults "overlaps [$other getName]"
    }
  }
  if {[llength $faults]} {
    puts "checks: macro [$inst getName]: [join $faults {, }]"
    incr illegal
  }
}
figure illegal_macros $illegal

# Count supply pins that are on no supply net
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
        incr open_supplies
      }
    }
  }
}
figure unconnected_supply_pins $open_supplies

# Count the nets that the router left open
set unrouted [expr {[design_is_routed] ? 0 : 1}]
if {$unrouted} {
  design_is_routed -verbose
}
figure unrouted_design $unrouted

# Count the router's violations in its last report
set violations 0
set drc $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc]} {
  set file [open $drc]
  foreach line [split [read $file] \n] {
    if {[string match "violation type*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
} else {
  set violations missing
}
figure router_violations $violations

# Write the figures for the flow check
set out [open $::env(REPORTS_DIR)/checks_$mode.txt w]
dict for {name value} $figures {
  puts $out "$name $value"
}
close $out
