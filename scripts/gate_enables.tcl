# Clock gate enables at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
suppress_message STA 1212

# Read the slow corner in every flavor, and the SRAMs by their typical view
foreach flavor {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout, its parasitics and the functional constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(GATE_DEF)
set tree [expr {[info exists ::env(GATE_TREE)] && $::env(GATE_TREE)}]
if {$tree} {
  set ::clock_tree_built 1
}
read_sdc $::env(GATE_SDC)
source flow/layer_rc.tcl
if {$tree} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
  read_spef $::env(GATE_SPEF)
  set source "parasitics of [file tail $::env(GATE_SPEF)]"
} else {
  estimate_parasitics -placement
  set source "placement parasitics"
}
puts "gates: [file tail $::env(GATE_DEF)] at SS, $source, [expr {$tree ? {propagated clocks} : {ideal clocks}}]"

# Report each gate's enable slack and clock arrival, and the ports in its enable's cone
set gates [get_cells -filter "ref_name =~ ICG*" *]
if {![llength $gates]} {
  puts "FAIL gates: no clock gate found"
  exit 1
}
set worst ""
set names [lsort [lmap cell $gates {get_full_name $cell}]]
foreach gate $names {
  set enable [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == ENA"]
  set slack [get_property $enable slack_max]
  set arrival [get_property [get_pins -of_objects [get_cells $gate] -filter "lib_pin_name == CLK"] arrival_max_rise]
  set ports {}
  foreach start [get_fanin -to $enable -startpoints_only -flat] {
    if {[get_property $start direction] eq "input" && [llength [get_ports -quiet [get_full_name $start]]]} {
      lappend ports [get_full_name $start]
    }
  }
  set ports [lsort -unique [lmap port $ports {regsub {\[\d+\]$} $port {[*]}}]]
  puts [format "gate %-60s enable slack %8.1f ps  clock %6.1f ps  ports %s" $gate $slack $arrival [expr {[llength $ports] ? [join $ports ,] : "-"}]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "gates: %d clock gates, worst enable slack %.1f ps" [llength $gates] $worst]
if {$worst < 0} {
  puts "FAIL gates: an enable misses setup at its gate's clock"
  exit 1
}
puts "PASS gates"
