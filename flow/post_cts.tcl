# Timing repair after the clock tree

# Read the constraints again, so port delays count from the built tree's mean arrival
set ::clock_tree_built 1
source $::env(CIIP_SDC)
estimate_parasitics -placement

# Repair setup and hold, then legalize
repair_timing_helper
detailed_placement
check_placement -verbose
