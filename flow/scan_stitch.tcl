# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set flop_limit $::env(CIIP_SCAN_FLOP_LIMIT)
set buffer_master [$db findMaster $::env(CIIP_SCAN_PORT_BUFFER)]

# Follow a clock net up through buffers and inverters to its port, noting the first clock gate
proc scan_clock_source {net} {
  set gate ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "scan: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "scan: clock net [$net getName] is driven by $master"
    }
  }
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Sort flops along a Hilbert curve over the die in steps of about a micron, so that flops
# next to each other in the list are near each other, and any run of them covers a compact area
proc scan_hilbert_order {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [scan_centre $flop] x y
    set x [expr {$x / 1000}]
    set y [expr {$y / 1000}]
    set index 0
    for {set side 256} {$side > 1} {set side [expr {$side / 2}]} {
      set half [expr {$side / 2}]
      set right [expr {($x & $half) > 0}]
      set up [expr {($y & $half) > 0}]
      incr index [expr {$half * $half * ((3 * $right) ^ $up)}]
      if {!$up} {
        if {$right} {
          set x [expr {$side - 1 - $x}]
          set y [expr {$side - 1 - $y}]
        }
        lassign [list $y $x] x y
      }
    }
    lappend keyed [list $index $flop]
  }
  return [lmap entry [lsort -integer -index 0 $keyed] { lindex $entry 1 }]
}

# Find the scan ports
set scan_inputs {}
set scan_outputs {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set scan_inputs $index $bterm
  } elseif {[regexp {^scan_out\[([0-9]+)\]$} [$bterm getName] -> index]} {
    dict set scan_outputs $index $bterm
  }
}
set chain_count [dict size $scan_inputs]
if {$chain_count == 0 || $chain_count != [dict size $scan_outputs]} {
  error "scan: found [dict size $scan_inputs] scan inputs and [dict size $scan_outputs] scan outputs"
}

# Group the scan flops by clock port and clock gate
set flops {}
set members_by_gate {}
set groups {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan: [$inst getName] is already stitched"
  }
  dict lappend members_by_gate [scan_clock_source [[$inst findITerm CLK] getNet]] $inst
  lappend flops $inst
}
dict for {source members} $members_by_gate {
  dict set groups {*}$source $members
}
puts "scan: [llength $flops] scan flops on [dict size $groups] clocks"

# Mark the flops whose next state is known while the resets are held. The core reset is
# the output of its synchronizer and the fabric reset is the port itself. A chain must end
# on such a flop, so that its scan output is known in functional operation after reset.
set reset_flops {}
set reset_outputs {}
foreach pin [get_pins -hierarchical */QN] {
  if {[string match u_reset_sync.*sync_second* [[[sta::sta_to_db_pin $pin] getInst] getName]]} {
    lappend reset_outputs $pin
  }
}
set_case_analysis 1 $reset_outputs
set_case_analysis 0 [get_ports {rst_n hresetn scan_en}]
foreach pin [get_pins -hierarchical */D] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![string match SDFH* [[$inst getMaster] getName]] || [string match *sync_first* [$inst getName]]} {
    continue
  }
  if {[sta::pin_sim_logic_value $pin] ne "X"} {
    dict set reset_flops $inst 1
  }
}
unset_case_analysis [get_ports {rst_n hresetn scan_en}]
unset_case_analysis $reset_outputs
puts "scan: [dict size $reset_flops] flops are set by reset"

# Share the chains between the clocks by flop count. The clock with the most flops takes the
# first chains, and each other clock the last chains in turn.
set counted {}
dict for {port gates} $groups {
  lappend counted [list $port [llength [concat {*}[dict values $gates]]]]
}
set clock_ports [lmap entry [lsort -integer -decreasing -index 1 $counted] { lindex $entry 0 }]
set chain_share {}
set total [llength $flops]
set left $chain_count
foreach port [lrange $clock_ports 1 end] {
  set count [llength [concat {*}[dict values [dict get $groups $port]]]]
  set share [expr {max(1, int(ceil(double($count) / $flop_limit)), int(round(double($count) * $chain_count / $total)))}]
  dict set chain_share $port $share
  incr left -$share
}
dict set chain_share [lindex $clock_ports 0] $left

