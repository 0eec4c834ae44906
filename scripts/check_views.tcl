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

# Setup and hold of inputs, and early and late arrivals at outputs, by their worst paths.
# Port delays are zero against each clock and uncertainty is off, so an input's setup value
# is its data delay less the capture clock's latency plus the check, and an output's value
# is its arrival from the clock edge at the clock port. Each record is
# {port clock kind transition value endpoint}.
proc path_arcs {inputs outputs clock_ports} {
  set records {}
  set bounded 0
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
        lappend records [list $name $clock $kind $rf $value [get_full_name [$end pin]]]
      }
    }
  }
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
          lappend records [list $name [get_name [$end target_clk]] through $rf 0 [get_full_name $start]]
          continue
        }
        set kind [expr {[$end min_max] eq "max" ? "late" : "early"}]
        set value [sta::time_sta_ui [$end data_arrival_time]]
        lappend records [list $name [get_name [$end target_clk]] $kind $rf $value [get_full_name $start]]
      }
    }
  }
  if {$bounded} {
    puts "check_views: $bounded path ends under set_max_delay left out"
  }
  return $records
}

# Setup or hold of an input from the slack at its port, which is far faster than a path search
# per port. It is the worst path's value only while all the port's paths end at checks of one
# clock, so the first grid point holds it to the path search.
proc slack_arc {port clock kind rf} {
  if {$kind eq "setup"} {
    set slack [get_property $port slack_max_$rf]
  } else {
    set slack [get_property $port slack_min_$rf]
  }
  if {![string is double -strict $slack]} {
    return ""
  }
  if {$kind eq "setup"} {
    return [expr {[get_property [get_clocks $clock] period] - $slack}]
  }
  return [expr {-$slack}]
}

if {[info exists ::env(CHECK_SESSION)]} {
  require_env {CHECK_SESSION CHECK_CORNER CHECK_ARCS CHECK_GRID VIEWS_SDC VIEWS_NETLIST}
  set session $::env(CHECK_SESSION)
  set corner $::env(CHECK_CORNER)
  set started [clock seconds]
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
  puts "check_views: $session $corner: read in [expr {[clock seconds] - $started}] s"

  # Sort the ports
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [$clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set inputs {}
  set input_ports {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
      lappend inputs $port
      dict set input_ports $name $port
    }
  }
  set outputs [all_outputs]
  set output_ports {}
  foreach port $outputs {
    dict set output_ports [get_full_name $port] $port
  }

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

  # Cut the paths between the clocks. Their set_max_delay bounds have no arc in the model, and
  # they would otherwise set the slack at the ports that the later grid points read.
  foreach launch [all_clocks] {
    foreach capture [all_clocks] {
      if {[get_name $launch] ne [get_name $capture]} {
        set_false_path -from $launch -to $capture
      }
    }
  }

  # Read the grid: three slews of each clock port and input, three loads of each output
  set clock_slews {}
  set input_slews {}
  set output_loads {}
  set channel [open $::env(CHECK_GRID)]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] role name low middle high
    switch $role {
      clock { set target clock_slews }
      input { set target input_slews }
      output { set target output_loads }
      default { fail "cannot read the grid line: $line" }
    }
    lappend $target $name [list $low $middle $high]
  }
  close $channel

  # Measure at each point of the grid. The clock slew is the outer loop because it retimes the
  # whole clock tree, where a data slew or load only retimes its own port's cone.
  set channel [open $::env(CHECK_ARCS) w]
  set point 0
  foreach clock_point {0 1 2} {
    foreach {name slews} $clock_slews {
      if {$name in $clock_ports} {
        set_input_transition [lindex $slews $clock_point] [get_ports $name]
      }
    }
    foreach data_point {0 1 2} {
      set start [clock milliseconds]
      foreach {name slews} $input_slews {
        if {[dict exists $input_ports $name]} {
          set_input_transition [lindex $slews $data_point] [dict get $input_ports $name]
        }
      }
      foreach {name loads} $output_loads {
        if {[dict exists $output_ports $name]} {
          set_load [lindex $loads $data_point] [dict get $output_ports $name]
        }
      }

      # Search every port's paths at the first point, and check the port slacks against them
      if {$point == 0} {
        set records [path_arcs $inputs $outputs $clock_ports]
        set input_arcs {}
        set by_path {}
        foreach record $records {
          lassign $record name clock kind rf value
          if {[dict exists $input_ports $name]} {
            dict lappend input_arcs $name [list $clock $kind $rf $value]
          } elseif {$kind eq "through"} {
            puts "check_views: $session $corner: $name is driven from the input [lindex $record 5] by logic alone"
          }
        }
        dict for {name arcs} $input_arcs {
          set clocks [lsort -unique [lmap arc $arcs { lindex $arc 0 }]]
          foreach arc $arcs {
            lassign $arc clock kind rf value
            set slack_value [slack_arc [dict get $input_ports $name] $clock $kind $rf]
            if {[llength $clocks] > 1 || $slack_value eq "" || abs($slack_value - $value) > 0.01} {
              lappend by_path [dict get $input_ports $name]
              break
            }
          }
        }
        puts "check_views: $session $corner: [llength $records] arcs found, [expr {[dict size $input_arcs] - [llength $by_path]}] inputs read from their port slack, [llength $by_path] by path search"
      } else {
        set records [path_arcs $by_path $outputs $clock_ports]
        dict for {name arcs} $input_arcs {
          set port [dict get $input_ports $name]
          if {$port in $by_path} continue
          foreach arc $arcs {
            lassign $arc clock kind rf
            set value [slack_arc $port $clock $kind $rf]
            if {$value ne ""} {
              lappend records [list $name $clock $kind $rf $value -]
            }
          }
        }
      }
      foreach record $records {
        lassign $record name clock kind rf value endpoint
        puts $channel [format "%s\t%s\t%s\t%s\t%d\t%d\t%.3f\t%s" $name $clock $kind $rf $clock_point $data_point $value $endpoint]
      }
      incr point
      puts [format "check_views: %s %s: grid point %d of 9, %s clock slew, %s data slew and load: %d arcs in %.0f s" \
        $session $corner $point [lindex {low middle high} $clock_point] [lindex {low middle high} $data_point] \
        [llength $records] [expr {([clock milliseconds] - $start) / 1000.0}]]
    }
  }
  close $channel
  puts "check_views: $session $corner: done in [expr {[clock seconds] - $started}] s"
  exit 0
}

