source $::env(TOP_HOOKS)/summary.tcl

# GLOBAL ROUTE REPORT
# Slack and overflow here decide whether detailed routing starts.
estimate_parasitics -global_routing
set report [open $::env(REPORTS_DIR)/top_5_1_grt.rpt w]
::top_slack_summary $report
close $report
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1
