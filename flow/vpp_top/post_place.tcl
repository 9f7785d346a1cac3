# SETUP REPAIR AT PLACEMENT
# Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement

# SUPPLIES OF NEW CELLS
global_connect