# Whole check: views present, abstract rules, then each corner's arcs against the block

require_env {VIEWS_DIR FLOW_HOME}
set check_started [clock seconds]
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
set files {ciip_top.lef ciip_top.gds ciip_top.v ciip_top_pins.txt}
foreach corner $corners {
  lappend files ciip_top_$corner.lib ciip_top_$corner.spef ciip_top_func_$corner.sdc ciip_top_shift_$corner.sdc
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

# Start a timing session of this script in the background, its output going to its log, and
# return what finish_session needs. The corners' sessions run side by side.
proc start_session {session corner arcs log settings} {
  set saved {}
  foreach {name value} [concat $settings [list CHECK_SESSION $session CHECK_CORNER $corner CHECK_ARCS $arcs]] {
    if {[info exists ::env($name)]} {
      lappend saved $name $::env($name)
    }
    set ::env($name) $value
  }
  file delete $arcs
  set command [list [info nameofexecutable] -exit -no_init -threads 4 [info script]]
  # Opened for writing, since its output goes to the log; the session reads nothing from it
  set pipe [open |[concat $command [list >& $log]] w]
  foreach {name value} $settings {
    unset ::env($name)
  }
  foreach name {CHECK_SESSION CHECK_CORNER CHECK_ARCS} {
    unset ::env($name)
  }
  foreach {name value} $saved {
    set ::env($name) $value
  }
  return [list $pipe $arcs $log]
}

# Wait for a session, pass on its progress lines, and tell whether it wrote its arcs
proc finish_session {handle} {
  lassign $handle pipe arcs log
  set status [catch {close $pipe}]
  if {[file readable $log]} {
    set channel [open $log]
    while {[gets $channel line] >= 0} {
      if {[string match "check_views:*" $line]} {
        puts $line
      }
    }
    close $channel
  }
  flush stdout
  if {$status || ![file readable $arcs]} {
    return 0
  }
  return 1
}

# Arcs of a session's file: {port clock kind transition clock_point data_point} -> {value endpoint}
proc read_arcs {file} {
  set arcs {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] port clock kind rf clock_point data_point value endpoint
    dict set arcs [list $port $clock $kind $rf $clock_point $data_point] [list $value $endpoint]
  }
  close $channel
  return $arcs
}

