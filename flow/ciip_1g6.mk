# Tuskegee-CIIP 1.6 GHz speed grade: the layout settings of release 1.0, with the
# grade's constraints and the settings below in their place

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export SDC_FILE = $(CIIP_ROOT)/constraints/ciip_1g6_flow.sdc
export CIIP_SDC = $(SDC_FILE)

# Flavor swap on release 1.1's routed layout: the paths that miss setup at the grade's
# period by this margin (ps) take SLVT twins, for at most the given rounds. Timed on r13,
# a margin of 5 ps gave +5.1 ps at SS after six rounds.
export CIIP_GRADE_SWAP_MARGIN = 10
export CIIP_GRADE_SWAP_ROUNDS = 20

# Repair on extracted wires where setup stays below this margin (ps) after the swap
export CIIP_GRADE_REPAIR_MARGIN = 6
