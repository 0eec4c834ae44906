# Tuskegee-CIIP low-power grade: the layout settings of release 1.0, with the grade's
# constraints and the settings below in their place

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(CIIP_ROOT)/constraints/ciip_lp_flow.sdc
export CIIP_SDC = $(SDC_FILE)

# Clock tree
# Each SRAM macro is clocked through a gate of its own. The gate takes the place of the
# buffer that hangs the macro on the register tree, so it is sized like that buffer.
export PRE_CTS_TCL = $(CIIP_ROOT)/flow/lp_clock_tree.tcl
export POST_CTS_TCL = $(CIIP_ROOT)/flow/lp_post_cts.tcl
export CIIP_SRAM_CLOCK_GATE = ICGx4_ASAP7_75t_L

# Repair on extracted wires
# After the flavor swap for setup, the cells of paths with more setup slack than this
# margin (ps) at both corners take smaller sizes of their own flavor. The margin is the
# swap's, so that the downsized paths need no swap.
export CIIP_DOWNSIZE_MARGIN = 15
