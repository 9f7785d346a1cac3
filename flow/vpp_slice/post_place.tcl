# SETUP REPAIR AT PLACEMENT
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin $::env(SETUP_SLACK_MARGIN)
detailed_placement

# SUPPLIES OF NEW CELLS
global_connect
