# Hand-off view check

set corners {SS TT FF}
set limit_ps 5.0
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

proc fail {message} {
  puts "check_views: $message"
  puts "FAIL check_views: $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

# Port declarations of the netlist's top module: {name direction msb lsb}
proc netlist_ports {netlist} {
  set channel [open $netlist]
  set ports {}
  set seen_module 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+ciip_top\y} $line]} {
      set seen_module 1
      continue
    }
    if {!$seen_module} continue
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $name $direction $msb $lsb]
    } elseif {[regexp {^\s*(wire|endmodule|[A-Za-z_]\w*\s+\S+\s*\()} $line] && [llength $ports]} {
      break
    }
  }
  close $channel
  return $ports
}

# Bit names of the ports
proc port_bits {ports} {
  set bits {}
  foreach port $ports {
    lassign $port name direction msb lsb
    if {$msb eq ""} {
      lappend bits $name $direction
    } else {
      for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} {
        lappend bits "$name\[$i\]" $direction
      }
    }
  }
  return $bits
}

# Timing sessions, one corner and one view each

# Measure every port arc of the loaded design and write one line per arc.
# Port delays are zero against each clock and uncertainty is off, so an input's setup value
# is its data delay less the capture clock's latency plus the check, and an output's value
# is its arrival from the clock edge at the clock port.
proc measure_arcs {file} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set inputs {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      lappend inputs $port
    }
  }
  set outputs [all_outputs]

  # Put every port on every clock at zero delay
  set_clock_uncertainty 0 [all_clocks]
  set add {}
  foreach clock [all_clocks] {
    set_input_delay 0 -clock $clock {*}$add $inputs
    set_output_delay 0 -clock $clock {*}$add $outputs
    set add -add_delay
  }

  # Time the reset's setup against the clock, as the model holds it, in place of its set_max_delay bound
  foreach port $inputs {
    unset_path_exceptions -setup -from $port
  }

  set channel [open $file w]
  set count 0
  set bounded 0
  set through 0

  # Setup and hold of each input, by the constrained pin's transition
  foreach port $inputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          incr bounded
          continue
        }
        if {![$end is_check]} continue
        set clock [get_name [$end target_clk]]
        set period [sta::time_sta_ui [[$end target_clk] period]]
        set arrival [sta::time_sta_ui [$end data_arrival_time]]
        set required [sta::time_sta_ui [$end data_required_time]]
        if {[$end min_max] eq "max"} {
          set kind setup
          set value [expr {$arrival - $required + $period}]
        } else {
          set kind hold
          set value [expr {$required - $arrival}]
        }
        puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%s" $name $clock $kind $rf $value [get_full_name [$end pin]]]
        incr count
      }
    }
  }

  # Latest and earliest arrival at each output, by the output's transition
  foreach port $outputs {
    set name [get_full_name $port]
    foreach rf {rise fall} {
      foreach end [find_timing_paths -${rf}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
        if {[$end is_path_delay]} {
          incr bounded
          continue
        }
        if {![$end is_output_delay]} continue
        set start [lindex [[$end path] pins] end]
        if {[$start is_top_level_port] && [get_full_name $start] ni $clock_ports} {
          incr through
          puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%s" $name [get_name [$end target_clk]] through $rf 0 [get_full_name $start]]
          continue
        }
        set kind [expr {[$end min_max] eq "max" ? "late" : "early"}]
        set value [sta::time_sta_ui [$end data_arrival_time]]
        puts $channel [format "%s\t%s\t%s\t%s\t%.3f\t%s" $name [get_name [$end target_clk]] $kind $rf $value [get_full_name $start]]
        incr count
      }
    }
  }
  close $channel
  puts "check_views: $count arcs measured, $bounded path ends under set_max_delay left out, $through ports joined by logic alone"
}

