# Picture of the functional ECO

set platform $::env(FLOW_HOME)/platforms/asap7

# Read the technology, the cells and the macros, then the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Find the box around the new cells, with a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match $::env(LAYOUT_CELLS) [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $boxes]} {
  error "eco_image: no cell matches $::env(LAYOUT_CELLS)"
}
puts "eco_image: [llength $boxes] cells match $::env(LAYOUT_CELLS)"
set margin [expr {$::env(LAYOUT_MARGIN_UM)}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / double($dbu) - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / double($dbu) - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / double($dbu) + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / double($dbu) + $margin}]

# Draw the cell outlines of the box, with the new cells and their nets highlighted, since
# the wires of every other net hide them
proc draw_change {} {
  global x0 y0 x1 y1
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  select -type Inst -name $::env(LAYOUT_CELLS) -highlight 0
  select -type Net -name $::env(LAYOUT_NETS) -highlight 1
  save_image -area [list $x0 $y0 $x1 $y1] -width 1200 $::env(LAYOUT_IMAGE)
  puts "eco_image: wrote $::env(LAYOUT_IMAGE), [format {%.1f %.1f %.1f %.1f} $x0 $y0 $x1 $y1] um"
}
gui::show draw_change false