# Order each clock's flops by clock gate and then by place, and cut the order into chains
set chains {}
foreach port $clock_ports {
  set order {}
  set count 0
  set gates [dict get $groups $port]
  set share [dict get $chain_share $port]
  foreach gate [dict keys $gates] {
    incr count [llength [dict get $gates $gate]]
  }
  set length [expr {int(ceil(double($count) / $share))}]
  if {$length > $flop_limit} {
    error "scan: $count flops on $port need chains of $length flops, over the limit of $flop_limit"
  }

  # Take the gates from west to east
  set keyed {}
  foreach gate [dict keys $gates] {
    set members [dict get $gates $gate]
    set xs [lmap flop $members { lindex [scan_centre $flop] 0 }]
    set centre [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    lappend keyed [list $centre [scan_hilbert_order $members]]
  }
  foreach entry [lsort -integer -index 0 $keyed] {
    lappend order {*}[lindex $entry 1]
  }

  for {set first 0} {$first < $count} {incr first $length} {
    lappend chains [list $port [lrange $order $first [expr {$first + $length - 1}]]]
  }
  if {[llength [lsearch -all -index 0 $chains $port]] != $share} {
    error "scan: $count flops on $port do not fill $share chains"
  }
  puts "scan: $count flops on $port in $share chains of up to $length, [dict size $gates] clock gates"
}

# End each chain on a flop that reset sets, taking the nearest to its tail in its own chain,
# or else the nearest that no other chain ends on
set ends {}
foreach chain $chains {
  lassign $chain port members
  set last [lindex $members end]
  if {[dict exists $reset_flops $last]} {
    dict set ends $last 1
  }
}
set ended {}
foreach chain $chains {
  lassign $chain port members
  set last [lindex $members end]
  if {![dict exists $reset_flops $last]} {
    set position -1
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
      set flop [lindex $members $index]
      if {[dict exists $reset_flops $flop] && ![dict exists $ends $flop]} {
        set position $index
        break
      }
    }
    if {$position >= 0} {
      set flop [lindex $members $position]
      set members [lreplace $members $position $position]
      lappend members $flop
      dict set ends $flop 1
    }
  }
  lappend ended [list $port $members]
}
set chains {}
foreach chain $ended {
  lassign $chain port members
  set last [lindex $members end]
  if {![dict exists $reset_flops $last]} {
    lassign [scan_centre $last] x y
    set best ""
    set best_distance 0
    dict for {flop unused} $reset_flops {
      if {[dict exists $ends $flop]} {
        continue
      }
      if {[lindex [scan_clock_source [[$flop findITerm CLK] getNet]] 0] ne $port} {
        continue
      }
      lassign [scan_centre $flop] fx fy
      set distance [expr {abs($fx - $x) + abs($fy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "scan: no flop set by reset is left to end the chain at [$last getName]"
    }
    dict set ends $best 1
    lappend members $best
  }
  lappend chains [list $port $members]
}
# Take the moved flops out of the chains that they left
set final {}
foreach chain $chains {
  lassign $chain port members
  set kept {}
  set last [lindex $members end]
  foreach flop [lrange $members 0 end-1] {
    if {![dict exists $ends $flop] || $flop eq $last} {
      lappend kept $flop
    }
  }
  lappend kept $last
  lappend final [list $port $kept]
}
set chains $final

# Give each clock's chains its scan ports from west to east
set ports_by_x {}
dict for {index bterm} $scan_inputs {
  lappend ports_by_x [list $index [[$bterm getBBox] xMin]]
}
set port_order [lmap entry [lsort -integer -index 1 $ports_by_x] { lindex $entry 0 }]
set next_index 0
set assigned {}
foreach port $clock_ports {
  set share [dict get $chain_share $port]
  set indices [lrange [lsort -integer [dict keys $scan_inputs]] $next_index [expr {$next_index + $share - 1}]]
  incr next_index $share
  set placed_indices {}
  foreach index $port_order {
    if {[lsearch -exact $indices $index] >= 0} {
      lappend placed_indices $index
    }
  }
  set keyed {}
  foreach chain $chains {
    lassign $chain chain_port members
    if {$chain_port eq $port} {
      set xs [lmap flop $members { lindex [scan_centre $flop] 0 }]
      lappend keyed [list [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}] $members]
    }
  }
  foreach entry [lsort -integer -index 0 $keyed] index $placed_indices {
    dict set assigned $index [list $port [lindex $entry 1]]
  }
}

# Report the chains for the scan shift check
set report [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tfirst\tlast"

# Stitch each chain from its scan input through every flop's inverted output to its scan output
foreach index [lsort -integer [dict keys $assigned]] {
  lassign [dict get $assigned $index] port members
  if {[llength $members] > $flop_limit} {
    error "scan: chain $index holds [llength $members] flops, over the limit of $flop_limit"
  }
  if {[string match *sync_first* [[lindex $members end] getName]]} {
    error "scan: chain $index ends on the synchronizer stage [[lindex $members end] getName]"
  }

  # Buffer the scan input at its port
  set input_bterm [dict get $scan_inputs $index]
  set box [$input_bterm getBBox]
  set input_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  $input_buffer setLocation [$box xMin] [expr {[$box yMax] + 1000}]
  $input_buffer setPlacementStatus PLACED
  [$input_buffer findITerm A] connect [$input_bterm getNet]
  set net [odb::dbNet_create $block scan_in_chain_$index]
  [$input_buffer findITerm Y] connect $net

  # Chain the flops
  foreach flop $members {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_link_[$flop getId]]
      [$flop findITerm QN] connect $net
    }
  }

  # Drive the scan output by a buffer at its port, in place of the constant that synthesis left
  set output_bterm [dict get $scan_outputs $index]
  set output_net [$output_bterm getNet]
  foreach iterm [$output_net getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    } else {
      error "scan: scan_out\[$index\] is driven by [$driver getName]"
    }
  }
  set box [$output_bterm getBBox]
  set output_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  $output_buffer setLocation [$box xMin] [expr {[$box yMax] + 1000}]
  $output_buffer setPlacementStatus PLACED
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $output_net

  set first_name [[lindex $members 0] getName]
  set last_name [[lindex $members end] getName]
  puts $report "$index\t$port\t[llength $members]\t$first_name\t$last_name"
  puts "scan: chain $index on $port, [llength $members] flops, ends on $last_name"
}
close $report

# Join the new buffers to the supplies
global_connect
