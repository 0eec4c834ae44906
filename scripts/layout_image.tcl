# Layout picture
#
# LAYOUT_DEF=... LAYOUT_IMAGE=... QT_QPA_PLATFORM=offscreen openroad -exit scripts/layout_image.tcl
# LAYOUT_ROUTED=1 draws a routed layout, LAYOUT_CONGESTION=1 the estimated congestion, and
# LAYOUT_SLVT=1 highlights the SLVT cells.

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

# Draw the picture in the viewer, which sets its display only while it is open
proc draw_layout {} {
  # Show cells, macros, pins and blockages over the power grid
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Misc/Instances/Pins" visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  # Hide the supply nets unless asked for
  if {![info exists ::env(LAYOUT_SUPPLY)]} {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
  }

  # Keep a routed picture to the cells, the macros and the M9 straps, since the signal
  # wires on M2 to M6 and the M8 straps cover the macros at a small size
  if {[info exists ::env(LAYOUT_ROUTED)]} {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Layers/M9" visible true
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/Names" visible true
    gui::set_display_controls "Misc/Instances/Pins" visible false
  }

  # Overlay the estimated routing congestion when asked for
  if {[info exists ::env(LAYOUT_CONGESTION)]} {
    gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
    gui::set_heatmap RUDY ShowLegend 1
  }
  # Highlight the SLVT cells when asked for
  if {[info exists ::env(LAYOUT_SLVT)]} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]] && ![string match FILLER* [[$inst getMaster] getName]]} {
        gui::highlight_inst [$inst getName] 3
        incr count
      }
    }
    puts "image: $count SLVT cells highlighted"
  }
  gui::fit
  save_image -width 1600 $::env(LAYOUT_IMAGE)
  puts "image: wrote $::env(LAYOUT_IMAGE)"
}
gui::show draw_layout false