# Index ranges of the model's arc tables: the slew of each clock, the slew of each input and
# the load of each output. A range is kept inside every table of its pin, so that no point of
# the grid lies outside a table.
proc model_ranges {file} {
  set channel [open $file]
  set templates {}
  set ranges {clock {} input {} output {}}
  set capacitances {}
  set stack {}
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set line [string trim $line]
    if {$line eq "" || [regexp {^/\*.*\*/$} $line] || [string index $line 0] eq "\""} continue

    # Open a group
    if {[regexp {^(\w+)\s*\(([^)]*)\)\s*\{$} $line -> kind argument]} {
      set argument [string trim $argument " \""]
      lappend stack $kind
      switch -- $kind {
        lu_table_template {
          set template $argument
          dict set templates $template {}
        }
        pin {
          set pin $argument
        }
        timing {
          set related ""
          set type ""
        }
        rise_constraint - fall_constraint - cell_rise - cell_fall {
          set table [expr {[dict exists $templates $argument] ? [dict get $templates $argument] : "none"}]
        }
      }
      continue
    }

    # Close a group, and take a delay or check table's axes into the ranges
    if {$line eq "\}"} {
      set kind [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$kind ni {rise_constraint fall_constraint cell_rise cell_fall}} continue
      if {[regexp {^(setup|hold|recovery|removal)_} $type]} {
        set roles {related_pin_transition clock constrained_pin_transition input}
      } elseif {$type in {rising_edge falling_edge}} {
        set roles {input_net_transition clock total_output_net_capacitance output}
      } else {
        continue
      }
      if {$table eq "none"} {
        fail "$file line $number: a $kind table of $pin has no template"
      }
      foreach axis {1 2} {
        if {![dict exists $table variable_$axis] || ![dict exists $table index_$axis]} continue
        set variable [dict get $table variable_$axis]
        if {![dict exists $roles $variable]} continue
        set role [dict get $roles $variable]
        set name [expr {$role eq "clock" ? $related : $pin}]
        set index [dict get $table index_$axis]
        set low [tcl::mathfunc::min {*}$index]
        set high [tcl::mathfunc::max {*}$index]
        if {[dict exists $ranges $role $name]} {
          lassign [dict get $ranges $role $name] known_low known_high
          set low [expr {max($low, $known_low)}]
          set high [expr {min($high, $known_high)}]
        }
        dict set ranges $role $name [list $low $high]
      }
      continue
    }
    if {[string first "\{" $line] >= 0 || [string first "\}" $line] >= 0} {
      fail "$file line $number: cannot read \"$line\""
    }

    # Attributes that set the ranges
    set kind [lindex $stack end]
    if {[regexp {^(variable_[12])\s*:\s*(\w+)\s*;$} $line -> name value] && $kind eq "lu_table_template"} {
      dict set templates $template $name $value
    } elseif {[regexp {^(index_[12])\s*\(\s*"([^"]*)"\s*\)\s*;$} $line -> name values]} {
      set values [split [string map {" " ""} $values] ,]
      if {$kind eq "lu_table_template"} {
        dict set templates $template $name $values
      } elseif {$kind in {rise_constraint fall_constraint cell_rise cell_fall} && $table ne "none"} {
        dict set table $name $values
      }
    } elseif {[regexp {^related_pin\s*:\s*"([^"]+)"\s*;$} $line -> value] && $kind eq "timing"} {
      set related $value
    } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> value] && $kind eq "timing"} {
      set type $value
    } elseif {[regexp {^capacitance\s*:\s*(\S+)\s*;$} $line -> value] && $kind eq "pin"} {
      dict set capacitances $pin $value
    }
  }
  close $channel
  if {[llength $stack]} {
    fail "$file ends inside a [lindex $stack end] group"
  }
  dict for {role entries} $ranges {
    if {![dict size $entries]} {
      fail "$file has no table over the slew or load of any $role"
    }
    dict for {name range} $entries {
      if {[lindex $range 0] > [lindex $range 1]} {
        fail "$file: the tables of $name share no range of the $role's index"
      }
    }
  }
  return [list $ranges $capacitances]
}

# An arc at its grid point, with the model's and the block's values
proc describe {arc grid model block} {
  lassign $arc port clock kind rf clock_point data_point
  set clock_slew [expr {[dict exists $grid clock $clock] ? [lindex [dict get $grid clock $clock] $clock_point] : "?"}]
  if {$kind in {setup hold}} {
    set data "slew [expr {[dict exists $grid input $port] ? [lindex [dict get $grid input $port] $data_point] : "?"}] ps"
  } else {
    set data "load [expr {[dict exists $grid output $port] ? [lindex [dict get $grid output $port] $data_point] : "?"}] fF"
  }
  format "%s %s %s %s, clock slew %s ps, %s: model %.2f ps, block %.2f ps" $port $kind $rf $clock $clock_slew $data \
    [lindex [dict get $model $arc] 0] [lindex [dict get $block $arc] 0]
}

