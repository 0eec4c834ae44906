# Output port buffers at their pins
#
# Each output port is driven by a buffer of its own. Global placement pulls that buffer
# toward the register that feeds it, up to 48 um from the pin in layout r12, and the
# wire from the buffer to the pin is then part of the port's net. A timing model written
# from the routed block gives each output a table over its load that the buffer's own
# lumped-load table makes, without that wire's resistance, and on r12 the models read up
# to 16 ps later than the routed block at 4 fF at SS, in proportion to the buffer's
# distance from its pin. With the buffer next to its pin the long wire lies inside the
# block, ahead of the buffer, where every timing view sees it in full.
#
# This runs after global placement and the scan stitch. Each buffer goes to the free row
# site nearest its pin, clear of macros, taps, the keep-out and the other port buffers, and
# is marked firm and do-not-touch. Left to detailed placement, buffers at the south edge
# were moved up to 25 um away, and a rebuffering step after the clock tree took others
# up to 29 um back from their pins.

# The flow sources this file inside a procedure, so the state that the procedures share
# lives in a namespace of its own
namespace eval ::port_buffers {
  variable rows {}
  variable occupied {}
  variable row_height 0
  variable first_row 0
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Row segments by height, each as {x_start x_end site_width orientation}
foreach row [$block getRows] {
  set site [$row getSite]
  lassign [$row getOrigin] row_x row_y
  set site_width [$site getWidth]
  dict lappend ::port_buffers::rows $row_y \
    [list $row_x [expr {$row_x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient]]
}
if {![dict size $::port_buffers::rows]} {
  error "port_buffers: the core has no rows"
}
set ::port_buffers::row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set ::port_buffers::first_row [tcl::mathfunc::min {*}[dict keys $::port_buffers::rows]]

# Occupied spans of each row: macros, taps and other cells that do not move, the
# placement blockages, and the port buffers already placed
proc ::port_buffers::occupy {y0 y1 x0 x1} {
  variable rows
  variable occupied
  variable row_height
  variable first_row
  set row_y [expr {$first_row + max(0, ($y0 - $first_row) / $row_height - 1) * $row_height}]
  for {} {$row_y < $y1} {incr row_y $row_height} {
    if {$row_y + $row_height > $y0 && [dict exists $rows $row_y]} {
      dict lappend occupied $row_y [list $x0 $x1]
    }
  }
}

proc ::port_buffers::is_free {row_y x0 x1} {
  variable occupied
  if {![dict exists $occupied $row_y]} {
    return 1
  }
  foreach span [dict get $occupied $row_y] {
    if {[lindex $span 0] < $x1 && [lindex $span 1] > $x0} {
      return 0
    }
  }
  return 1
}

# The free site nearest a point for a cell of the given width: {distance x y orientation}
proc ::port_buffers::nearest_site {pin_x pin_y width} {
  variable rows
  variable row_height
  set best {}
  foreach row_y [lsort -integer [dict keys $rows]] {
    set dy [expr {abs($row_y + $row_height / 2 - $pin_y)}]
    if {[llength $best] && $dy >= [lindex $best 0]} continue
    foreach segment [dict get $rows $row_y] {
      lassign $segment x_start x_end site_width orient
      set sites [expr {($x_end - $x_start - $width) / $site_width}]
      if {$sites < 0} continue
      set wanted [expr {($pin_x - $width / 2 - $x_start) / $site_width}]
      set wanted [expr {max(0, min($sites, $wanted))}]
      for {set step 0} {$step <= 400} {incr step} {
        foreach index [list [expr {$wanted + $step}] [expr {$wanted - $step}]] {
          if {$index < 0 || $index > $sites} continue
          set x [expr {$x_start + $index * $site_width}]
          set distance [expr {$dy + abs($x + $width / 2 - $pin_x)}]
          if {[llength $best] && $distance >= [lindex $best 0]} continue
          if {[is_free $row_y $x [expr {$x + $width}]]} {
            set best [list $distance $x $row_y $orient]
          }
        }
        if {[llength $best] && $dy + $step * $site_width >= [lindex $best 0]} break
      }
    }
  }
  return $best
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER} && ![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  ::port_buffers::occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  ::port_buffers::occupy [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

set moved 0
set skipped {}
set before_worst 0.0
set after_worst 0.0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    lappend skipped "[$bterm getName] (no net)"
    continue
  }

  # The port's net must join one buffer's output to the pin and nothing else
  set drivers {}
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr others
    }
  }
  if {[llength $drivers] != 1 || $others || [llength [$net getBTerms]] != 1} {
    lappend skipped "[$bterm getName] (net [$net getName] is not one driver to the pin)"
    continue
  }
  set buffer [lindex $drivers 0]
  set master [$buffer getMaster]
  if {![string match BUF* [$master getName]]} {
    lappend skipped "[$bterm getName] (driven by [$master getName])"
    continue
  }

  # The free site nearest the pin's centre
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [$master getWidth]
  set site [::port_buffers::nearest_site $pin_x $pin_y $width]
  if {![llength $site]} {
    error "port_buffers: no free site for the buffer of [$bterm getName]"
  }
  lassign $site distance x y orient

  lassign [$buffer getLocation] old_x old_y
  set before [expr {(abs($old_x - $pin_x) + abs($old_y - $pin_y)) / double($units)}]
  set before_worst [expr {max($before_worst, $before)}]
  set after_worst [expr {max($after_worst, $distance / double($units))}]
  $buffer setOrient $orient
  $buffer setLocation $x $y
  $buffer setPlacementStatus FIRM
  $buffer setDoNotTouch 1
  ::port_buffers::occupy $y [expr {$y + $::port_buffers::row_height}] $x [expr {$x + $width}]
  incr moved
}

puts [format "port_buffers: %d output buffers put next to their pins, the farthest %.1f um away, before %.1f um" \
  $moved $after_worst $before_worst]
foreach item $skipped {
  puts "port_buffers: left in place: $item"
}
if {!$moved} {
  error "port_buffers: no output port buffer found"
}
