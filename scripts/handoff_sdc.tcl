# Stand-alone hand-off constraints

set modes {func shift}
set corners {SS TT FF}
set macros {fakeram_256x128 fakeram7_64x256 fakeram_256x64}
set tolerance_ps 1.0

proc fail {message} {
  puts "handoff_sdc: $message"
  puts "FAIL handoff_sdc: $message"
  exit 1
}

proc require_env {names} {
  foreach name $names {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }
}

# Clock variables that the constraints set from at_mean_arrival: {variable clock ...}
proc arrival_variables {text} {
  set found {}
  foreach {line variable clock} [regexp -all -inline -line {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $text] {
    lappend found $variable $clock
  }
  return $found
}

# OpenROAD sessions, one mode and corner each

if {[info exists ::env(HANDOFF_SESSION)]} {
  require_env {HANDOFF_SESSION HANDOFF_CORNER HANDOFF_SDC HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_LIBERTY HANDOFF_RESULT FLOW_HOME}
  set session $::env(HANDOFF_SESSION)
  set corner $::env(HANDOFF_CORNER)
  set label [file rootname [file tail $::env(HANDOFF_RESULT)]]
  set platform $::env(FLOW_HOME)/platforms/asap7
  set started [clock seconds]
  if {$session ni {clocks resolve slacks}} {
    fail "unknown session $session"
  }
  suppress_message STA 1212
  suppress_message ODB 227

  # Read the technology, cells and macros
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL SRAM} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }

  # Read the corner's Liberty, the flops and clock gates from the run-time copy
  set groups {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach flavor {RVT LVT SLVT} {
    foreach {group date} $groups {
      set name asap7sc7p5t_${group}_${flavor}_${corner}_nldm_${date}.lib
      if {$group eq "SEQ"} {
        set library [glob -nocomplain $::env(HANDOFF_LIBERTY)/$name]
      } else {
        set library [glob -nocomplain $platform/lib/NLDM/$name*]
      }
      if {[llength $library] != 1} {
        fail "no $group $flavor Liberty at $corner"
      }
      read_liberty [lindex $library 0]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }

  # Read the routed block
  read_verilog $::env(HANDOFF_NETLIST)
  link_design ciip_top
  set result [open $::env(HANDOFF_RESULT).part w]
  puts "handoff_sdc: $label: block read in [expr {[clock seconds] - $started}] s"

  # Find the clock nets and copy their parasitics into a SPEF of their own
  if {$session eq "clocks"} {
    require_env HANDOFF_CLOCK_SPEF

    # Read the constraints before the tree is built, where at_mean_arrival names no pin
    set ::clock_tree_built 0
    read_sdc $::env(HANDOFF_SDC)

    # Follow each clock from its port through every cell output that carries it
    set waiting {}
    foreach clock [all_clocks] {
      foreach pin [$clock sources] {
        lappend waiting [[$pin term] net]
      }
    }
    set nets {}
    set passed {}
    for {set at 0} {$at < [llength $waiting]} {incr at} {
      set net [lindex $waiting $at]
      set name [get_full_name $net]
      if {[dict exists $nets $name]} continue
      dict set nets $name 1
      foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set instance [$pin instance]
        if {[dict exists $passed $instance]} continue
        dict set passed $instance 1
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            lappend waiting [$output net]
          }
        }
      }
    }
    puts "handoff_sdc: $label: [dict size $nets] clock nets"

    # Keep the whole name map and the clock nets' sections
    set source [open $::env(HANDOFF_SPEF)]
    set target [open $::env(HANDOFF_CLOCK_SPEF).part w]
    fconfigure $source -buffersize 1000000
    fconfigure $target -buffersize 1000000
    set kept_indices {}
    set in_map 0
    set writing 1
    set kept 0
    while {[gets $source line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set in_map 0
        set writing [dict exists $kept_indices [lindex $line 1]]
        incr kept $writing
      } elseif {[string match {\*[A-Z]*} $line]} {
        set in_map [expr {[string trim $line] eq "*NAME_MAP"}]
      } elseif {$in_map && [regexp {^\*(\d+) (\S+)$} $line -> index name]
                && [dict exists $nets [string map {\\ {}} $name]]} {
        dict set kept_indices *$index 1
      }
      if {$writing} {
        puts $target $line
      }
    }
    close $source
    close $target
    if {$kept != [dict size $nets]} {
      fail "$label: [dict size $nets] clock nets, $kept of them in $::env(HANDOFF_SPEF)"
    }
    file rename -force $::env(HANDOFF_CLOCK_SPEF).part $::env(HANDOFF_CLOCK_SPEF)
    foreach name [dict keys $nets] {
      puts $result [join [list net $name] "\t"]
    }
    puts "handoff_sdc: $label: wrote $::env(HANDOFF_CLOCK_SPEF)"
  }

  # Read the clock nets' parasitics and then the constraints with the tree built, as
  # sign-off does. The pin that at_mean_arrival picks depends on the clock arrivals
  # alone, so the data nets are left without parasitics, which cuts the session to a third.
  if {$session eq "resolve"} {
    read_spef $::env(HANDOFF_SPEF)
    set ::clock_tree_built 1
    read_sdc $::env(HANDOFF_SDC)
    set channel [open $::env(HANDOFF_SDC)]
    set variables [arrival_variables [read $channel]]
    close $channel
    foreach {variable clock} $variables {
      set words [set ::$variable]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        fail "at_mean_arrival $clock gave '$words', without a reference pin"
      }
      set chosen [get_full_name [lindex $words $at+1]]
      puts $result [join [list chosen $variable $clock $chosen] "\t"]
      puts "handoff_sdc: $label: $variable, clock $clock: $chosen"
    }
  }

  # Time as sign-off does and record the worst path to every endpoint that is a port or
  # starts at one. Reducing the parasitics as they are read gave the same slack to
  # every endpoint of layout r13 and takes a fifth less memory.
  if {$session eq "slacks"} {
    read_sdc $::env(HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    sta::set_analysis_type_cmd on_chip_variation
    sta::set_recovery_removal_checks_enabled 1
    sta::set_gated_clk_checks_enabled 1
    read_spef -reduce $::env(HANDOFF_SPEF)
    foreach side {max min} {
      set count 0
      set kept 0
      foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
        incr count
        set start [get_property $end startpoint]
        if {![[$end pin] is_top_level_port] && ![$start is_top_level_port]} continue
        set slack [format %.4f [expr {[$end slack] * 1e12}]]
        puts $result [join [list $side $slack [get_full_name [$end pin]] [get_full_name $start]] "\t"]
        incr kept
      }
      puts "handoff_sdc: $label: $count $side path ends, $kept at a port"
    }
  }

  puts $result end
  close $result
  file rename -force $::env(HANDOFF_RESULT).part $::env(HANDOFF_RESULT)
  puts "handoff_sdc: $label: done in [expr {[clock seconds] - $started}] s"
  exit 0
}

