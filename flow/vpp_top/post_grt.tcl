# SLEW AFTER TIMING REPAIR
# Timing repair at this stage takes buffers out (171 at 198f114) and does not look at slew again:
# it left u_slice_3/fwr_addr[6] on a BUFx3 200 um from its pins, 662 ps at SS against the slice
# pin's 100 ps by the placement estimate of that build's 5_1_grt.odb, and sign-off found 125 pins
# over after routing. Design repair runs once more on the global routes, with a margin for the
# detailed route, and the nets that it changes are routed again.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20 -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source $::env(TOP_HOOKS)/summary.tcl

# GLOBAL ROUTE REPORT
# Slack and overflow here decide whether detailed routing starts.
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/top_5_1_grt.rpt w]
::top_slack_summary $report
close $report
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
