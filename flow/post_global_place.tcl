# After global placement: stitch the scan chains by place, then put the output port
# buffers next to their pins
source $::env(CIIP_ROOT)/flow/scan_stitch.tcl
source $::env(CIIP_ROOT)/flow/port_buffers.tcl
