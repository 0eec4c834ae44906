# Back-end options and steps of the router

# The router's own options and steps, passed to the flow as settings. The tree builder
# spends skew on timing unless -max_skew bounds it, at the limit of flow/backend.mk.
# Settings in single quotes are expanded by the flow, where that limit is defined.
BACKEND_LAYOUT_SETTINGS = \
  'CIIP_TREE_OPTIONS=-max_skew $$(CIIP_CLOCK_SKEW_LIMIT)' \
  CIIP_TREE_BALANCE_TCL=$(CURDIR)/tools/clock_tree_balance.tcl \
  CIIP_REPAIR_SETTINGS_TCL=$(CURDIR)/tools/repair_settings.tcl \
  CIIP_ECO_REPAIR_TCL=$(CURDIR)/tools/eco_repair.tcl