# Start a session of this script in the background with its output going to its log
proc start_session {settings log} {
  foreach {name value} $settings {
    set ::env($name) $value
  }
  set command [list [info nameofexecutable] -exit -no_init -threads 1 [info script]]
  set pipe [open |[concat $command [list >& $log]] w]
  foreach {name value} $settings {
    unset ::env($name)
  }
  return $pipe
}

# Wait for a session and pass on its progress lines
proc finish_session {pipe log} {
  set status [catch {close $pipe}]
  if {[file readable $log]} {
    set channel [open $log]
    while {[gets $channel line] >= 0} {
      if {[string match "handoff_sdc:*" $line] || [string match "*Error*" $line]} {
        puts $line
      }
    }
    close $channel
  }
  flush stdout
  return [expr {!$status}]
}

# Rows of a session's result, which must end with its end line
proc read_result {file} {
  if {![file readable $file]} {
    return ""
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  if {[lindex $lines end] ne "end"} {
    return ""
  }
  return [lmap line [lrange $lines 0 end-1] { split $line "\t" }]
}

# Run the sessions of a list {name settings ...} side by side, at most HANDOFF_JOBS at a
# time and one thread each, and return name -> rows
proc run_sessions {jobs common work} {
  set limit [expr {[info exists ::env(HANDOFF_JOBS)] && $::env(HANDOFF_JOBS) ne "" ? $::env(HANDOFF_JOBS) : 6}]
  set results {}
  set waiting $jobs
  while {[llength $waiting]} {
    set handles {}
    foreach {name settings} [lrange $waiting 0 [expr {2 * $limit - 1}]] {
      set result $work/$name.tsv
      set log $work/$name.log
      file delete $result
      puts "handoff_sdc: $name started"
      flush stdout
      set settings [concat $common $settings [list HANDOFF_RESULT $result]]
      lappend handles $name [start_session $settings $log] $result $log
    }
    set waiting [lrange $waiting [expr {2 * $limit}] end]
    set failed {}
    foreach {name pipe result log} $handles {
      set ran [finish_session $pipe $log]
      set rows [read_result $result]
      if {!$ran || ![llength $rows]} {
        lappend failed "$name (see $log)"
        continue
      }
      dict set results $name $rows
    }
    if {[llength $failed]} {
      fail "sessions failed: [join $failed {, }]"
    }
  }
  return $results
}

# Copy the kit's flop and clock gate Liberty, with the condition left out of the clock gates'
# arcs that pass an enabled clock. Under that condition the timer passes no edge through a
# gate whose enable or scan enable is held at 1, which leaves its registers without a clock
# in scan shift. Sign-off times the gates so, and the reference pins must be found as it finds them.
proc copy_flop_liberty {platform target} {
  file mkdir $target
  foreach source [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_*_nldm_*.lib*] {
    set name [file tail $source]
    if {[file extension $name] eq ".gz"} {
      set channel [open "|gzip -dc $source"]
      set name [file rootname $name]
    } else {
      set channel [open $source]
    }
    set output [open $target/$name w]
    set cell ""
    set pin ""
    set in_timing 0
    set dropped 0
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
        set pin ""
      } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)"?\s*\)} $line -> pin]} {
        set in_timing 0
      } elseif {[regexp {^\s*timing\s*\(} $line]} {
        set in_timing 1
      } elseif {[regexp {^\s*(internal_power|leakage_power)\s*\(} $line]} {
        set in_timing 0
      }
      if {$in_timing && $pin eq "GCLK" && [string match ICG* $cell]
          && [regexp {^(\s*)when\s*:\s*"([^"]*)"} $line -> indent condition]
          && [string map {" " ""} $condition] eq "(ENA)+(!ENA*SE)"} {
        set line $indent
        incr dropped
      }
      puts $output $line
    }
    close $channel
    close $output
    if {[string match *_SEQ_*VT_* $name] && !$dropped} {
      fail "no clock gate arc condition found in $name"
    }
  }
}

