# SETUP REPAIR AT PLACEMENT
# Hold waits for the clock tree. The second pass, with a 15 ps margin, takes
# the multiplier stages about 12 ps further than the first one stops.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
repair_timing -setup -repair_tns 100 -setup_margin 15
detailed_placement

# SUPPLIES OF NEW CELLS
global_connect
