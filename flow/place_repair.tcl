# Setup repair after placement

# Repair setup on the placed wires, then legalize what moved
# The detailed placement step does not bar the flow's unused cells itself, so the
# repair would otherwise size into them.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose

# Report the placed slack at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns
