# Each spine pin's worst setup path is split at the pin. The arrival at the
# slice's first cell (inputs) or at its driver (outputs) counts from the mean
# clock arrival that the budgets use, and the other side gets what is left of
# the cycle after that arrival and the path's slack.

proc leaf_pins {pin slice side kind} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {![$other is_leaf] || [string match $slice/* [get_full_name $other]] != ($side eq "inside")} continue
    if {($kind eq "load" && [$other is_load]) || ($kind eq "driver" && [$other is_driver])} {
      lappend found $other
    }
  }
  $pins finish
  return $found
}

proc late_arrival {pin} {
  set worst {}
  foreach transition {rise fall} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] $transition max]
    if {$path eq "NULL"} continue
    set arrival [$path arrival]
    if {$worst eq "" || $arrival > $worst} { set worst $arrival }
  }
  return $worst
}

proc mean_arrival {clock_pin} {
  set late [arrival $clock_pin max]
  set early [arrival $clock_pin min]
  if {![llength $late] || ![llength $early]} { return {} }
  return [expr {([lindex $late 1] + [lindex $early 1]) / 2}]
}

# REFERENCE
set reference_key [lsearch -inline [array names ::clock_arrival::chosen] clk_core,*]
set reference_pin [get_pins -quiet [join [lrange [split $reference_key ,] 1 end] ,]]
set reference {}
if {$reference_pin ne ""} { set reference [mean_arrival $reference_pin] }
if {$reference eq ""} {
  fail "port budgets: no clock arrival at the clk_core reference register"
  return
}
figure port_budget_reference_ns [ns $reference]

# The cycle less the setup uncertainty, as the budgets split it.
set cycle [expr {[get_property [get_clocks clk_core] period] * 1e-12 - 27e-12}]

# PINS
# Slack at a vertex needs the required times, which reports find on their own.
sta::find_requireds
set table [open $out/port_budgets.tsv w]
puts $table "slice\tpin\tdirection\ttop_ps\tslice_ps\tslack_ps"
set budget_pins 0
set budget_misses 0
foreach pin [concat $slice_inputs $slice_outputs] {
  set name [$pin port_name]
  if {![regexp {^(bcast_|fwr_|res_|hit_|full_flag)} $name]} continue
  set slice [get_full_name [$pin instance]]
  set direction [get_property $pin direction]

  # Inputs are read at the slice's first cells, outputs at the slice's driver.
  # The path's slack is the worst at the loads past the pin.
  if {$direction eq "input"} {
    set timed [leaf_pins $pin $slice inside load]
    set ends $timed
  } else {
    set timed [leaf_pins $pin $slice inside driver]
    set ends [leaf_pins $pin $slice outside load]
  }
  set arrival {}
  foreach leaf $timed {
    set value [late_arrival $leaf]
    if {$value ne "" && ($arrival eq "" || $value > $arrival)} { set arrival $value }
  }
  set slack {}
  foreach leaf $ends {
    set path [sta::vertex_worst_slack_path [lindex [$leaf vertices] 0] max]
    if {$path eq "NULL"} continue
    set value [$path slack]
    if {$slack eq "" || $value < $slack} { set slack $value }
  }
  if {$arrival eq "" || $slack eq ""} {
    incr budget_misses
    continue
  }
  set split [expr {$arrival - $reference}]
  set rest [expr {$cycle - $split - $slack}]
  if {$direction eq "input"} {
    set top_side $split
    set slice_side $rest
  } else {
    set top_side $rest
    set slice_side $split
  }
  puts $table [format "%s\t%s\t%s\t%.1f\t%.1f\t%.1f" $slice $name $direction \
    [expr {$top_side * 1e12}] [expr {$slice_side * 1e12}] [expr {$slack * 1e12}]]
  incr budget_pins
}
close $table
figure port_budget_pins $budget_pins
if {$budget_misses} { fail "port budgets: $budget_misses pins have no arrival at a cell past them" }
if {!$budget_pins} { fail "port budgets: no slice pin was split" }