if {[info exists ::env(CHECK_SESSION)]} {
  require_env {CHECK_SESSION CHECK_CORNER CHECK_ARCS VIEWS_SDC VIEWS_NETLIST}
  set session $::env(CHECK_SESSION)
  set corner $::env(CHECK_CORNER)
  suppress_msg 1212

  if {$session eq "block"} {
    # Read the corner's cells and macros, the routed netlist and its parasitics
    require_env {FLOW_HOME VIEWS_SPEF}
    set platform $::env(FLOW_HOME)/platforms/asap7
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
    read_verilog $::env(VIEWS_NETLIST)
    link_design ciip_top
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(VIEWS_SPEF)
    report_parasitic_annotation
  } elseif {$session eq "model"} {
    # Instantiate the Liberty model alone in a top of the block's ports
    require_env {VIEWS_LIBERTY}
    read_liberty $::env(VIEWS_LIBERTY)
    set ports [netlist_ports $::env(VIEWS_NETLIST)]
    set wrapper [file rootname $::env(CHECK_ARCS)].v
    set channel [open $wrapper w]
    puts $channel "// Generated by scripts/check_views.tcl: the Liberty model as the only instance"
    puts $channel "module ciip_model ([join [lmap port $ports { lindex $port 0 }] {, }]);"
    foreach port $ports {
      lassign $port name direction msb lsb
      puts $channel [expr {$msb eq "" ? "  $direction $name;" : "  $direction \[$msb:$lsb\] $name;"}]
    }
    puts $channel "  ciip_top u_block ([join [lmap port $ports { format ".%s(%s)" [lindex $port 0] [lindex $port 0] }] {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ciip_model
    read_sdc $::env(VIEWS_SDC)
    set_propagated_clock [all_clocks]
  } else {
    fail "unknown session $session"
  }

  puts "check_views: $session $corner: measuring the port arcs"
  measure_arcs $::env(CHECK_ARCS)
  exit 0
}

# Whole check: views present, abstract rules, then each corner's arcs against the block

require_env {VIEWS_DIR FLOW_HOME}
set views $::env(VIEWS_DIR)
set work [expr {[info exists ::env(CHECK_DIR)] ? $::env(CHECK_DIR) : "$views/check"}]
set func_sdc [expr {[info exists ::env(VIEWS_FUNC_SDC)] ? $::env(VIEWS_FUNC_SDC) : "constraints/ciip_func.sdc"}]
file mkdir $work
set problems {}

proc problem {message} {
  puts "check_views: $message"
  lappend ::problems $message
}

# Find every view
set missing {}
set files {ciip_top.lef ciip_top.gds ciip_top.v ciip_top_func.sdc ciip_top_shift.sdc ciip_top_pins.txt}
foreach corner $corners {
  lappend files ciip_top_$corner.lib ciip_top_$corner.spef
}
foreach file $files {
  if {![file readable $views/$file] || [file size $views/$file] == 0} {
    lappend missing $file
  }
}
if {[llength $missing]} {
  problem "views missing from $views: [join $missing {, }]"
} else {
  puts "check_views: all [llength $files] views present in $views"
}
if {"ciip_top.v" in $missing} {
  fail "no netlist, so no port list to check against"
}
set ports [netlist_ports $views/ciip_top.v]
set bits [port_bits $ports]
puts "check_views: the netlist has [llength $ports] ports, [expr {[llength $bits] / 2}] bits"

# Constraints of the models: the functional ones without the driving cells
if {![file readable $func_sdc]} {
  fail "cannot read the functional constraints $func_sdc"
}
set channel [open $func_sdc]
set text [read $channel]
close $channel
set kept {}
set dropped 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*set_driving_cell\y} $line]} {
    incr dropped
  } else {
    lappend kept $line
  }
}
set model_sdc $work/ciip_func_no_driver.sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel
puts "check_views: $func_sdc read without its set_driving_cell lines ($dropped)"

# Read the abstract: its size, each pin's direction, use and shapes, and the obstructions
proc read_abstract {file} {
  set channel [open $file]
  set pin ""
  set in_obs 0
  set layer ""
  set size {}
  set pins {}
  set obstructions {}
  while {[gets $channel line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
      SIZE {
        set size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set pins $pin {direction "" use SIGNAL shapes {}}
      }
      DIRECTION {
        if {$pin ne ""} { dict set pins $pin direction [lindex $words 1] }
      }
      USE {
        if {$pin ne ""} { dict set pins $pin use [lindex $words 1] }
      }
      OBS {
        set in_obs 1
        set pin ""
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT {
        set box [list $layer {*}[lrange $words 1 4]]
        if {$in_obs} {
          lappend obstructions $box
        } elseif {$pin ne ""} {
          dict with pins $pin { lappend shapes $box }
        }
      }
      END {
        if {$pin ne "" && [lindex $words 1] eq $pin} { set pin "" }
        if {$in_obs && [llength $words] == 1} { set in_obs 0 }
      }
    }
  }
  close $channel
  return [list $size $pins $obstructions]
}

# Ports of a bus in bit order, or the scalar port itself
proc bus_bits {ports name} {
  foreach port $ports {
    lassign $port port_name direction msb lsb
    if {$port_name ne $name} continue
    if {$msb eq ""} {
      return [list $name]
    }
    set bits {}
    for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} {
      lappend bits "$name\[$i\]"
    }
    return $bits
  }
  return {}
}

