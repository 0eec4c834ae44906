# Placed timing at the slow corner

set platform $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform
set paths [expr {[info exists ::env(TIMING_PATHS)] ? $::env(TIMING_PATHS) : 20}]

# Quiet the libraries' warnings on timing groups of output pins
suppress_message STA 1212

# Read the slow corner in LVT and RVT, and the SRAMs by their typical view
foreach flavor {L R} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_SS_nldm_*.lib.gz]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_*.lib]
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the layout and the layout's constraints
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(TIMING_DEF)
read_sdc constraints/ciip_flow.sdc
source flow/layer_rc.tcl
estimate_parasitics -placement

# Report the totals, then the worst paths by endpoint
puts "timing: [file tail $::env(TIMING_DEF)] at SS, placement parasitics"
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count $paths -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count [expr {min($paths, 10)}] -endpoint_path_count 1 -fields {fanout cap slew} -digits 1
