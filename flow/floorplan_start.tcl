# Floorplan start

# Bar the flow's unused cells. The floorplan step repairs timing before anything else
# bars them, and would otherwise size into them.
set_dont_use $::env(DONT_USE_CELLS)

# Size the outline
source $::env(CIIP_ROOT)/flow/outline.tcl
