# CONSTRAINTS IN THE FLOW
# The flow reads the functional SDC with scan_en and test_mode free, so that the
# shift paths get hold repair and the test_mode fan-out gets slew repair; the
# constraints join at the floorplan, so these rerun no synthesis.
export SLICE_TEST_MODE_FREE = 1

# FLOORPLAN
export SLICE_UTILIZATION = 0.51
export SLICE_ASPECT = 1.2
export PRE_FLOORPLAN_TCL = $(SLICE_HOOKS)/outline.tcl
export POST_FLOORPLAN_TCL = $(SLICE_HOOKS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_HOOKS)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(SLICE_HOOKS)/pdn.tcl
export SLICE_SUPPLY_PIN_LAYER = M6
export FOOTPRINT_TCL = $(SLICE_HOOKS)/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(SLICE_HOOKS)/spine_density.tcl
export SLICE_CORNER_BOX = 4 0 56 30
export SLICE_CORNER_DENSITY = 85
export POST_GLOBAL_PLACE_TCL = $(SLICE_HOOKS)/post_global_place.tcl
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(SLICE_HOOKS)/post_place.tcl