proc overlaps {box x0 y0 x1 y1} {
  lassign $box layer bx0 by0 bx1 by1
  expr {$bx0 < $x1 && $bx1 > $x0 && $by0 < $y1 && $by1 > $y0}
}

if {"ciip_top.lef" ni $missing} {
  lassign [read_abstract $views/ciip_top.lef] size pins obstructions
  lassign $size width height
  puts "check_views: abstract of $width x $height um with [dict size $pins] pins and [llength $obstructions] obstructions"
  set before [llength $::problems]

  # Match the pins to the netlist's ports
  foreach {bit direction} $bits {
    if {![dict exists $pins $bit]} {
      problem "abstract: no pin for port $bit"
      continue
    }
    if {[string tolower [dict get $pins $bit direction]] ne $direction} {
      problem "abstract: $bit is [dict get $pins $bit direction], the netlist has $direction"
    }
  }
  set signal_pins {}
  dict for {name pin} $pins {
    if {[dict get $pin use] in {POWER GROUND}} continue
    lappend signal_pins $name
    if {$name ni $bits} {
      problem "abstract: pin $name is no port of the netlist"
    }
  }

  # Signals on M4 to M6, supplies on M8 and M9
  foreach name $signal_pins {
    set layers [lsort -unique [lmap box [dict get $pins $name shapes] { lindex $box 0 }]]
    if {[llength $layers] != 1 || [lindex $layers 0] ni {M4 M5 M6}} {
      problem "abstract: signal pin $name is on [join $layers {, }]"
    }
  }
  foreach {supply use} {VDD POWER VSS GROUND} {
    if {![dict exists $pins $supply] || [dict get $pins $supply use] ne $use} {
      problem "abstract: no $use pin $supply"
      continue
    }
    set layers [lsort -unique [lmap box [dict get $pins $supply shapes] { lindex $box 0 }]]
    if {$layers ne {M8 M9}} {
      problem "abstract: $supply is on [join $layers {, }], not on M8 and M9"
    }
  }

  # M7 holds only the landing pads of the supply vias, so the chip can route over the block
  set pads 0
  foreach box $obstructions {
    lassign $box layer x0 y0 x1 y1
    if {$layer ne "M7"} continue
    if {$x1 - $x0 > 1.0 || $y1 - $y0 > 1.0} {
      problem "abstract: an M7 obstruction of [format %.3f [expr {$x1 - $x0}]] x [format %.3f [expr {$y1 - $y0}]] um at ($x0, $y0) is more than a via pad"
    }
    incr pads
  }

  # Nothing of the block in the process monitor's keep-out
  set keepout 24.0
  set inside 0
  foreach box [concat $obstructions {*}[lmap {name pin} $pins { dict get $pin shapes }]] {
    if {[overlaps $box [expr {$width - $keepout}] [expr {$height - $keepout}] $width $height]} {
      incr inside
    }
  }
  if {$inside} {
    problem "abstract: shapes in the ${keepout} um keep-out at the northeast corner: $inside"
  }

  # Pin order along each edge, from the south or west end, as the floorplan gives it
  set chains {}
  foreach scan_in [bus_bits $ports scan_in] scan_out [bus_bits $ports scan_out] {
    lappend chains $scan_in $scan_out
  }
  set half [expr {[llength $chains] / 2}]
  set expected [dict create \
    west [concat [bus_bits $ports inter_data] inter_valid inter_ready cmd_valid cmd_ready [bus_bits $ports cmd_data]] \
    east [concat [bus_bits $ports pred_data] pred_valid pred_ready] \
    north [concat nbr_valid nbr_ready [bus_bits $ports nbr_data] hclk hresetn hsel [bus_bits $ports haddr] \
      [bus_bits $ports htrans] hwrite [bus_bits $ports hsize] [bus_bits $ports hwdata] hready hreadyout hresp \
      [bus_bits $ports hrdata]] \
    south [concat [lrange $chains 0 [expr {$half - 1}]] scan_en clk rst_n [lrange $chains $half end]]]
  set placed {west {} east {} north {} south {}}
  foreach name $signal_pins {
    lassign [lindex [dict get $pins $name shapes] 0] layer x0 y0 x1 y1
    if {$x0 <= 0} {
      dict lappend placed west [list [expr {($y0 + $y1) / 2}] $name $layer]
    } elseif {$x1 >= $width} {
      dict lappend placed east [list [expr {($y0 + $y1) / 2}] $name $layer]
    } elseif {$y0 <= 0} {
      dict lappend placed south [list [expr {($x0 + $x1) / 2}] $name $layer]
    } elseif {$y1 >= $height} {
      dict lappend placed north [list [expr {($x0 + $x1) / 2}] $name $layer]
    } else {
      problem "abstract: $name is not on an edge"
    }
  }
  foreach edge {west north east south} {
    set order [lmap entry [lsort -real -index 0 [dict get $placed $edge]] { lindex $entry 1 }]
    if {$order ne [dict get $expected $edge]} {
      set at 0
      while {[lindex $order $at] eq [lindex [dict get $expected $edge] $at]} { incr at }
      problem "abstract: the $edge edge has [lindex $order $at] where the floorplan puts [lindex [dict get $expected $edge] $at] (pin [expr {$at + 1}])"
    }
  }

  # Prediction pins mirror the inter pins, same height and layer
  set mirrored 0
  foreach inter [concat [bus_bits $ports inter_data] inter_valid inter_ready] {
    set pred [string map {inter_ pred_} $inter]
    if {![dict exists $pins $inter] || ![dict exists $pins $pred]} continue
    lassign [lindex [dict get $pins $inter shapes] 0] inter_layer - inter_y0 - inter_y1
    lassign [lindex [dict get $pins $pred shapes] 0] pred_layer - pred_y0 - pred_y1
    if {$inter_layer ne $pred_layer || abs($inter_y0 - $pred_y0) > 0.001 || abs($inter_y1 - $pred_y1) > 0.001} {
      problem "abstract: $pred ($pred_layer at $pred_y0) does not mirror $inter ($inter_layer at $inter_y0)"
    } else {
      incr mirrored
    }
  }
  if {[llength $::problems] == $before} {
    puts "check_views: abstract: pins match the netlist, signals on M4 to M6, supplies on M8 and M9, $pads via pads alone on M7, keep-out empty, pin order as the floorplan gives, $mirrored prediction pins mirrored"
  }
}

