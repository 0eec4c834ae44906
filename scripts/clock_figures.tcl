# Core clock insertion delay, skew and port register spread

set corners {SS TT FF}
set insertion_limit_ps 380.0
set skew_limit_ps 60.0
set spread_limit_ps 25.0
set figures {clock_insertion_ps clock_skew_ps port_register_spread_ps}

proc fail {message} {
  puts "clock_figures: $message"
  puts "FAIL clock_figures: no figure"
  exit 1
}

foreach name {CLOCK_DEF FLOW_HOME} {
  if {![info exists ::env($name)]} {
    fail "$name is not set"
  }
}
if {![file readable $::env(CLOCK_DEF)]} {
  fail "cannot read the layout $::env(CLOCK_DEF)"
}
set parasitics [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
if {$parasitics ne "placement" && ![file readable $parasitics]} {
  fail "cannot read the parasitics '$parasitics' (a SPEF file, or 'placement' for an estimate)"
}

# Run each corner in a session of its own and collect its figures
if {![info exists ::env(CLOCK_CORNER)]} {
  set worst {}
  set failed {}
  foreach corner $corners {
    puts "clock_figures: corner $corner"
    set ::env(CLOCK_CORNER) $corner
    set session [open "| [list [info nameofexecutable] -exit -no_init -threads 1 [info script]] 2>@1"]
    set seen {}
    while {[gets $session line] >= 0} {
      puts $line
      if {[regexp {^FIGURE (\S+) \S+ (\S+)$} $line -> figure value]} {
        dict set seen $figure $value
      }
    }
    if {[catch {close $session}]} {
      lappend failed $corner
    }
    foreach figure $figures {
      if {![dict exists $seen $figure]} {
        fail "corner $corner gave no $figure"
      }
      set value [dict get $seen $figure]
      if {![dict exists $worst $figure] || $value > [dict get $worst $figure]} {
        dict set worst $figure $value
      }
    }
  }
  unset ::env(CLOCK_CORNER)
  set summary [join [lmap figure $figures { format "%s %s" $figure [dict get $worst $figure] }] ", "]
  if {[llength $failed]} {
    puts "FAIL clock_figures: $summary (worst of $corners, failing at [join $failed {, }])"
    exit 1
  }
  puts "PASS clock_figures: $summary (worst of $corners)"
  exit 0
}

set corner $::env(CLOCK_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}

# Quiet the kit's repeated Liberty and LEF notes
suppress_message STA 1212
suppress_message ODB 227
suppress_message ODB 394

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL SRAM} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Read the corner's Liberty. The SRAM macros have a typical view only, which stands at every corner.
set libraries {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach flavor {RVT LVT SLVT} {
  foreach {group date} $libraries {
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

# Read the layout, its constraints and its parasitics
read_def $::env(CLOCK_DEF)
read_sdc [expr {[info exists ::env(CLOCK_SDC)] ? $::env(CLOCK_SDC) : "constraints/ciip_func.sdc"}]
set_propagated_clock [all_clocks]
if {$parasitics eq "placement"} {
  puts "clock_figures: wires estimated from placement, so the figures are estimates"
  source $platform/setRC.tcl
  estimate_parasitics -placement
} else {
  read_spef $parasitics
}

# Collect the core clock's sinks. Clock gates are part of the tree, not sinks of it.
set sinks {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
  set pin [get_pins -of_objects $cell -filter "direction == input && name == clk"]
  if {[llength $pin] != 1} {
    fail "macro [get_full_name $cell] has no clk pin"
  }
  dict set sinks [get_full_name $pin] $pin
  lappend macro_pins [get_full_name $pin]
}
if {![dict size $sinks]} {
  fail "no register is clocked by clk"
}

# Take each sink's latest rising arrival from the clk port
set arrival {}
dict for {name pin} $sinks {
  set time [get_property $pin arrival_max_rise]
  if {![string is double -strict $time] || $time > 1e9} {
    fail "$name has no clock arrival at $corner"
  }
  dict set arrival $name $time
}
set ordered [lsort -real -stride 2 -index 1 $arrival]
lassign [lrange $ordered 0 1] early_pin early
lassign [lrange $ordered end-1 end] late_pin late
puts "clock_figures: $corner: [dict size $sinks] sinks of clk, [llength $macro_pins] of them SRAM macros"
puts "clock_figures: $corner: earliest [format %.1f $early] ps at $early_pin, latest [format %.1f $late] ps at $late_pin"

# Average over the flops alone, as the port budgets do
set flop_times {}
dict for {name time} $arrival {
  if {$name ni $macro_pins} {
    lappend flop_times $time
  }
}
set mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
puts "clock_figures: $corner: mean arrival [format %.1f $mean] ps over [llength $flop_times] flops"

# Find the registers on port paths of the clk domain. Clocks, the asynchronous reset and the scan
# ports are left out, and registers of the fabric clock drop out at the arrival lookup.
set port_inputs [get_ports -filter "direction == input && name !~ scan_* && name != rst_n && name != clk && name != hclk"]
set port_outputs [get_ports -filter "direction == output && name !~ scan_*"]
set port_registers {}
set fanout [sta::get_fanout -from $port_inputs -endpoints_only -only_cells -flat]
set fanin [sta::get_fanin -to $port_outputs -startpoints_only -only_cells -flat]
foreach cell [concat $fanout $fanin] {
  foreach pin [get_pins -of_objects $cell] {
    set name [get_full_name $pin]
    if {[dict exists $arrival $name]} {
      dict set port_registers $name [dict get $arrival $name]
    }
  }
}
if {![dict size $port_registers]} {
  fail "no register on a port path of clk"
}
set spread 0.0
set spread_pin ""
dict for {name time} $port_registers {
  if {abs($time - $mean) >= $spread} {
    set spread [expr {abs($time - $mean)}]
    set spread_pin $name
  }
}
puts "clock_figures: $corner: [dict size $port_registers] port registers, farthest from the mean at $spread_pin"

# Report the figures against the limits
set results [list \
  clock_insertion_ps $late $insertion_limit_ps \
  clock_skew_ps [expr {$late - $early}] $skew_limit_ps \
  port_register_spread_ps $spread $spread_limit_ps]
set failed 0
foreach {figure value limit} $results {
  puts "FIGURE $figure $corner [format %.1f $value]"
  if {$value > $limit} {
    puts "clock_figures: $corner: $figure [format %.1f $value] is over its limit of $limit"
    incr failed
  }
}
if {$failed} {
  puts "FAIL clock_figures $corner"
  exit 1
}
puts "PASS clock_figures $corner"
exit 0
