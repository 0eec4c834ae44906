# Timing repair after the clock tree, SRAM clock gates

set block [ord::get_db_block]

# Find the nets of a clock tree that reach registers, through its buffers and inverters
# and not past clock gates, each with the parity of the inverters above it
proc gate_register_leaves {root} {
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

# Find the mean arrival at the registers of a clock
proc gate_mean_register_arrival {clock} {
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

# Hang each SRAM clock gate on the register tree, standing at its macro's clock pin. The
# gate's clock input is taken from the nets one and two levels above the leaves, among the
# sixteen whose drivers stand nearest the pin, choosing the one that clocks the macro nearest
# the registers' mean arrival. The macro's clock pin is a heavy load (25 fF), so the gate is
# as strong as the buffer that it replaces.
estimate_parasitics -placement
set gate_master [[ord::get_db] findMaster $::env(CIIP_SRAM_CLOCK_GATE)]
if {$gate_master eq "NULL"} {
  error "clock tree: no cell $::env(CIIP_SRAM_CLOCK_GATE)"
}
foreach {gate_name entry} $::sram_clock_gates {
  lassign $entry name net_name
  set gate [$block findInst $gate_name]
  set inst [$block findInst $name]
  set pin [[$inst findITerm clk] getBBox]
  set root [$block findNet $net_name]
  set ports [$root getBTerms]
  if {![llength $ports]} {
    error "clock tree: the gate of $name was clocked by $net_name, which is no clock port's net"
  }
  set target [gate_mean_register_arrival [[lindex $ports 0] getName]]

  # Collect the nets above the leaves, by the distance of their drivers from the pin
  set candidates {}
  foreach leaf [gate_register_leaves $root] {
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
  set nearest [lrange [lsort -integer -stride 2 -index 1 $candidates] 0 31]

  # Move the gate to the pin, then try each net and keep the one nearest the mean
  $gate swapMaster $gate_master
  set macro [$inst getBBox]
  set x [expr {[$pin xMin] < ([$macro xMin] + [$macro xMax]) / 2 ? [$macro xMin] - 2000 : [$macro xMax] + 1000}]
  $gate setLocation $x [$pin yMin]
  $gate setPlacementStatus PLACED
  set clock_pin [$gate findITerm CLK]
  set best ""
  foreach {candidate distance} $nearest {
    $clock_pin connect $candidate
    estimate_parasitics -placement
    set gap [expr {abs([get_property [get_pins $name/clk] arrival_max_rise] - $target)}]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
    $clock_pin disconnect
  }
  $clock_pin connect $best
  puts "clock tree: $gate_name on [$best getName], $name [format %.1f $best_gap] ps from the mean arrival"
}

# Balance the tree and repair timing as release 1.0 does, with no SRAM clock pin left to hang
source $::env(CIIP_ROOT)/flow/post_cts.tcl