# Start a timing session of this script and pass on its progress lines
proc run_session {session corner arcs log settings} {
  set saved {}
  foreach {name value} [concat $settings [list CHECK_SESSION $session CHECK_CORNER $corner CHECK_ARCS $arcs]] {
    if {[info exists ::env($name)]} {
      lappend saved $name $::env($name)
    }
    set ::env($name) $value
  }
  file delete $arcs
  set command [list [info nameofexecutable] -exit -no_init -threads 4 [info script]]
  set status [catch {exec {*}$command > $log 2>@1} result]
  foreach {name value} $settings {
    unset ::env($name)
  }
  foreach name {CHECK_SESSION CHECK_CORNER CHECK_ARCS} {
    unset ::env($name)
  }
  foreach {name value} $saved {
    set ::env($name) $value
  }
  set channel [open $log]
  foreach line [split [read $channel] "\n"] {
    if {[string match "check_views:*" $line]} { puts $line }
  }
  close $channel
  if {$status || ![file readable $arcs]} {
    return 0
  }
  return 1
}

# Arcs of a session's file: {port clock kind transition} -> {value endpoint}
proc read_arcs {file} {
  set arcs {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] port clock kind rf value endpoint
    dict set arcs [list $port $clock $kind $rf] [list $value $endpoint]
  }
  close $channel
  return $arcs
}

