# The written stage constraints no longer source the arrival measure that the committed ones use.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# SLICE INSERTION DELAY
# A slice's view gives the spread of its clock tree as the min and max clock tree paths of each
# clock pin. Their middle stands for the slice's mean register arrival, from which its port
# budgets count.
proc ::top_slice_insertion {lib_file clock} {
  set stream [open $lib_file]
  set text [read $stream]
  close $stream
  if {![regexp {time_unit\s*:\s*"1ps"} $text]} {
    error "balance: $lib_file is not in ps"
  }
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    error "balance: no pin $clock in $lib_file"
  }
  set end [string first "pin(" $text [expr {$start + 5}]]
  set pin_text [string range $text $start $end]
  set values {}
  foreach side {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.eE+]+)"\)} $side]
    if {![regexp $pattern $pin_text -> value]} {
      error "balance: no ${side}_clock_tree_path on $clock in $lib_file"
    }
    lappend values $value
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

proc ::top_slice_lib {corner} {
  set variable [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
  foreach file $::env($variable) {
    if {[string match *vpp_slice_* [file tail $file]]} {
      return $file
    }
  }
  error "balance: no slice view among $variable"
}

# ARRIVALS
# Register latencies in ps by corner, from the same measure that places the port budgets.
proc ::top_register_latencies {clock} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set found {}
  if {![dict exists $all $clock]} {
    return $found
  }
  dict for {pin corners} [dict get $all $clock] {
    dict for {corner seconds} $corners {
      dict lappend found $corner [expr {$seconds * 1e12}]
    }
  }
  return $found
}

proc ::top_pin_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times $clock $corner] * 1e12}]
}

proc ::top_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# SLACK BY CORNER
proc ::top_slack_summary {report} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts $report [format "setup_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene max]}]]
    puts $report [format "setup_tns_%s_ps %.1f" $corner [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}]]
    puts $report [format "hold_wns_%s_ps %.1f" $corner [expr {1e12 * [sta::worst_slack_scene $scene min]}]]
  }
}

# CLOCK ARRIVALS
# Top register latencies by clock and corner, and each slice's registers against their mean. The
# slice figure is its clock pin's arrival plus the insertion delay that its view gives.
proc ::top_clock_summary {report} {
  foreach clock {clk_core clk_ring} {
    set latencies [::top_register_latencies $clock]
    foreach corner {slow fast} {
      set values [dict get $latencies $corner]
      set mean [::top_mean $values]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $report [format "%s_%s_latency_ps mean %.1f min %.1f max %.1f skew %.1f" \
        $clock $corner $mean $low $high [expr {$high - $low}]]
      set insertion [::top_slice_insertion [::top_slice_lib $corner] $clock]
      set offsets {}
      for {set index 0} {$index < 6} {incr index} {
        set arrival [::top_pin_arrival u_slice_$index/$clock $clock $corner]
        lappend offsets [format %.1f [expr {$arrival + $insertion - $mean}]]
      }
      puts $report [format "%s_%s_slice_insertion_ps %.1f offsets_ps %s" $clock $corner $insertion \
        [join $offsets " "]]
    }
  }
}
