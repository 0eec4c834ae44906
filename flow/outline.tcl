# Block outline

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Sum cell and macro area, each plain flop at the area of the scan flop that replaces it
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} [$master getName] -> drive flavor]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Grow the die in steps of 2.7 x 2.16 um until the core, less the keep-out, is filled
# to the starting utilization. The steps keep 1.25:1 exactly and put the core on whole
# rows, sites and macro pin tracks.
set margin 1.08
set keepout $::env(CIIP_KEEPOUT)
set target $::env(CIIP_UTILIZATION)
set step 1
while 1 {
  set width [expr {2.7 * $step}]
  set height [expr {2.16 * $step}]
  set core [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($keepout - $margin) ** 2}]
  if {$core > 0 && ($cell_area + $macro_area) / $core <= $target} break
  incr step
}
set utilization [expr {($cell_area + $macro_area) / $core}]

# Hand the outline to the floorplan step
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
puts [format "outline: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]
puts [format "outline: die %.3f x %.3f um, core less keep-out %.1f um2, utilization %.1f%%" \
  $width $height $core [expr {100 * $utilization}]]