# Time the block and the model at each corner and compare every arc
set figures {}
foreach corner $corners {
  if {"ciip_top_$corner.lib" in $missing || "ciip_top_$corner.spef" in $missing} {
    problem "$corner: not checked, its Liberty model or parasitics are missing"
    continue
  }
  set block_arcs $work/arcs_block_$corner.tsv
  set model_arcs $work/arcs_model_$corner.tsv

  # Measure the routed block, unless its inputs are unchanged since the last measurement
  set inputs [list $views/ciip_top.v $views/ciip_top_$corner.spef $model_sdc [info script]]
  set key [lmap file $inputs { list [file tail $file] [file size $file] [file mtime $file] }]
  # The constraints copy is written anew on every run, so it counts by its text
  set key [lreplace $key 2 2 [list [file tail $model_sdc] [string length $text] [zlib crc32 $text]]]
  set key_file $work/arcs_block_$corner.key
  set reuse 0
  if {[file readable $block_arcs] && [file size $block_arcs] > 0 && [file readable $key_file]} {
    set channel [open $key_file]
    set reuse [expr {[read -nonewline $channel] eq $key}]
    close $channel
  }
  if {$reuse} {
    puts "check_views: $corner: the block's netlist, parasitics and constraints are unchanged, its arcs are reused"
  } else {
    puts "check_views: $corner: timing the routed block flat"
    file delete $key_file
    set settings [list VIEWS_NETLIST $views/ciip_top.v VIEWS_SPEF $views/ciip_top_$corner.spef VIEWS_SDC $model_sdc]
    if {![run_session block $corner $block_arcs $work/block_$corner.log $settings]} {
      problem "$corner: the block's timing session failed, see $work/block_$corner.log"
      continue
    }
    set channel [open $key_file w]
    puts $channel $key
    close $channel
  }

  # Measure the Liberty model in a top of its own
  puts "check_views: $corner: timing the Liberty model"
  set settings [list VIEWS_NETLIST $views/ciip_top.v VIEWS_LIBERTY $views/ciip_top_$corner.lib VIEWS_SDC $model_sdc]
  if {![run_session model $corner $model_arcs $work/model_$corner.log $settings]} {
    problem "$corner: the model's timing session failed, see $work/model_$corner.log"
    continue
  }

  # Compare arc by arc
  set block [read_arcs $block_arcs]
  set model [read_arcs $model_arcs]
  if {![dict size $block]} {
    problem "$corner: the block shows no port arc"
    continue
  }
  set absent {}
  foreach arc [dict keys $block] {
    if {![dict exists $model $arc]} {
      lappend absent $arc
    }
  }
  set extra {}
  foreach arc [dict keys $model] {
    if {![dict exists $block $arc]} {
      lappend extra $arc
    }
  }
  foreach arc [lrange $absent 0 4] {
    puts "check_views: $corner: the model lacks [join $arc { }] (block [lindex [dict get $block $arc] 0] ps)"
  }
  foreach arc [lrange $extra 0 4] {
    puts "check_views: $corner: the model has [join $arc { }] ([lindex [dict get $model $arc] 0] ps), which the block does not"
  }
  if {[llength $absent]} {
    problem "$corner: arcs of the block missing from the model: [llength $absent]"
  }
  if {[llength $extra]} {
    problem "$corner: arcs of the model that the block does not have: [llength $extra]"
  }
  set worst -1.0
  set worst_arc {}
  set over 0
  set compared 0
  dict for {arc entry} $block {
    if {![dict exists $model $arc] || [lindex $arc 2] eq "through"} continue
    set difference [expr {abs([lindex [dict get $model $arc] 0] - [lindex $entry 0])}]
    incr compared
    if {$difference > $limit_ps} {
      incr over
    }
    if {$difference > $worst} {
      set worst $difference
      set worst_arc $arc
    }
  }
  if {!$compared} {
    problem "$corner: no arc to compare"
    continue
  }
  lassign $worst_arc port clock kind rf
  puts [format "check_views: %s: %d arcs compared, worst %s %s %s %s: model %.2f ps, block %.2f ps at %s" $corner $compared \
    $port $clock $kind $rf [lindex [dict get $model $worst_arc] 0] [lindex [dict get $block $worst_arc] 0] \
    [lindex [dict get $block $worst_arc] 1]]
  puts [format "FIGURE liberty_arc_error_ps_%s %.2f" $corner $worst]
  dict set figures $corner $worst
  if {$over} {
    problem "$corner: arcs over the limit of $limit_ps ps: $over, the worst [format %.2f $worst] ps"
  }
}

# Verdict
set summary [join [lmap {corner value} $figures { format "%s %.2f" $corner $value }] ", "]
if {[llength $problems]} {
  puts "FAIL check_views: liberty_arc_error_ps $summary (limit $limit_ps ps), problems found: [llength $problems]"
  exit 1
}
puts "PASS check_views: liberty_arc_error_ps $summary (limit $limit_ps ps)"
exit 0
