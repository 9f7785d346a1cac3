set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set libraries $::env(FLAT_LIBS)
set top_netlist $::env(FLAT_TOP_NETLIST)
set slice_netlist $::env(FLAT_SLICE_NETLIST)
set sdc $::env(FLAT_SDC)
set parasitics [expr {!([info exists ::env(FLAT_NO_PARASITICS)] && $::env(FLAT_NO_PARASITICS) eq "1")}]
set slices {u_slice_0 u_slice_1 u_slice_2 u_slice_3 u_slice_4 u_slice_5}

file mkdir $out
set summary [open $out/summary.txt w]
set failures 0
set start [clock seconds]

proc figure {name value} {
  puts $::summary "$name $value"
  puts "$name $value"
}

proc fail {message} {
  puts $::summary "FAIL $message"
  puts "FAIL $message"
  incr ::failures
}

proc finish {} {
  figure seconds [expr {[clock seconds] - $::start}]
  puts $::summary "RESULT [expr {$::failures ? "FAIL" : "PASS"}]"
  close $::summary
  exit [expr {$::failures ? 1 : 0}]
}

proc ns {seconds} {
  return [format %.4f [expr {$seconds * 1e9}]]
}

# INPUTS
set inputs [concat $libraries [list $top_netlist $slice_netlist $sdc]]
if {$parasitics} {
  lappend inputs $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)
} else {
  figure parasitics none
}
foreach path $inputs {
  if {![file readable $path]} { fail "missing input $path" }
}
if {$failures} finish

# The kit's Liberty warns of timing groups on output ports, and the physical
# cells that link as black boxes are counted below.
suppress_msg 1212 198

# LIBRARIES AND NETLISTS
foreach library $libraries { read_liberty $library }
read_verilog $top_netlist
read_verilog $slice_netlist
link_design vpp_top

# LINKED INSTANCES
# Taps, fillers and decaps have no Liberty and link as black boxes. Any other
# cell without a timing view leaves paths out, so it fails.
set physical {^(TAPCELL|FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(L|R|SL)$}
set unlinked {}
set macros {}
foreach instance [get_cells -hierarchical *] {
  if {![$instance is_leaf]} continue
  set cell [get_property $instance ref_name]
  if {[$instance liberty_cell] eq "NULL"} {
    if {![regexp $physical $cell]} { dict incr unlinked $cell }
    continue
  }
  if {[string match fakeram* $cell]} {
    dict incr macros "[lindex [split [get_full_name $instance] /] 0] $cell"
  }
}
dict for {cell count} $unlinked { fail "$count instances of $cell are not linked" }
figure unlinked_instances [tcl::mathop::+ 0 {*}[dict values $unlinked]]

set slice_instances [get_cells -quiet -filter "ref_name == vpp_slice" *]
set names {}
foreach instance $slice_instances { lappend names [get_full_name $instance] }
if {[lsort $names] ne $slices} { fail "slice instances are [lsort $names], not $slices" }
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if {$instance eq "" || [$instance is_leaf]} {
    fail "$slice is not linked to the slice netlist"
    continue
  }
  foreach clock {clk_core clk_ring} {
    set pin [get_pins -quiet $slice/$clock]
    if {$pin eq "" || [$pin net] eq "NULL"} { fail "$slice/$clock is not connected" }
  }
  foreach {cell wanted} {fakeram_256x128 8 fakeram7_64x256 1} {
    set count [expr {[dict exists $macros "$slice $cell"] ? [dict get $macros "$slice $cell"] : 0}]
    if {$count != $wanted} { fail "$slice holds $count $cell, not $wanted" }
  }
}
figure linked_macros [tcl::mathop::+ 0 {*}[dict values $macros]]
if {$failures} finish

# PARASITICS
proc load_count {pin} {
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { incr loads }
  }
  $pins finish
  return $loads
}

if {$parasitics} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach slice $slices { read_spef -path $slice $::env(FLAT_SLICE_SPEF) }

  # A driver without a load (a spare macro output, a clock tree's dummy load or
  # an unstitched scan input) has no net to extract, so only loaded ones count.
  report_parasitic_annotation -report_unannotated > $out/annotation.txt
  set report [open $out/annotation.txt]
  set sections 0
  set unannotated 0
  while {[gets $report line] >= 0} {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line]} {
      incr sections
      continue
    }
    set name [string trim $line]
    if {$name eq ""} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || [load_count $pin]} {
      incr unannotated
      if {$unannotated <= 20} { puts "unannotated $name" }
    }
  }
  close $report
  if {$sections != 2} { fail "annotation report not understood" }
  figure unannotated_nets $unannotated
  if {$unannotated} { fail "$unannotated loaded nets have no parasitics" }
  if {$failures} finish
}

