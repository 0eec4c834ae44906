# Floorplan and scan check

set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

# Read the flow's settings
set settings {}
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*(?:override\s+)?export\s+(\w+)\s*=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set utilization_target [dict get $settings CIIP_UTILIZATION]
set aspect_target [dict get $settings CIIP_ASPECT]
set keepout_size [dict get $settings CIIP_KEEPOUT]

# Read the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "check: [file tail $::env(CHECK_DEF)], die [ord::dbu_to_microns [$die dx]] x [ord::dbu_to_microns [$die dy]] um"

# Count failures as they are found
set failures 0
proc verdict {name ok text} {
  puts [format "%-4s %-14s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
  if {!$ok} {
    incr ::failures
  }
}
proc um {value} {
  format %.3f [ord::dbu_to_microns $value]
}
proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# Outline: 1.25:1
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($aspect - $aspect_target) < 0.005}] [format "width to height %.4f (%.2f)" $aspect $aspect_target]

# Keep-out: no cell, row, pin or wire in the northeast corner
set size [ord::microns_to_dbu $keepout_size]
set kx0 [expr {[$die xMax] - $size}]
set ky0 [expr {[$die yMax] - $size}]
set kx1 [$die xMax]
set ky1 [$die yMax]
# Whether a routed wire touches a box: each segment between two points of a path, and
# each via, is tested; the decoder's operation codes are those of OpenDB's dbWireDecoder
# (0 to 3 start a path, 4 and 5 are points, 6 and 7 vias, 12 ends the wire)
proc wire_in_box {wire x0 y0 x1 y1} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set previous {}
  while {[set op [$decoder next]] != 12} {
    if {$op <= 3} {
      set previous {}
      if {$op == 3 || $op == 1 || $op == 2} {
        set previous [$decoder getPoint]
      }
    } elseif {$op == 4 || $op == 5} {
      lassign [$decoder getPoint] x y
      if {$previous eq ""} {
        set previous [list $x $y]
      }
      lassign $previous px py
      if {min($x, $px) < $x1 && max($x, $px) > $x0 && min($y, $py) < $y1 && max($y, $py) > $y0} {
        return 1
      }
      set previous [list $x $y]
    } elseif {($op == 6 || $op == 7) && $previous ne ""} {
      lassign $previous px py
      if {$px < $x1 && $px > $x0 && $py < $y1 && $py > $y0} {
        return 1
      }
    }
  }
  return 0
}

# Layers of a routed wire's segments, vias left out
proc wire_layers {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layers {}
  while {[set op [$decoder next]] != 12} {
    if {$op <= 5} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getName] ni $layers} {
        lappend layers [$layer getName]
      }
    }
  }
  return $layers
}

set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend inside "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $kx0 $ky0 $kx1 $ky1]} {
    lappend inside "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box $kx0 $ky0 $kx1 $ky1]} {
        lappend inside "supply wire of [$net getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_in_box $wire $kx0 $ky0 $kx1 $ky1]} {
    lappend inside "wire of [$net getName]"
  }
}
set inside [lsort -unique $inside]
verdict keep-out [expr {[llength $inside] == 0}] "${keepout_size} um square at ([um $kx0], [um $ky0]): [expr {[llength $inside] ? [lrange $inside 0 4] : {empty}}]"

# Utilization: the synthesized cells, each flop as its scan flop, and the macros over the
# core less the keep-out, as the outline was sized; then the placed cells and taps
set core_area [expr {double([$core dx]) * [$core dy]}]
set overlap_x [expr {max(0, min([$core xMax], $kx1) - max([$core xMin], $kx0))}]
set overlap_y [expr {max(0, min([$core yMax], $ky1) - max([$core yMin], $ky0))}]
set usable [expr {($core_area - double($overlap_x) * $overlap_y) / ($dbu * $dbu)}]
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} continue
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set placed_area [expr {$placed_area + $area}]
  }
}
if {[info exists ::env(CHECK_NETLIST)]} {
  set netlist [open $::env(CHECK_NETLIST)]
  set start_area 0.0
  foreach {match master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_[A-Z]+|fakeram\w+)\s+\S+\s*\(} [read $netlist]] {
    regsub {^DFFHQNx([0-9])_} $master {SDFHx\1_} master
    set lef [$db findMaster $master]
    set start_area [expr {$start_area + double([$lef getWidth]) * [$lef getHeight] / ($dbu * $dbu)}]
  }
  close $netlist
  set start [expr {$start_area / $usable}]
  verdict utilization [expr {$start <= $utilization_target + 0.001 && $start >= $utilization_target - 0.02}] \
    [format "starting %.1f%% (%.0f%%, at most 2 points under), over %.0f um2 of core less keep-out" \
    [expr {100 * $start}] [expr {100 * $utilization_target}] $usable]
} else {
  verdict utilization 0 "no synthesized netlist given (CHECK_NETLIST)"
}
puts [format "     %-14s placed %.1f%% (cells and taps %.0f um2, macros %.0f um2)" "" \
  [expr {100 * ($placed_area + $macro_area) / $usable}] $placed_area $macro_area]

# Macros: R0 or MY only, each pin on an M4 track
set wrong {}
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr count
  set y [lindex [$inst getLocation] 1]
  if {[$inst getOrient] ni {R0 MY} || $y % [ord::microns_to_dbu 0.048] != 0 || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend wrong "[$inst getName] [$inst getOrient] at [um $y]"
  }
}
verdict macros [expr {$count == 10 && [llength $wrong] == 0}] "$count fixed, R0 or MY, on M4 tracks: [expr {[llength $wrong] ? $wrong : {all}}]"