# Ports of the netlist's top module, bit by bit: name -> direction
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
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
      if {$msb eq ""} {
        dict set ports $name $direction
      } else {
        for {set i [expr {min($msb, $lsb)}]} {$i <= max($msb, $lsb)} {incr i} {
          dict set ports "$name\[$i\]" $direction
        }
      }
    } elseif {[regexp {^\s*(wire|endmodule)\y} $line] && [dict size $ports]} {
      break
    }
  }
  close $channel
  return $ports
}

# Worst slack of each port, in ps, from the worst path to every endpoint: {port side} -> slack.
# An output's figure is its own endpoint's. An input has one only where it starts the worst
# path to some endpoint, since that is all that sign-off records of it.
proc port_figures {rows ports} {
  set figures {}
  foreach row $rows {
    lassign $row side slack end start
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach pin [list $end $start] {
      if {![dict exists $ports $pin]} continue
      set key [list $pin $check]
      if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
        dict set figures $key $slack
      }
    }
  }
  return $figures
}

set task [expr {[info exists ::env(HANDOFF_TASK)] ? $::env(HANDOFF_TASK) : ""}]
require_env {HANDOFF_WORK FLOW_HOME}
set started [clock seconds]
set work $::env(HANDOFF_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
# Each mode's constraints are PREFIX MODE.sdc: release 1.0's by default, a speed grade's
# when HANDOFF_SDC_PREFIX names them
set sdc_prefix [expr {[info exists ::env(HANDOFF_SDC_PREFIX)] && $::env(HANDOFF_SDC_PREFIX) ne "" ? $::env(HANDOFF_SDC_PREFIX) : "constraints/ciip_"}]
if {[info exists ::env(HANDOFF_MODES)] && $::env(HANDOFF_MODES) ne ""} {
  set modes $::env(HANDOFF_MODES)
}
file mkdir $work
puts "handoff_sdc: copying the flop Liberty to $work/liberty"
copy_flop_liberty $platform $work/liberty

# Write the stand-alone constraints, one file per mode and corner

if {$task eq "write"} {
  require_env {HANDOFF_NETLIST HANDOFF_SPEF HANDOFF_OUTPUT}
  foreach name {HANDOFF_NETLIST HANDOFF_SPEF} {
    if {![file readable $::env($name)]} {
      fail "cannot read $::env($name)"
    }
  }
  set netlist $::env(HANDOFF_NETLIST)
  set digest [string range [lindex [exec sha256sum $netlist] 0] 0 11]
  set common [list HANDOFF_NETLIST $netlist HANDOFF_LIBERTY $work/liberty]

  # Copy each mode's clock nets' parasitics
  set jobs {}
  foreach mode $modes {
    lappend jobs clocks_$mode [list HANDOFF_SESSION clocks HANDOFF_CORNER SS \
      HANDOFF_SDC ${sdc_prefix}$mode.sdc HANDOFF_SPEF $::env(HANDOFF_SPEF) \
      HANDOFF_CLOCK_SPEF $work/clock_nets_$mode.spef]
  }
  run_sessions $jobs $common $work

  # Resolve the reference pins with one corner a session, as sign-off does
  set jobs {}
  foreach mode $modes {
    foreach corner $corners {
      lappend jobs resolve_${mode}_$corner [list HANDOFF_SESSION resolve HANDOFF_CORNER $corner \
        HANDOFF_SDC ${sdc_prefix}$mode.sdc HANDOFF_SPEF $work/clock_nets_$mode.spef]
    }
  }
  set resolved [run_sessions $jobs $common $work]

  foreach mode $modes {
    set source ${sdc_prefix}$mode.sdc
    set channel [open $source]
    set text [read $channel]
    close $channel
    set variables [arrival_variables $text]
    set lines [split [string trimright $text "\n"] "\n"]

    foreach corner $corners {
      set words {}
      foreach row [dict get $resolved resolve_${mode}_$corner] {
        if {[lindex $row 0] eq "chosen"} {
          lassign $row - variable clock pin
          dict set words $variable "-clock $clock -reference_pin \[get_pins {$pin}\]"
          puts "handoff_sdc: $mode $corner: $variable ($clock) -> $pin"
        }
      }
      if {[dict size $words] != [llength $variables] / 2} {
        fail "$mode $corner: [expr {[llength $variables] / 2}] at_mean_arrival calls in $source, [dict size $words] resolved"
      }

      # Write the constraints with each port delay naming its pin
      set output $::env(HANDOFF_OUTPUT)/ciip_top_${mode}_$corner.sdc
      set target [open $output.part w]
      puts $target "[lindex $lines 0] at $corner, generated by scripts/handoff_sdc.tcl (make views) from\
        the routed layout $netlist (sha256 $digest). Do not edit."
      set replaced 0
      set noted 0
      foreach line [lrange $lines 1 end] {
        if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
          puts $target "# Each reference pin is the register clock pin nearest the mean clock arrival at $corner."
          set noted 1
          continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+\w+\]\s*$} $line]} continue
        dict for {variable replacement} $words {
          incr replaced [regsub -all "\\{\\*\\}\\\$$variable\\y" $line [string map {& \\& \\ \\\\} $replacement] line]
        }
        puts $target $line
      }
      close $target

      # Refuse a file that still leans on the sign-off install
      set channel [open $output.part]
      set written [read $channel]
      close $channel
      foreach pattern [concat {at_mean_arrival mean_clock_arrival /opt/signoff} [lmap variable [dict keys $words] { string cat {\$} $variable {\y} }]] {
        if {[regexp $pattern $written]} {
          fail "$output still holds '$pattern'"
        }
      }
      if {!$replaced || !$noted} {
        fail "$mode: $source sources no sdc.tcl or has no port delay on a resolved clock"
      }
      file rename -force $output.part $output
      puts "handoff_sdc: $mode $corner: wrote $output, $replaced port delay lines with their reference pin"
    }
  }
  puts "PASS handoff_sdc: stand-alone constraints written for [join $modes {, }] at [join $corners {, }] in [expr {[clock seconds] - $started}] s"
  exit 0
}