# CONSTRAINTS
# The top flow frees the test pins for repair, and that switch must not reach
# a timing run.
unset -nocomplain ::env(TOP_TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Port budgets count from the register nearest the mean clock arrival, which
# flat is taken over both levels' registers.
foreach key [lsort [array names ::clock_arrival::chosen]] {
  figure port_reference_[lindex [split $key ,] 0] [join [lrange [split $key ,] 1 end] ,]
}

# The SRAMs have a typical view only, so they carry 10% each way.
foreach cell {fakeram_256x128 fakeram7_64x256} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$cell]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$cell]
}

# UNCLOCKED REGISTERS
check_setup -no_clock > $out/unclocked.txt
set unclocked 0
set report [open $out/unclocked.txt]
regexp {There (?:is|are) (\d+) unclocked} [read $report] -> unclocked
close $report
figure unclocked_registers $unclocked
if {$unclocked} { fail "$unclocked register clock pins have no clock" }

# SLACK
proc slack_figure {name seconds} {
  if {abs($seconds) > 1e-3} {
    fail "$name: no path was timed"
    return
  }
  figure $name [ns $seconds]
  if {$seconds < 0} { fail "$name [ns $seconds] ns" }
}

slack_figure setup_slack_ns [sta::worst_slack_cmd max]
figure setup_tns_ns [ns [sta::total_negative_slack_cmd max]]
slack_figure hold_slack_ns [sta::worst_slack_cmd min]
figure hold_tns_ns [ns [sta::total_negative_slack_cmd min]]

report_checks -path_delay max -group_path_count 20 -format end > $out/setup_end.rpt
report_checks -path_delay min -group_path_count 20 -format end > $out/hold_end.rpt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/setup.rpt
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/hold.rpt

# SLICE BOUNDARY
set slice_inputs {}
set slice_outputs {}
foreach pin [get_pins -of_objects $slice_instances] {
  set name [$pin port_name]
  if {[regexp {^(clk_|rst_|scan_|test_mode|slice_id)} $name]} continue
  if {[get_property $pin direction] eq "input"} { lappend slice_inputs $pin } else { lappend slice_outputs $pin }
}

foreach {direction pins} [list into $slice_inputs out_of $slice_outputs] {
  foreach {check side} {setup max hold min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set worst 1.0
    foreach end $ends { set worst [expr {min($worst, [$end slack])}] }
    slack_figure boundary_${direction}_${check}_slack_ns $worst
    report_checks -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $out/boundary_${direction}_${check}.rpt
  }
}

# CLOCK ARRIVAL AT PORT REGISTERS
# Registers one stage from a functional port of the top or a slice pin that
# faces the spine, with the clock arrival at each (mean of early and late).
proc register_clock_pins {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_register_clock == 1"] {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return $found
}

proc arrival {clock_pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$clock_pin vertices] 0] rise $side]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> clock]} {
    return {}
  }
  return [list $clock [$path arrival]]
}

if {$mode eq "func"} {
  set top_in [get_ports {voxel_valid voxel_x* voxel_y* voxel_z* voxel_index* voxel_query* feat_valid feat_camera*
    feat_addr* feat_data* fused_ready ring_in_valid ring_in_data*}]
  set top_out [get_ports {voxel_ready feat_ready fused_valid fused_index* fused_views* fused_data* ring_in_ready
    ring_out_valid ring_out_data*}]
  set levels [dict create top [register_clock_pins [concat \
    [get_fanout -from $top_in -endpoints_only -flat] [get_fanin -to $top_out -startpoints_only -flat]]]]
  foreach slice $slices {
    set into {}
    set out_of {}
    foreach pin [concat $slice_inputs $slice_outputs] {
      if {[get_full_name [$pin instance]] ne $slice} continue
      if {[get_property $pin direction] eq "input"} { lappend into $pin } else { lappend out_of $pin }
    }
    dict set levels $slice [register_clock_pins [concat \
      [get_fanout -from $into -endpoints_only -flat] [get_fanin -to $out_of -startpoints_only -flat]]]
  }

  set table [open $out/port_registers.tsv w]
  puts $table "level\tclock\tregister\tarrival_ns"
  set counted 0
  dict for {level pins} $levels {
    dict for {name clock_pin} $pins {
      set late [arrival $clock_pin max]
      set early [arrival $clock_pin min]
      if {![llength $late] || ![llength $early]} continue
      puts $table "$level\t[lindex $late 0]\t$name\t[ns [expr {([lindex $late 1] + [lindex $early 1]) / 2}]]"
      incr counted
    }
  }
  close $table
  figure port_registers $counted
  if {!$counted} { fail "no port register has a propagated clock" }

  if {$corner eq "SS"} { source flow/checks/port_budgets.tcl }
}

finish