# Pins: sides and layers
proc side {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] <= [$die xMin]} { return [list west [$box yMin] [[$box getTechLayer] getName]] }
  if {[$box xMax] >= [$die xMax]} { return [list east [$box yMin] [[$box getTechLayer] getName]] }
  if {[$box yMin] <= [$die yMin]} { return [list south [$box xMin] [[$box getTechLayer] getName]] }
  if {[$box yMax] >= [$die yMax]} { return [list north [$box xMin] [[$box getTechLayer] getName]] }
  return [list none 0 none]
}
set sides {
  {^(inter|cmd)_} west {M4 M6}
  {^pred_} east {M4 M6}
  {^(nbr_|h)} north {M5}
  {^(clk|rst_n|scan_)} south {M5}
}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr pins
  lassign [side $bterm] edge position layer
  foreach {pattern want layers} $sides {
    if {[regexp $pattern [$bterm getName]]} {
      if {$edge ne $want || $layer ni $layers} {
        lappend wrong "[$bterm getName] $edge $layer"
      }
      break
    }
  }
  if {[string match h* [$bterm getName]] && $edge eq "north" && $position >= $kx0} {
    lappend wrong "[$bterm getName] not west of the keep-out"
  }
  if {[$bterm getName] in {clk rst_n} && abs($position - [$die xMax] / 2) > [ord::microns_to_dbu 10]} {
    lappend wrong "[$bterm getName] [um $position] um from the west, not at the centre"
  }
}
verdict pins [expr {[llength $wrong] == 0}] "$pins ports on their edges and layers: [expr {[llength $wrong] ? [lrange $wrong 0 4] : {all}}]"

# Mirroring: each pred pin at the height and on the layer of its inter pin
set wrong {}
set pairs 0
foreach bterm [$block getBTerms] {
  if {![regsub {^pred_} [$bterm getName] inter_ partner]} continue
  incr pairs
  lassign [side $bterm] edge position layer
  set other [$block findBTerm $partner]
  if {$other eq "NULL"} {
    lappend wrong "[$bterm getName] has no $partner"
    continue
  }
  lassign [side $other] other_edge other_position other_layer
  if {$position != $other_position || $layer ne $other_layer} {
    lappend wrong "[$bterm getName] at [um $position] on $layer, $partner at [um $other_position] on $other_layer"
  }
}
verdict mirroring [expr {$pairs == 162 && [llength $wrong] == 0}] "$pairs pred pins against the inter pins: [expr {[llength $wrong] ? [lrange $wrong 0 2] : {all equal}}]"

# Routing layers: signals up to M6 in the settings and the wiring, nothing on M7 but via pads
set top [dict get $settings MAX_ROUTING_LAYER]
set high {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach layer [wire_layers $wire] {
      if {$layer in {M7 M8 M9 Pad}} {
        lappend high "[$net getName] on $layer"
        break
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      # Take the grid's fill patches on its via pads as pads, not straps
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7" && [$box getWireShapeType] ne "DRCFILL"} {
        lappend high "[$net getName] strap on M7"
      }
    }
  }
}
set high [lsort -unique $high]
verdict layers [expr {$top eq "M6" && [llength $high] == 0}] "signals up to $top, M7 free of wires: [expr {[llength $high] ? [lrange $high 0 4] : {yes}}]"

# Scan: every register a scan flop with its enable joined, chains of at most 450 once stitched
set plain {}
set flops {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $name]} {
    lappend flops $inst
  }
}
set open_enable 0
set stitched 0
foreach flop $flops {
  if {[[$flop findITerm SE] getNet] eq "NULL"} {
    incr open_enable
  }
  if {[[$flop findITerm SI] getNet] ne "NULL"} {
    incr stitched
  }
}
verdict scan-flops [expr {[llength $plain] == 0 && $open_enable == 0 && [llength $flops] > 0}] \
  "[llength $flops] scan flops, [llength $plain] plain registers, $open_enable with the enable open"

# Follow each chain from its scan input to the next scan input or to its scan output,
# through any buffers and inverters that repair put on the way
proc next_in_chain {net end_port} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $end_port} {
        return end
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return ""
}
if {$stitched == 0} {
  puts [format "%-4s %-14s %s" NOTE chains "not judged: the chains are not stitched yet (no scan input is joined)"]
} else {
  set lengths {}
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> chain]} continue
    set net [$bterm getNet]
    set length 0
    set step ""
    while {$net ne "NULL" && $length <= [llength $flops]} {
      set step [next_in_chain $net "scan_out\[$chain\]"]
      if {$step eq "" || $step eq "end"} break
      incr length
      set net [[$step findITerm QN] getNet]
    }
    if {$step ne "end"} {
      lappend broken "chain $chain after $length flops"
    }
    lappend lengths $length
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set covered [tcl::mathop::+ {*}$lengths]
  verdict chains [expr {[llength $broken] == 0 && $longest <= 450 && $covered == [llength $flops]}] \
    "[llength $lengths] chains, longest $longest flops (at most 450), $covered of [llength $flops] flops on them: [expr {[llength $broken] ? [lrange $broken 0 4] : {all reach their scan output}}]"
}

# Report the verdict
if {$failures} {
  puts "check: FAIL, $failures checks failed"
  exit 1
}
puts "check: PASS"
