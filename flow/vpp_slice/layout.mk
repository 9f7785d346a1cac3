# CLOCK TREE AND REPAIR
export PRE_CTS_TCL = $(SLICE_HOOKS)/pre_cts.tcl
# The tree is built without insertion delay, so the tree builder adds no delay
# buffer and the clock gates join the register tree as leaves. clock_gates.tcl
# then moves each gate up its branch.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export SKIP_CTS_REPAIR_TIMING = 1
# Clock pin slew bound at the slow corner before routing (ps), under sign-off's
# 60 ps at TT; the flow loads no TT view, and SS slews lie above TT's.
export SLICE_CLOCK_SLEW = 65
export POST_CTS_TCL = $(SLICE_HOOKS)/post_cts.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# FINISH
# The SRAM views have no layout, so their cells stay empty in the GDS.
export GDS_ALLOW_EMPTY = fakeram.*

# REPORTS
export SKIP_REPORT_METRICS = 1