if {$task ne "compare"} {
  fail "set HANDOFF_TASK to write or compare"
}

# Compare the port slacks with a sign-off run

require_env {HANDOFF_VIEWS HANDOFF_SIGNOFF_DIR}
set views $::env(HANDOFF_VIEWS)
set signoff $::env(HANDOFF_SIGNOFF_DIR)
set netlist $views/ciip_top.v
set spef $views/ciip_top_SS.spef
if {[info exists ::env(HANDOFF_CORNERS)] && $::env(HANDOFF_CORNERS) ne ""} {
  set corners $::env(HANDOFF_CORNERS)
}
foreach file [list $netlist $spef] {
  if {![file readable $file]} {
    fail "cannot read $file, run make views first"
  }
}
set ports [netlist_ports $netlist]
if {![dict size $ports]} {
  fail "no ports of ciip_top in $netlist"
}

# Read sign-off's records: the worst path to every endpoint, the ports and the reference pins
set runs {}
foreach mode $modes {
  foreach corner $corners {
    set file $signoff/timing/$mode/$corner/sta.tsv
    if {![file readable $file]} {
      fail "$signoff holds no timing of $mode at $corner, run sign-off's timing checks first"
    }
    set constraints $views/ciip_top_${mode}_$corner.sdc
    if {![file readable $constraints]} {
      fail "cannot read $constraints, run make views first"
    }
    set channel [open $file]
    set rows {}
    set nearest {}
    set timed_ports {}
    set ended 0
    while {[gets $channel line] >= 0} {
      set fields [split $line "\t"]
      switch -- [lindex $fields 0] {
        slack {
          lassign $fields - side role is_port slack end start
          lappend rows [list $side [expr {$slack * 1000.0}] $end $start]
        }
        port {
          lassign $fields - name direction tied constant is_clock
          if {!$constant && !$is_clock} {
            dict set timed_ports $name $direction
          }
        }
        nearest {
          lassign [split [lindex $fields 1] ,] clock pin
          dict set nearest $clock $pin
        }
        end {
          set ended 1
        }
      }
    }
    close $channel
    if {!$ended || ![llength $rows]} {
      fail "$file is incomplete"
    }
    dict for {name direction} $timed_ports {
      if {![dict exists $ports $name]} {
        fail "sign-off times the port $name, which $netlist lacks"
      }
    }
    dict set runs [list $mode $corner] [list rows $rows nearest $nearest ports $timed_ports]
    puts "handoff_sdc: sign-off $mode $corner: [llength $rows] path ends, [dict size $timed_ports] timed ports"
  }
}

