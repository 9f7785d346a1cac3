source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TOP_HOOKS)/summary.tcl
set stage $::env(TOP_STAGE)
load_design $stage.odb $stage.sdc

# The flow leaves the test pins free. The functional mode holds them low.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# PARASITICS
# The final database has its own extraction. Earlier stages are estimated from placement, with
# the clock wires on M5 as the tree was built.
set tree_built [expr {$stage ne "3_place"}]
if {$tree_built} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# CELLS AND AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isSequential]} {
    incr flops
  }
}
set die [$block getDieArea]
set report [open $::env(REPORTS_DIR)/top_$::env(TOP_STAGE).rpt w]
puts $report [format "die_um %.3f %.3f" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $report "top_cells $cells"
puts $report "top_sequential_cells $flops"
puts $report [format "top_cell_area_um2 %.1f" $cell_area]

::top_slack_summary $report
if {$tree_built} {
  ::top_clock_summary $report
}

# WORST PATHS BY UNIT
# A unit is the instance path up to the first register or cell name, so the RTL owner can find it.
proc unit_of {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]]} {
    return "port [get_full_name $pin]"
  }
  set name [get_full_name [$pin instance]]
  set parts [split $name .]
  if {[llength $parts] > 2} {
    return [join [lrange $parts 0 1] .]
  }
  return [lindex $parts 0]
}

set paths [find_timing_paths -path_delay max -scenes slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0]
set pairs [dict create]
foreach path $paths {
  set key "[unit_of [get_property $path startpoint]] -> [unit_of [get_property $path endpoint]]"
  set slack [expr {1e12 * [$path slack]}]
  if {![dict exists $pairs $key]} {
    dict set pairs $key [list 0 $slack [get_full_name [get_property $path endpoint]]]
  }
  lassign [dict get $pairs $key] count worst endpoint
  dict set pairs $key [list [incr count] [expr {min($worst, $slack)}] $endpoint]
}
puts $report "failing_endpoints_slow [llength $paths]"
set ranked {}
dict for {key entry} $pairs {
  lappend ranked [list [lindex $entry 1] $key]
}
foreach pair [lsort -real -index 0 $ranked] {
  set key [lindex $pair 1]
  lassign [dict get $pairs $key] count worst endpoint
  puts $report [format "%8.1f ps %5d endpoints  %s  (%s)" $worst $count $key $endpoint]
}
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1

# SUPPLY CONNECTIVITY
# Every rail segment and cell supply pin must reach the grid. A failure stops the report with an error.
check_power_grid -net VDD
check_power_grid -net VSS