# Time the block and the model at each corner, at every point of the model's grid, and compare every
# arc. The sessions of all corners start first and run side by side; each runs one corner alone.
set figures {}
set point_names {low middle high}
set sessions {}
foreach corner $corners {
  if {"ciip_top_$corner.lib" in $missing || "ciip_top_$corner.spef" in $missing} {
    problem "$corner: not checked, its Liberty model or parasitics are missing"
    continue
  }
  set block_arcs $work/arcs_block_$corner.tsv
  set model_arcs $work/arcs_model_$corner.tsv

  # Take three slews of each clock and input and three loads of each output from the model's
  # tables: the ends of the index and its middle. The model's load index includes the pin's own
  # capacitance, which the timer adds to a port's set_load, so the loads are set without it.
  lassign [model_ranges $views/ciip_top_$corner.lib] ranges capacitances
  set grid {}
  set grid_lines {}
  foreach role {clock input output} {
    dict for {name range} [dict get $ranges $role] {
      lassign $range low high
      set points [list $low [expr {($low + $high) / 2.0}] $high]
      if {$role eq "output"} {
        set own [expr {[dict exists $capacitances $name] ? [dict get $capacitances $name] : 0.0}]
        set points [lmap value $points { expr {max(0.0, $value - $own)} }]
      }
      set points [lmap value $points { format %.3f $value }]
      dict set grid $role $name $points
      lappend grid_lines [join [concat $role $name $points] "\t"]
    }
  }
  set grid_text [join $grid_lines "\n"]
  set grid_file $work/grid_$corner.tsv
  set channel [open $grid_file w]
  puts $channel $grid_text
  close $channel
  set clock_text [join [dict values [dict map {name points} [dict get $grid clock] { format "%s %s ps" $name [join $points ", "] }]] "; "]
  set input_high [tcl::mathfunc::max {*}[lmap points [dict values [dict get $grid input]] { lindex $points 2 }]]
  set output_high [tcl::mathfunc::max {*}[lmap points [dict values [dict get $grid output]] { lindex $points 2 }]]
  puts "check_views: $corner: clock slews $clock_text"
  puts "check_views: $corner: [dict size [dict get $grid input]] inputs from 0 to at most $input_high ps and [dict size [dict get $grid output]] outputs from 0 to at most $output_high fF, at both ends and the middle"

  # Measure the routed block, unless its inputs and the grid are unchanged since the last measurement
  set inputs [list $views/ciip_top.v $views/ciip_top_$corner.spef $model_sdc [info script]]
  set key [lmap file $inputs { list [file tail $file] [file size $file] [file mtime $file] }]
  # The constraints copy is written anew on every run, so it counts by its text
  set key [lreplace $key 2 2 [list [file tail $model_sdc] [string length $text] [zlib crc32 $text]]]
  lappend key [list grid [string length $grid_text] [zlib crc32 $grid_text]]
  set key_file $work/arcs_block_$corner.key
  set reuse 0
  if {[file readable $block_arcs] && [file size $block_arcs] > 0 && [file readable $key_file]} {
    set channel [open $key_file]
    set reuse [expr {[read -nonewline $channel] eq $key}]
    close $channel
  }
  set block_session {}
  if {$reuse} {
    puts "check_views: $corner: the block's netlist, parasitics, constraints and grid are unchanged, its arcs are reused"
  } else {
    puts "check_views: $corner: timing the routed block flat"
    file delete $key_file
    set settings [list VIEWS_NETLIST $views/ciip_top.v VIEWS_SPEF $views/ciip_top_$corner.spef VIEWS_SDC $model_sdc CHECK_GRID $grid_file]
    set block_session [start_session block $corner $block_arcs $work/block_$corner.log $settings]
  }

  # Measure the Liberty model in a top of its own
  puts "check_views: $corner: timing the Liberty model"
  set settings [list VIEWS_NETLIST $views/ciip_top.v VIEWS_LIBERTY $views/ciip_top_$corner.lib VIEWS_SDC $model_sdc CHECK_GRID $grid_file]
  set model_session [start_session model $corner $model_arcs $work/model_$corner.log $settings]
  dict set sessions $corner [dict create block_arcs $block_arcs model_arcs $model_arcs grid $grid \
    key $key key_file $key_file block_session $block_session model_session $model_session]
}
flush stdout

