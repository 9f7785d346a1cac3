source $::env(SLICE_HOOKS)/clock_root.tcl
source $::env(SLICE_HOOKS)/clock_gates.tcl
::clock_root clk_core BUFx24_ASAP7_75t_L
::clock_gate_taps clk_core
::clock_gate_taps clk_ring
source $::env(SLICE_HOOKS)/sram_clock.tcl
source $::env(SLICE_HOOKS)/scan_restitch.tcl

# PORT BUDGETS AFTER THE TREE
# The budgets count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before timing repair.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
source $::env(SLICE_HOOKS)/clock_slew.tcl
::clock_slew_repair $::env(SLICE_CLOCK_SLEW)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
