# Repair settings of the router

# Price period against area as a block whose cell area counts for little. The default
# price stopped setup repair short by 35 ps with a third of the rows free. The setting is
# kept in the database, so the later stages repair at the same price.
set_opt_config -area_per_period 10
