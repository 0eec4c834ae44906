# Port placement

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set keepout [ord::microns_to_dbu $::env(CIIP_KEEPOUT)]
set edge_clearance [ord::microns_to_dbu 2.0]

# Ports of a bus in bit order
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\[0-9\]+)\\\]$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }
}

# Bounding box of the macros of one master
proc macro_box {master} {
  set box {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set bbox [$inst getBBox]
    set here [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    if {$box eq {}} {
      set box $here
    } else {
      set box [list [expr {min([lindex $box 0], [lindex $here 0])}] [expr {min([lindex $box 1], [lindex $here 1])}] \
        [expr {max([lindex $box 2], [lindex $here 2])}] [expr {max([lindex $box 3], [lindex $here 3])}]]
    }
  }
  return $box
}

# Free tracks of a layer across the edge: off the supply straps by a pitch
proc free_tracks {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set pitch [$layer getPitch]
  set bands {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer} continue
        if {$horizontal} {
          lappend bands [list [expr {[$box yMin] - $pitch}] [expr {[$box yMax] + $pitch}]]
        } else {
          lappend bands [list [expr {[$box xMin] - $pitch}] [expr {[$box xMax] + $pitch}]]
        }
      }
    }
  }
  set free {}
  foreach track $tracks {
    set clear 1
    foreach band $bands {
      if {$track >= [lindex $band 0] && $track <= [lindex $band 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend free $track
    }
  }
  return $free
}
set ::free(M4) [free_tracks M4]
set ::free(M5) [free_tracks M5]
set ::free(M6) [free_tracks M6]

# Spread a group of ports over spans of an edge, given as {start end} pairs, cycling
# through the layers, each on the free track nearest its share and two tracks clear of
# the last port on it. The spans are filled as one length, in order.
array set ::last {M4 -1 M5 -1 M6 -1}
proc spread_over {names layers spans} {
  set total 0
  foreach span $spans {
    set total [expr {$total + [lindex $span 1] - [lindex $span 0]}]
  }
  set count [llength $names]
  set step [expr {double($total) / $count}]
  set placed {}
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set offset [expr {($index + 0.5) * $step}]
    incr index
    foreach span $spans {
      lassign $span start end
      if {$offset <= $end - $start} break
      set offset [expr {$offset - ($end - $start)}]
    }
    set target [expr {$start + $offset}]
    set pitch [[[ord::get_db_tech] findLayer $layer] getPitch]
    set chosen ""
    foreach track $::free($layer) {
      if {$track < $target || $track <= $::last($layer) + 2 * $pitch} continue
      set chosen $track
      break
    }
    if {$chosen eq "" || $chosen > $end} {
      error "pins: no free $layer track for $name between $start and $end"
    }
    set ::last($layer) $chosen
    lappend placed $name $layer $chosen
  }
  return $placed
}

# Spread a group of ports between two points of an edge
proc spread {names layers start end} {
  spread_over $names $layers [list [list $start $end]]
}

# Spans between two points of the south edge that no macro stands in front of, kept the
# given clearance away from the macros
proc south_free_spans {start end clearance} {
  set spans {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMin] > [[[ord::get_db_block] getCoreArea] yMin] + [ord::microns_to_dbu 5]} continue
    lappend spans [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
  }
  set free {}
  set x $start
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span low high
    if {$low > $x} {
      lappend free [list $x [expr {min($low, $end)}]]
    }
    set x [expr {max($x, $high)}]
    if {$x >= $end} break
  }
  if {$x < $end} {
    lappend free [list $x $end]
  }
  return [lmap span $free { if {[lindex $span 1] > [lindex $span 0]} { set span } else continue }]
}

# Place one port on an edge
proc place_on_edge {name layer edge position} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    west { set point [list 0 $position] }
    east { set point [list [$die xMax] $position] }
    south { set point [list $position 0] }
    north { set point [list $position [$die yMax]] }
  }
  set location [lmap value $point { ord::dbu_to_microns $value }]
  place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
}

# West: inter samples beside the inter window, commands above it
set window [macro_box fakeram_256x128]
set template [macro_box fakeram7_64x256]
set inter_ports [concat [bus inter_data] inter_valid inter_ready]
set inter [spread $inter_ports {M4 M6} [lindex $window 1] [lindex $window 3]]
set cmd_ports [concat cmd_valid cmd_ready [bus cmd_data]]
set cmd [spread $cmd_ports {M4 M6} [expr {[lindex $window 3] + $edge_clearance}] [expr {[lindex $window 3] + $edge_clearance + [llength $cmd_ports] * [ord::microns_to_dbu 0.5]}]]
foreach {name layer position} [concat $inter $cmd] {
  place_on_edge $name $layer west $position
}
puts "pins: west [expr {([llength $inter] + [llength $cmd]) / 3}] ports"

# East: prediction mirrors the inter samples bit for bit, same layer and height
set mirrored 0
foreach {name layer position} $inter {
  place_on_edge [string map {inter_ pred_} $name] $layer east $position
  incr mirrored
}
puts "pins: east $mirrored ports, mirrored on the inter ports"

# North: neighbors above the neighbor stores, AHB-Lite between them and the keep-out
set north_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getBBox] yMax] > [$core yMax] - [ord::microns_to_dbu 5]} {
    lappend north_macros [$inst getBBox]
  }
}
set north_west [tcl::mathfunc::min {*}[lmap box $north_macros { $box xMin }]]
set north_east [tcl::mathfunc::max {*}[lmap box $north_macros { $box xMax }]]
set nbr_ports [concat nbr_valid nbr_ready [bus nbr_data]]
set ahb_ports [concat hclk hresetn hsel [bus haddr] [bus htrans] hwrite [bus hsize] [bus hwdata] hready hreadyout hresp [bus hrdata]]
set north [concat \
  [spread $nbr_ports {M5} $north_west $north_east] \
  [spread $ahb_ports {M5} [expr {$north_east + $edge_clearance}] [expr {[$die xMax] - $keepout - $edge_clearance}]]]
foreach {name layer position} $north {
  place_on_edge $name $layer north $position
}
puts "pins: north [expr {[llength $north] / 3}] ports, west of the keep-out"

# South: clock and reset at the centre, the scan chains spread to either side, only where
# no macro stands at the edge, so that each scan output's buffer can sit at its pin
set centre [expr {[$die xMax] / 2}]
set clearance [ord::microns_to_dbu 8.0]
set chains {}
foreach scan_in [bus scan_in] scan_out [bus scan_out] {
  lappend chains $scan_in $scan_out
}
set half [expr {[llength $chains] / 2}]
array set ::last {M5 -1}
set south [concat \
  [spread_over [lrange $chains 0 [expr {$half - 1}]] {M5} \
    [south_free_spans [expr {[$core xMin] + $edge_clearance}] [expr {$centre - $clearance}] $edge_clearance]] \
  [spread {scan_en clk rst_n} {M5} [expr {$centre - $clearance / 2}] [expr {$centre + $clearance / 2}]] \
  [spread_over [lrange $chains $half end] {M5} \
    [south_free_spans [expr {$centre + $clearance}] [expr {[$core xMax] - $edge_clearance}] $edge_clearance]]]
foreach {name layer position} $south {
  place_on_edge $name $layer south $position
}
puts "pins: south [expr {[llength $south] / 3}] ports"

# Stop on any signal port left unplaced
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports not placed: [lrange $unplaced 0 9]"
}
