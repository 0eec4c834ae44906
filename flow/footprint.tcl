# Process monitor keep-out

set block [ord::get_db_block]
set die [$block getDieArea]
set size [ord::microns_to_dbu $::env(CIIP_KEEPOUT)]
set x0 [expr {[$die xMax] - $size}]
set y0 [expr {[$die yMax] - $size}]

# Block placement in the northeast corner
set blockage [odb::dbBlockage_create $block $x0 $y0 [$die xMax] [$die yMax]]
puts "keep-out: placement blockage [$blockage getBBox]"

# Block routing there on every routing and cut layer
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer $x0 $y0 [$die xMax] [$die yMax]
    lappend layers [$layer getName]
  }
}
puts "keep-out: routing obstruction on [join $layers { }]"

# Cut the rows short of the keep-out
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $y0 || [$box xMax] <= $x0} continue
  set site [$row getSite]
  set origin [$row getOrigin]
  set sites [expr {($x0 - [lindex $origin 0]) / [$site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orientation HORIZONTAL $sites [$site getWidth]
  incr cut
}
puts "keep-out: $cut rows cut short of it"