# Time the block with each mode and corner's own constraints
set jobs {}
dict for {key run} $runs {
  lassign $key mode corner
  lappend jobs slacks_${mode}_$corner [list HANDOFF_SESSION slacks HANDOFF_CORNER $corner \
    HANDOFF_SDC $views/ciip_top_${mode}_$corner.sdc]
}
set common [list HANDOFF_NETLIST $netlist HANDOFF_SPEF $spef HANDOFF_LIBERTY $work/liberty]
set timed [run_sessions $jobs $common $work]

# Compare every port's worst setup and hold slack
set failures 0
set worst_all 0.0
dict for {key run} $runs {
  lassign $key mode corner
  set timed_ports [dict get $run ports]
  set ours [port_figures [dict get $timed slacks_${mode}_$corner] $timed_ports]
  set theirs [port_figures [dict get $run rows] $timed_ports]

  # Name the reference pins of both sides
  set channel [open $views/ciip_top_${mode}_$corner.sdc]
  set handed {}
  foreach {words clock pin} [regexp -all -inline {\-clock (\w+) -reference_pin \[get_pins \{([^\}]+)\}\]} [read $channel]] {
    dict set handed $clock $pin
  }
  close $channel
  dict for {clock pin} [dict get $run nearest] {
    set own [expr {[dict exists $handed $clock] ? [dict get $handed $clock] : "none"}]
    set same [expr {$own eq $pin ? "the same" : "different"}]
    puts "handoff_sdc: $mode $corner: $clock reference pin, sign-off $pin, stand-alone $own ($same)"
  }

  set worst 0.0
  set worst_key ""
  set misses {}
  dict for {figure slack} $theirs {
    if {![dict exists $ours $figure]} {
      lappend misses "$mode $corner: [join $figure { }] only in sign-off ([format %.2f $slack] ps)"
      continue
    }
    set difference [expr {abs([dict get $ours $figure] - $slack)}]
    if {$difference > $worst || $worst_key eq ""} {
      set worst $difference
      set worst_key $figure
    }
    if {$difference > $tolerance_ps} {
      lappend misses [format "%s %s: over %.1f ps: %s %s: stand-alone %.2f ps, sign-off %.2f ps" \
        $mode $corner $tolerance_ps {*}$figure [dict get $ours $figure] $slack]
    }
  }
  dict for {figure slack} $ours {
    if {![dict exists $theirs $figure]} {
      lappend misses "$mode $corner: [join $figure { }] only in the stand-alone timing ([format %.2f $slack] ps)"
    }
  }

  # Count the inputs that neither side gives a figure
  set without {}
  dict for {name direction} $timed_ports {
    if {$direction eq "input" && ![dict exists $theirs [list $name setup]] && ![dict exists $ours [list $name setup]]} {
      lappend without $name
    }
  }
  set outputs [llength [lsearch -all [dict values $timed_ports] output]]
  set inputs [expr {[dict size $timed_ports] - $outputs}]
  set compared [dict size $theirs]
  puts [format "handoff_sdc: %s %s: %d port figures compared (%d outputs, %d inputs timed), worst difference %.3f ps (%s)" \
    $mode $corner $compared $outputs $inputs $worst [join $worst_key { }]]
  if {[llength $without]} {
    puts "handoff_sdc: $mode $corner: [llength $without] inputs start no endpoint's worst path on either side, so sign-off gives them no setup figure"
  }
  foreach miss [lrange $misses 0 39] {
    puts "handoff_sdc: $miss"
  }
  puts [format "FIGURE handoff_port_slack_difference_ps_%s_%s %.3f" $mode $corner $worst]
  incr failures [llength $misses]
  set worst_all [expr {max($worst_all, $worst)}]
}

if {$failures} {
  puts [format "FAIL handoff_sdc: %d port figures differ by more than %.1f ps or were found on one side only (worst difference %.3f ps, %d s)" \
    $failures $tolerance_ps $worst_all [expr {[clock seconds] - $started}]]
  exit 1
}
puts [format "PASS handoff_sdc: every port within %.1f ps of sign-off in %s at %s (worst %.3f ps, %d s)" \
  $tolerance_ps [join $modes {, }] [join $corners {, }] $worst_all [expr {[clock seconds] - $started}]]
exit 0
