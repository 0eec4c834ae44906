# Tuskegee-CIIP synthesis

# Read the words of the command line
set options [dict create netlist "" sdc "" rtl {} stages ""]
foreach {key value} $argv {
  dict set options $key $value
}
set platform $::env(FLOW_HOME)/platforms/asap7
set corner SS

# Read the slow corner in LVT and RVT, the SRAM macros last
puts "synth: reading libraries at $corner"
set libraries {}
foreach vt {R L} {
  foreach group {INVBUF AO OA SIMPLE} {
    lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib.gz]
  }
  lappend libraries {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
  read_liberty $library
}

# Keep out cells that the layout can't use or can't give a scan twin
# DFFHQx4 has no scan flop, so only DFFHQN flops are mapped and each is later swapped
# for the SDFH of its drive. Scan flops, the small cells and negative-edge flops stay out.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register of the source, uninverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the design
puts "synth: reading [llength [dict get $options rtl]] source files"
read_rtl -top ciip_top {*}[dict get $options rtl]
link_design ciip_top

# Read the layout constraints
puts "synth: reading [dict get $options sdc]"
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# Synthesize at high effort, which placed 50 ps faster and 1% smaller than medium, and keep
# the inner stages that guide the equivalence check when a folder is given for them
set_thread_count 8
puts "synth: synthesizing"
if {[dict get $options stages] eq ""} {
  synthesize -effort high
} else {
  synthesize -effort high -stages [dict get $options stages]
}

# Report cells and area, then write the netlist
report_results
report_design_area
report_cell_usage -flat
write_netlist [dict get $options netlist]
puts "synth: wrote [dict get $options netlist]"
