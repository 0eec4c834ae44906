# Setup path classes of a routed layout at the slow corner
#
# Reads a final database with its parasitics (CLASSES_SPEF, or extracted here when it is
# not given) and the constraints in CLASSES_SDC, then groups every endpoint of the core
# clock that misses setup by CLASSES_MARGIN (ps, default 0) by its unit and register: the
# hierarchy of the endpoint's register with the indices of generated blocks folded
# (u_engine.u_lanes.g_lane[*].u_lane) and the register's base name. For each class it
# prints the worst slack, the endpoint count, the total negative slack, the startpoint of
# the worst path, how many of that path's data cells are SLVT and what share of its cell
# delay they give, and the worst path's slack once its SLVT data cells take their LVT
# twins again. The rows go to CLASSES_OUT as tab-separated values.

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set margin [expr {[info exists ::env(CLASSES_MARGIN)] ? $::env(CLASSES_MARGIN) : 0}]
suppress_message STA 1212

foreach flavor {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(CLASSES_ODB)
source flow/layer_rc.tcl
if {[info exists ::env(CLASSES_SPEF)] && $::env(CLASSES_SPEF) ne ""} {
  read_spef $::env(CLASSES_SPEF)
  set parasitics [file tail $::env(CLASSES_SPEF)]
} else {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted here"
}
# With CLASSES_ALL_LVT=1 every SLVT cell, the clock tree's too, takes its LVT twin first
if {[info exists ::env(CLASSES_ALL_LVT)] && $::env(CLASSES_ALL_LVT)} {
  set swapped_back 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
      set master [[ord::get_db] findMaster $twin]
      if {$master ne "NULL"} {
        set kept [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        $inst swapMaster $master
        $inst setDoNotTouch $kept
        incr swapped_back
      }
    }
  }
  puts "classes: $swapped_back SLVT cells in LVT"
}
set ::clock_tree_built 1
read_sdc $::env(CLASSES_SDC)
set_propagated_clock [all_clocks]

puts "classes: [file tail $::env(CLASSES_ODB)] at SS, parasitics $parasitics, constraints [file tail $::env(CLASSES_SDC)]"
report_wns
report_tns
puts "classes: clk period [get_property [get_clocks clk] period] ps"

# Unit and register of a pin's instance, or the port's name
proc path_class {pin} {
  set name [get_full_name $pin]
  if {[string first / $name] < 0} {
    return "port [regsub {\[[0-9]+\]$} $name {}]"
  }
  set inst [string range $name 0 [expr {[string last / $name] - 1}]]
  set parts [split $inst .]
  set register [lindex $parts end]
  regsub {\$.*$} $register {} register
  regsub -all {\[[0-9]+\]} $register {} register
  set unit [join [lrange $parts 0 end-1] .]
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  if {$unit eq ""} {
    set unit top
  }
  return "$unit $register"
}

# Data cells of a path and their share of SLVT: count, all, SLVT cell delay, all cell delay
proc path_cells {path_end} {
  set cells {}
  set slvt 0
  set slvt_delay 0.0
  set all_delay 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin ne "NULL" && [get_property $pin direction] eq "output" && $previous ne ""} {
      set inst [$db_pin getInst]
      set delay [expr {$arrival - $previous}]
      set all_delay [expr {$all_delay + $delay}]
      set master [[$inst getMaster] getName]
      lappend cells $inst
      if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
        set slvt_delay [expr {$slvt_delay + $delay}]
      }
    }
    set previous $arrival
  }
  return [list $cells $slvt $slvt_delay $all_delay]
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $margin]
set classes [dict create]
foreach path_end $ends {
  if {[get_full_name [get_property $path_end endpoint_clock]] ne "clk"} {
    continue
  }
  set key [path_class [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  if {![dict exists $classes $key]} {
    dict set classes $key [dict create count 0 tns 0.0 worst $slack path $path_end]
  }
  dict with classes $key {
    incr count
    set tns [expr {$tns + min($slack, 0.0)}]
    if {$slack < $worst} {
      set worst $slack
      set path $path_end
    }
  }
}
puts "classes: [dict size $classes] classes of clk endpoints below $margin ps"

set rows {}
dict for {key fields} $classes {
  lappend rows [list [dict get $fields worst] $key $fields]
}
set rows [lsort -real -index 0 $rows]

set out [open $::env(CLASSES_OUT) w]
puts $out [join {unit register worst_ps endpoints tns_ps start slvt_cells cells slvt_delay_pct worst_lvt_ps} \t]
set db [ord::get_db]
foreach row $rows {
  lassign $row worst key fields
  set path_end [dict get $fields path]
  set start [path_class [get_property $path_end startpoint]]
  set end_pin [get_property $path_end endpoint]
  lassign [path_cells $path_end] cells slvt slvt_delay all_delay
  # The worst path again with its SLVT data cells in LVT, then back
  set swapped {}
  foreach inst $cells {
    set name [[$inst getMaster] getName]
    if {[regsub {_ASAP7_75t_SL$} $name {_ASAP7_75t_L} twin]} {
      set master [$db findMaster $twin]
      if {$master ne "NULL"} {
        lappend swapped $inst [$inst getMaster]
        $inst swapMaster $master
      }
    }
  }
  set lvt [get_property [lindex [find_timing_paths -to $end_pin -path_delay max] 0] slack]
  foreach {inst master} $swapped {
    $inst swapMaster $master
  }
  set share [expr {$all_delay > 0 ? 100.0 * $slvt_delay / $all_delay : 0.0}]
  set line [list {*}$key [format %.1f $worst] [dict get $fields count] \
    [format %.1f [dict get $fields tns]] [join $start .] $slvt [llength $cells] \
    [format %.0f $share] [format %.1f $lvt]]
  puts $out [join $line \t]
  puts "classes: [join $line { | }]"
}
close $out

# What the flow's flavor swap would give on this layout: with CLASSES_SWAP_MARGIN (ps) and
# CLASSES_SWAP_ROUNDS set, the swap step runs with them and the totals are given again.
# Nothing is written back.
if {[info exists ::env(CLASSES_SWAP_MARGIN)]} {
  set ::env(CIIP_ECO_SWAP_MARGIN) $::env(CLASSES_SWAP_MARGIN)
  set ::env(CIIP_ECO_SWAP_ROUNDS) $::env(CLASSES_SWAP_ROUNDS)
  source flow/eco_vt_swap.tcl
  set slvt_cells 0
  set all_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr all_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
  puts "classes: after the swap at $::env(CLASSES_SWAP_MARGIN) ps, $slvt_cells SLVT cells of $all_cells ([format %.2f [expr {100.0 * $slvt_cells / $all_cells}]]%)"
  report_wns
  report_tns
}
