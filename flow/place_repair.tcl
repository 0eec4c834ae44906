# Setup repair after placement

# Repair setup on the placed wires, then legalize what moved
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Report the placed slack at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