# Wait for each corner's sessions and compare its arcs
foreach corner [dict keys $sessions] {
  dict with sessions $corner {}
  if {[llength $block_session]} {
    if {![finish_session $block_session]} {
      problem "$corner: the block's timing session failed, see $work/block_$corner.log"
      finish_session $model_session
      continue
    }
    set channel [open $key_file w]
    puts $channel $key
    close $channel
  }
  if {![finish_session $model_session]} {
    problem "$corner: the model's timing session failed, see $work/model_$corner.log"
    continue
  }

  # Find the arcs that only one side has
  set block [read_arcs $block_arcs]
  set model [read_arcs $model_arcs]
  if {![dict size $block]} {
    problem "$corner: the block shows no port arc"
    continue
  }
  set absent {}
  foreach arc [dict keys $block] {
    if {![dict exists $model $arc]} {
      lappend absent [lrange $arc 0 3]
    }
  }
  set extra {}
  foreach arc [dict keys $model] {
    if {![dict exists $block $arc]} {
      lappend extra [lrange $arc 0 3]
    }
  }
  set absent [lsort -unique $absent]
  set extra [lsort -unique $extra]
  foreach arc [lrange $absent 0 4] {
    puts "check_views: $corner: the model lacks [join $arc { }]"
  }
  foreach arc [lrange $extra 0 4] {
    puts "check_views: $corner: the model has [join $arc { }], which the block does not"
  }
  if {[llength $absent]} {
    problem "$corner: arcs of the block missing from the model: [llength $absent]"
  }
  if {[llength $extra]} {
    problem "$corner: arcs of the model that the block does not have: [llength $extra]"
  }

  # Compare arc by arc at each grid point
  set misses {}
  set worst -1.0
  set worst_arc {}
  set point_worst {}
  set compared 0
  dict for {arc entry} $block {
    if {![dict exists $model $arc] || [lindex $arc 2] eq "through"} continue
    set difference [expr {abs([lindex [dict get $model $arc] 0] - [lindex $entry 0])}]
    incr compared
    set point [lrange $arc 4 5]
    if {![dict exists $point_worst $point] || $difference > [dict get $point_worst $point]} {
      dict set point_worst $point $difference
    }
    if {$difference > $limit_ps} {
      lappend misses [list $difference $arc]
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

  # Report the worst arc, the worst error at each grid point and every arc over the limit
  puts "check_views: $corner: $compared arcs compared at 9 grid points, worst [describe $worst_arc $grid $model $block]"
  foreach clock_point {0 1 2} {
    set row {}
    foreach data_point {0 1 2} {
      set point [list $clock_point $data_point]
      lappend row "[lindex $point_names $data_point] [expr {[dict exists $point_worst $point] ? [format %.2f [dict get $point_worst $point]] : {none}}]"
    }
    puts "check_views: $corner: worst error at the [lindex $point_names $clock_point] clock slew, by data slew and load: [join $row {, }] ps"
  }
  puts [format "FIGURE liberty_arc_error_ps_%s %.2f" $corner $worst]
  dict set figures $corner $worst
  if {[llength $misses]} {
    set misses [lsort -real -decreasing -index 0 $misses]
    set channel [open $work/misses_$corner.txt w]
    foreach miss $misses {
      puts $channel "$corner: [describe [lindex $miss 1] $grid $model $block]"
    }
    close $channel
    foreach miss [lrange $misses 0 39] {
      puts "check_views: $corner: over $limit_ps ps: [describe [lindex $miss 1] $grid $model $block]"
    }
    if {[llength $misses] > 40} {
      puts "check_views: $corner: [expr {[llength $misses] - 40}] more in $work/misses_$corner.txt"
    }
    problem "$corner: arcs over the limit of $limit_ps ps: [llength $misses], the worst [format %.2f $worst] ps"
  }
}

# Verdict
puts "check_views: finished in [expr {([clock seconds] - $check_started + 30) / 60}] min"
set summary [join [lmap {corner value} $figures { format "%s %.2f" $corner $value }] ", "]
if {[llength $problems]} {
  puts "FAIL check_views: liberty_arc_error_ps $summary (limit $limit_ps ps), problems found: [llength $problems]"
  exit 1
}
puts "PASS check_views: liberty_arc_error_ps $summary (limit $limit_ps ps)"
exit 0
