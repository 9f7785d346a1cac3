source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

set mode $::env(CHECK_MODE)
set out $::env(CHECK_OUT)
file mkdir $out
set failures {}

# CONSTRAINTS AS SIGNED OFF
# Every warning that reading the SDC gives (an object not found above all) fails.
# The flow's own reading leaves scan_en and test_mode free, which signoff does not.
unset -nocomplain ::env(SLICE_SCAN_EN_FREE)
unset -nocomplain ::env(SLICE_TEST_MODE_FREE)
sta::redirect_file_begin $out/${mode}_sdc.log
read_sdc $::env(CHECK_SDC)
sta::redirect_file_end
set sdc_log [read [set channel [open $out/${mode}_sdc.log]]]
close $channel
foreach line [split $sdc_log \n] {
  if {[string match -nocase *warning* $line] || [string match -nocase *error* $line]} {
    lappend failures "sdc: $line"
  }
}

# UNCONSTRAINED ENDPOINTS
# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
# would leave every gated register of the shift mode unclocked here. The shift
# check therefore releases test_mode.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports test_mode]
}
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops \
  -generated_clocks > $out/${mode}_check_setup.log
set setup_log [read [set channel [open $out/${mode}_check_setup.log]]]
close $channel
if {[string trim $setup_log] ne ""} {
  lappend failures "check_setup: [lindex [split [string trim $setup_log] \n] 0]"
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]

  # MACROS
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} {
      lappend failures "macro: $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro: $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  if {[llength $macros] != 9} {
    lappend failures "macro: [llength $macros] macros, not 9"
  }

  # SUPPLIES
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name -error_file $out/grid_$net_name.rpt} message]} {
      lappend failures "supply: $net_name: $message"
    }
  }

  # PLACEMENT
  if {[catch {check_placement -verbose -report_file_name $out/placement.rpt} message]} {
    lappend failures "placement: $message"
  }
}

# TIMING
estimate_parasitics -placement
set report [open $out/${mode}_timing.rpt w]
puts $report [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "hold_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

# Violating paths counted by the units that they start and end in.
set units {}
foreach path_end [find_timing_paths -path_delay max -group_path_count 2000 \
    -endpoint_path_count 1 -slack_max 0] {
  set ends {}
  foreach side {startpoint endpoint} {
    set pin [get_property $path_end $side]
    set name [get_full_name $pin]
    regexp {^([^./]+(\.u_[^./]+)?)} $name -> unit
    lappend ends $unit
  }
  dict incr units [join $ends " -> "]
}
puts $report "\nviolating endpoints by start and end unit"
foreach {ends count} [lsort -stride 2 -index 1 -integer -decreasing $units] {
  puts $report [format "%6d  %s" $count $ends]
}
close $report
report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $out/${mode}_worst_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out/${mode}_worst_hold.rpt

# VERDICT
set channel [open $out/${mode}_failures.rpt w]
foreach failure $failures {
  puts $channel $failure
}
close $channel
if {[llength $failures]} {
  puts "CHECK FAIL $mode: [llength $failures] failures, first: [lindex $failures 0]"
  exit 1
}
puts "CHECK PASS $mode"
