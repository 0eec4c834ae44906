# Simulator runs of the project's own checks

CHECKS_SIMULATOR = poppy

# Four-state RTL run: $(call simulate_rtl,TOP,FILES,PLUSARGS)
simulate_rtl = $(CHECKS_SIMULATOR) sim --threads 1 --top $(1) $(2) $(3)

# Four-state gate-level run on the cells' functions, with specify paths and timing checks off:
# $(call simulate_gates,TOP,FILES,PLUSARGS)
simulate_gates = $(CHECKS_SIMULATOR) sim --threads 1 -nospecify --top $(1) $(2) $(3)
