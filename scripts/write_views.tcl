# Hand-off views of the routed block

set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set keepout_um 24.0

proc fail {message} {
  puts "write_views: $message"
  exit 1
}

foreach name {VIEWS_STEP VIEWS_DB VIEWS_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set step $::env(VIEWS_STEP)
set platform $::env(FLOW_HOME)/platforms/asap7
set output $::env(VIEWS_DIR)

# Abstract with the keep-out left open and the pin order along each edge
if {$step eq "abstract"} {
  puts "write_views: reading $::env(VIEWS_DB)"
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # Drop the keep-out's routing obstructions from this session, which writes no database.
  # They keep the block's own router out, but in the abstract they would also shut out the
  # process monitor that the chip places there and the chip's wires to it.
  set size [ord::microns_to_dbu $keepout_um]
  set removed 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] >= [$die xMax] - $size && [$box yMin] >= [$die yMax] - $size} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
  puts "write_views: $removed keep-out obstructions left out of the abstract"

  # Collect the M7 landing pads of the supply vias, one box for each via stack
  set tech [ord::get_db_tech]
  set pads {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set shapes [$sbox getViaBoxes]
        } else {
          set shapes [list $sbox]
        }
        foreach shape $shapes {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne "M7"} continue
          lappend pads [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
  }
  set stacks [dict create]
  foreach pad $pads {
    lassign $pad x0 y0 x1 y1
    set key "[expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"
    if {[dict exists $stacks $key]} {
      lassign [dict get $stacks $key] a0 b0 a1 b1
      set pad [list [expr {min($a0, $x0)}] [expr {min($b0, $y0)}] [expr {max($a1, $x1)}] [expr {max($b1, $y1)}]]
    }
    dict set stacks $key $pad
  }
  if {![dict size $stacks]} {
    fail "no M7 via pads on the supply nets"
  }
  puts "write_views: [llength $pads] M7 via shapes in [dict size $stacks] via stacks"

  # Write the abstract, then give its obstructions only on routing and cut layers and its M7
  # as the pads themselves. The writer bloats and merges shapes, which joins pads 1.08 um apart
  # into bars across the block that would shut the chip's M7 routes out; implant and well
  # shapes mean nothing to a router and were most of the file.
  write_abstract_lef $output/ciip_top_merged.lef
  set keep {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getName] ne "M7"} {
      lappend keep [$layer getName]
    }
  }
  set units [$tech getDbUnitsPerMicron]
  set source [open $output/ciip_top_merged.lef]
  set target [open $output/ciip_top.lef w]
  set in_obstructions 0
  set keep_layer 1
  set dropped 0
  while {[gets $source line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obstructions 1
      puts $target $line
      continue
    }
    if {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
      puts $target "    LAYER M7 ;"
      foreach pad [lsort -dictionary [dict values $stacks]] {
        puts $target [format "     RECT  %s %s %s %s ;" {*}[lmap value $pad {expr {double($value) / $units}}]]
      }
      set in_obstructions 0
      puts $target $line
      continue
    }
    if {$in_obstructions && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> name]} {
      set keep_layer [expr {$name in $keep}]
    }
    if {$in_obstructions && !$keep_layer} {
      incr dropped
      continue
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $output/ciip_top_merged.lef
  puts "write_views: $dropped obstruction lines on implant, well and merged M7 layers left out"
  puts "write_views: wrote $output/ciip_top.lef"

  # Write the signal pins by edge, in order from the south or west end
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
      fail "[$bterm getName] has [llength $pins] pin shapes"
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[$box xMin] <= [$die xMin]} {
      set edge west
      set along $y
    } elseif {[$box xMax] >= [$die xMax]} {
      set edge east
      set along $y
    } elseif {[$box yMin] <= [$die yMin]} {
      set edge south
      set along $x
    } elseif {[$box yMax] >= [$die yMax]} {
      set edge north
      set along $x
    } else {
      fail "[$bterm getName] is not on the die's edge"
    }
    lappend rows [list $edge [ord::dbu_to_microns $along] [[$box getTechLayer] getName] [$bterm getName] [$bterm getIoType]]
  }
  set channel [open $output/ciip_top_pins.txt w]
  puts $channel "# Generated by scripts/write_views.tcl from the routed layout: edge, offset from the south or west end (um), layer, port, direction"
  foreach edge {west north east south} {
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      puts $channel [format "%-5s %9.3f %-3s %-16s %s" {*}$row]
    }
  }
  close $channel
  puts "write_views: wrote the order of [llength $rows] signal pins to $output/ciip_top_pins.txt"
  exit 0
}

# Parasitics of the routed layout, extracted as sign-off extracts them
if {$step eq "parasitics"} {
  foreach name {VIEWS_DEF VIEWS_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
  puts "write_views: reading $::env(VIEWS_DEF)"
  read_def $::env(VIEWS_DEF)

  # Give each cut layer the resistance of the kit's setRC.tcl, which its technology LEF lacks
  set channel [open $platform/setRC.tcl]
  set cuts 0
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohm]} {
      [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kohm * 1000.0}]
      incr cuts
    }
  }
  close $channel
  if {!$cuts} {
    fail "no via resistance in $platform/setRC.tcl"
  }
  puts "write_views: resistance set on $cuts cut layers"

  # Extract with the kit's one set of rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(VIEWS_SPEF)
  puts "write_views: wrote $::env(VIEWS_SPEF)"
  exit 0
}

# Timing model of one corner, in a session with that corner's libraries alone
if {$step ni {SS TT FF}} {
  fail "unknown step $step, give abstract, parasitics, SS, TT or FF"
}
foreach name {VIEWS_SDC VIEWS_SPEF} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "$name is not set or cannot be read"
  }
}
set corner $step

# Read the corner's Liberty. The SRAM macros have a typical view only, which stands at every corner.
set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {RVT LVT SLVT} {
  foreach {group date} $groups {
    set library [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib*]
    if {[llength $library] != 1} {
      fail "no $group $flavor Liberty at $corner"
    }
    read_liberty [lindex $library 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the routed block, its constraints and its extracted parasitics
puts "write_views: $corner: reading $::env(VIEWS_DB)"
read_db $::env(VIEWS_DB)
if {[info exists ::env(VIEWS_TIMING_TCL)]} {
  source $::env(VIEWS_TIMING_TCL)
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# Write the model of the block at this corner
set model $output/ciip_top_$corner.lib
write_timing_model -library_name ciip_top_$corner -cell_name ciip_top $model
puts "write_views: $corner: wrote $model"
