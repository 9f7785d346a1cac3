set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)

# LIBRARIES OF ONE CORNER
# One corner a session, or every view gets the slow clock-to-output.
source [file dirname [info script]]/corner_libraries.tcl

# BLOCK
read_db $::env(ABSTRACT_ODB)
set design [[ord::get_db_block] getName]
set ::env(SLICE_TIMING_VIEW) 1
read_sdc $::env(ABSTRACT_SDC)
source $kit/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# VIEWS
# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# DERATES
# write_timing_model leaves out the constraints' timing derates: its arcs come
# out the same with and without them (base slice at the fast corner: the hold
# arc of bcast_query[8] is 118.7 ps either way, while the slice's own hold slack
# there moves by 13.3 ps). The top then read hold into the slices 12.5 ps better
# than flat timing did. Each arc gets the amount by which the derates move the
# worst slack through its pin: setup and hold arcs of inputs, and the
# clock-to-output arcs of outputs, at the late paths' figure in the slow and
# typical views and at the early paths' figure in the fast view, whose arcs the
# top uses for hold. The offset is one figure a pin and edge, added to every
# entry of the arc's table.
proc port_slacks {} {
  set slacks [dict create]
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
      dict set slacks [get_full_name $port] $property [get_property $port $property]
    }
  }
  return $slacks
}
proc unbounded {slack} {
  return [expr {$slack eq "" || abs($slack) > 1e20}]
}
set derated [port_slacks]
unset_timing_derate
set underated [port_slacks]
set offsets [dict create]
dict for {port properties} $derated {
  dict for {property slack} $properties {
    set free [dict get $underated $port $property]
    if {[unbounded $slack] && [unbounded $free]} continue
    if {[unbounded $slack] || [unbounded $free]} {
      error "$port $property is $slack with the derates and $free without them"
    }
    dict set offsets $port $property [expr {$free - $slack}]
  }
}

# INPUT TRANSITION LIMITS
# The model's setup and hold arcs are scalars taken at the constraints' input
# transition, so each data pin gets that transition as its limit. The top's
# repair then buffers its nets to the slice's pins, and its sign-off checks them.
set limits [dict create]
foreach port [all_inputs -no_clocks] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  if {$slew <= 0} {
    error "input [get_full_name $port] has no input transition"
  }
  dict set limits [get_full_name $port] [format %.1f $slew]
}

# LIBERTY REWRITE
# The property whose offset an arc's table takes, and the sign, by timing type
# and table.
proc arc_offset {port type table} {
  # The clock pins' insertion delays are what the top's tree balances against,
  # and the top derates its own side: they stay as written.
  if {$type in {min_clock_tree_path max_clock_tree_path}} {
    return 0
  }
  set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]
  switch -glob -- $type {
    setup_* - recovery_* { set property slack_max_$edge; set sign 1 }
    hold_* - removal_* { set property slack_min_$edge; set sign 1 }
    rising_edge - falling_edge {
      if {$::corner eq "fast"} {
        set property slack_min_$edge; set sign -1
      } else {
        set property slack_max_$edge; set sign 1
      }
    }
    default { error "pin $port has an arc of type $type, which the derate step does not know" }
  }
  if {![dict exists $::offsets $port $property]} {
    error "pin $port has a $type arc but no $property through it"
  }
  return [expr {$sign * [dict get $::offsets $port $property]}]
}
proc shift_values {line offset} {
  set head [string range $line 0 [string first \" $line]]
  set tail [string range $line [string last \" $line] end]
  set numbers {}
  foreach value [split [string range $line [string length $head] end-[string length $tail]] ,] {
    lappend numbers [format %.5f [expr {[string trim $value] + $offset}]]
  }
  return "$head[join $numbers {, }]$tail"
}

set library [open $out/${design}_$corner.lib]
set lines [split [read $library] \n]
close $library
set pin ""
set opened 0
set type ""
set table ""
set offset 0
set limited 0
set shifted 0
set report [open $out/${design}_${corner}_derate.txt w]
puts $report "# pin timing_type table offset_ps"
set text {}
foreach line $lines {
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
    set pin $name
    set type ""
    set table ""
    set opened 1
    lappend text $line
    continue
  }
  # The direction line follows the pin line.
  if {$opened && [regexp {^\s*direction : input;$} $line] && [dict exists $limits $pin]} {
    set opened 0
    lappend text $line "$indent  max_transition : [dict get $limits $pin];"
    incr limited
    continue
  }
  set opened 0
  if {$pin ne "" && [regexp {^\s*timing_type : (\S+);$} $line -> type]} {
    lappend text $line
    continue
  }
  if {$type ne "" && [regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall)\(} $line -> table]} {
    set offset [arc_offset $pin $type $table]
    if {$offset == 0} {
      set table ""
      lappend text $line
      continue
    }
    puts $report "$pin $type $table [format %.2f $offset]"
    lappend text $line
    continue
  }
  if {$table ne "" && [regexp {^\s*values\(} $line]} {
    if {![regexp {\);\s*$} $line]} {
      error "pin $pin: the $table table spreads over several lines"
    }
    lappend text [shift_values $line $offset]
    incr shifted
    set table ""
    continue
  }
  if {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
    set table ""
  }
  lappend text $line
}
close $report
if {$limited != [dict size $limits]} {
  error "limits written on $limited of [dict size $limits] data inputs"
}
if {!$shifted} {
  error "no arc took a derate offset"
}
set library [open $out/${design}_$corner.lib w]
puts -nonewline $library [join $text \n]
close $library
puts "abstract: max_transition on $limited data inputs, derate offsets on $shifted tables"

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef

  # The netlist leaves out taps, decaps and fill, which have only supply pins,
  # as the flow's own final netlist does. The platform models only the RVT ones.
  set physical {}
  foreach lef_library [[ord::get_db] getLibs] {
    foreach master [$lef_library getMasters] {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$design.v
}
