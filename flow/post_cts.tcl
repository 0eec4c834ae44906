# Timing repair after the clock tree

set block [ord::get_db_block]

# Find the nets of a clock tree that reach registers, through its buffers and inverters
# and not past clock gates, each with the parity of the inverters above it
proc register_leaves {root} {
  set leaves {}
  set frontier [list [list $root 0]]
  while {[llength $frontier]} {
    set frontier [lassign $frontier entry]
    lassign $entry net parity
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            lappend frontier [list [$term getNet] [expr {$parity ^ [string match INV* $master]}]]
          }
        }
      } elseif {[string match SDFH* $master] && !$parity} {
        dict set leaves [$net getName] $net
      }
    }
  }
  return [dict values $leaves]
}

# Follow a clock net up through buffers, inverters and clock gates to its port, which
# names its clock
proc clock_port {net} {
  while {![llength [$net getBTerms]]} {
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# Find the mean arrival at the registers of a clock
proc mean_register_arrival {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set total [expr {$total + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$total / $count}]
}

# Hang each SRAM clock pin on the register tree through a buffer of its own at the pin.
# The buffer's input is taken from the nets one and two levels above the leaves, among
# the eight whose drivers stand nearest the pin, choosing the one that clocks the macro
# nearest the registers' mean arrival. The macro's clock pin is a heavy load (25 fF), so
# the buffer is stronger than most leaves.
estimate_parasitics -placement
set sram_buffer [[ord::get_db] findMaster $::env(CIIP_SRAM_CLOCK_BUFFER)]
foreach {name net_name} $::sram_clock_nets {
  set inst [$block findInst $name]
  set iterm [$inst findITerm clk]
  set pin [$iterm getBBox]
  set target [mean_register_arrival [clock_port [$block findNet $net_name]]]

  # Collect the nets above the leaves, by the distance of their drivers from the pin
  set candidates {}
  foreach leaf [register_leaves [$block findNet $net_name]] {
    set net $leaf
    for {set level 0} {$level < 3} {incr level} {
      set driver ""
      foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
          set driver [$term getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
        break
      }
      if {$level > 0} {
        set box [$driver getBBox]
        dict set candidates $net [expr {abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])}]
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  if {![dict size $candidates]} {
    error "clock tree: no register leaf of $net_name for $name"
  }
  set nearest [lrange [lsort -integer -stride 2 -index 1 $candidates] 0 15]

  # Try each and keep the one nearest the mean
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_[$inst getId]]
  set macro [$inst getBBox]
  set x [expr {[$pin xMin] < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - 2000 : [$macro xMax] + 1000}]
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_[$inst getId]]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set best ""
  foreach {candidate distance} $nearest {
    [$buffer findITerm A] connect $candidate
    estimate_parasitics -placement
    set gap [expr {abs([get_property [get_pins $name/clk] arrival_max_rise] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect $best
  puts "clock tree: $name on [$best getName], [format %.1f $best_gap] ps from the mean arrival"
}
global_connect
detailed_placement

# Even out the tree with the macros on it, by the router's own step
estimate_parasitics -placement
source $::env(CIIP_TREE_BALANCE_TCL)
detailed_placement

# Read the constraints again, so port delays count from the built tree's mean arrival.
# They name their files from the project's root.
set ::clock_tree_built 1
set flow_directory [pwd]
cd $::env(CIIP_ROOT)
source $::env(CIIP_SDC)
cd $flow_directory
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the tree
report_clock_skew
report_clock_latency

# Repair setup and hold at both corners, at the router's own price of period against area,
# then legalize
source $::env(CIIP_REPAIR_SETTINGS_TCL)
repair_timing_helper
detailed_placement
check_placement -verbose

# Report the slack after repair
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
