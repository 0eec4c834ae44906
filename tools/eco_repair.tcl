# Repair on extracted wires

# Repair setup, hold and limits in rounds, routing and extracting again after each
# round. Rounds that lose are taken back, and any gain is routed.
repair_routed_timing \
  -all_gains \
  -setup_margin $::env(SETUP_SLACK_MARGIN) \
  -hold_margin $::env(CIIP_ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
