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

# INPUT EDGES
# write_timing_model gives each setup and hold arc as one number, taken at the
# edges that the constraints put on the data pin and the clock pin. Taken at the
# 100 ps edge that each data pin is held to, a setup arc was about 25 ps too
# pessimistic where the top delivers a fast edge, and a hold arc taken at 10 ps
# too pessimistic where it delivers a slow one; the clock pins had no edge at
# all, where the top's tree delivers about 9 ps at FF and 16 ps at SS. The model
# is therefore written at several edges of both, and each constraint becomes a
# table over the clock pin's edge and the data pin's edge, which the top's
# timing reads at the edges it delivers. The data edges are 10, 25 and 50 ps and
# the constraints' input transition, which is each data pin's limit (100 ps at
# the slice). The clock-to-output arcs are tables over load only, so they are taken
# at the slower clock edge in the slow and typical views (a later launch for
# setup) and at the faster one in the fast view (an earlier launch for hold).
set clock_edges {5 20}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_ports [get_full_name $source]]
  }
}
set output_clock_edge [lindex $clock_edges [expr {$corner eq "fast" ? 0 : "end"}]]

# DERATES
# write_timing_model leaves out the constraints' timing derates: its arcs come
# out the same with and without them (base slice at the fast corner: the hold
# arc of bcast_query[8] is 118.7 ps either way, while the slice's own hold slack
# there moves by 13.3 ps). The top then read hold into the slices 12.5 ps better
# than flat timing did. Each arc gets the amount by which the derates move the
# worst slack through its pin at that edge: setup and hold arcs of inputs, and
# the clock-to-output arcs of outputs, at the late paths' figure in the slow and
# typical views and at the early paths' figure in the fast view, whose arcs the
# top uses for hold. The offset is one figure a pin, edge and data edge, added
# to every entry of a clock-to-output arc's table (a table over load).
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
proc derate_offsets {derates} {
  set derated [port_slacks]
  unset_timing_derate
  set underated [port_slacks]
  foreach command $derates {
    uplevel #0 $command
  }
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
  return $offsets
}
# The derate commands are taken again from the constraints after each reading
# without them.
set derates {}
set constraints [open $::env(ABSTRACT_SDC)]
foreach line [split [read $constraints] \n] {
  if {[regexp {^\s*set_timing_derate\s} $line]} {
    lappend derates [string trim $line]
  }
}
close $constraints
if {![llength $derates]} {
  error "no set_timing_derate in $::env(ABSTRACT_SDC)"
}

# INPUT TRANSITION LIMITS
# Each data pin gets the constraints' input transition as its limit. The top's
# repair then buffers its nets to the slice's pins, and its sign-off checks them.
set limits [dict create]
foreach port [all_inputs -no_clocks] {
  set slew [expr {max([get_property $port slew_max_rise], [get_property $port slew_max_fall])}]
  if {$slew <= 0} {
    error "input [get_full_name $port] has no input transition"
  }
  dict set limits [get_full_name $port] [format %.1f $slew]
}
set limit [lsort -unique -real [dict values $limits]]
if {[llength $limit] != 1 || $limit <= 50} {
  error "the data inputs' input transitions are $limit ps; the views take one limit over 50 ps"
}
set edges [list 10 25 50 [format %g $limit]]

# One line of a Liberty file, read by the passes below: pin, related pin,
# timing type and table are carried from line to line.
proc liberty_line {line stateVar} {
  upvar $stateVar state
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
    dict set state pin $name
    dict set state indent $indent
    dict set state related ""
    dict set state type ""
    dict set state table ""
    dict set state opened 1
    return pin
  }
  set opened [dict get $state opened]
  dict set state opened 0
  if {$opened && [regexp {^\s*direction : input;$} $line]} {
    return direction
  }
  if {[regexp {^\s*timing\(\) \{$} $line]} {
    dict set state related ""
    dict set state type ""
    dict set state table ""
    return timing
  }
  if {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
    dict set state related $related
    return related
  }
  if {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
    dict set state type $type
    return type
  }
  if {[dict get $state type] ne "" &&
      [regexp {^(\s*)(rise_constraint|fall_constraint|cell_rise|cell_fall)\(([^)]*)\) \{$} $line -> indent table template]} {
    dict set state table $table
    dict set state template $template
    return table
  }
  if {[dict get $state table] ne "" && [regexp {^\s*values\(} $line]} {
    if {![regexp {\);\s*$} $line]} {
      error "pin [dict get $state pin]: the [dict get $state table] table spreads over several lines"
    }
    return values
  }
  if {[regexp {^\s*(rise_transition|fall_transition)\(} $line]} {
    dict set state table ""
  }
  return other
}
proc new_state {} {
  return [dict create pin "" indent "" related "" type "" table "" template "" opened 0]
}
proc quoted_numbers {line} {
  set head [string first \" $line]
  set tail [string last \" $line]
  set numbers {}
  foreach value [split [string range $line [expr {$head + 1}] [expr {$tail - 1}]] ,] {
    lappend numbers [string trim $value]
  }
  return $numbers
}

# The setup and hold arcs of one model, by pin, related pin, timing type and table.
proc constraint_arcs {path} {
  set library [open $path]
  set lines [split [read $library] \n]
  close $library
  set state [new_state]
  set arcs [dict create]
  foreach line $lines {
    set kind [liberty_line $line state]
    if {$kind eq "values" && [string match *_constraint [dict get $state table]]} {
      if {[dict get $state template] ne "scalar"} {
        error "pin [dict get $state pin]: the model's constraint is a table, not a scalar"
      }
      set key [list [dict get $state pin] [dict get $state related] [dict get $state type] [dict get $state table]]
      dict set arcs $key [lindex [quoted_numbers $line] 0]
    }
  }
  return $arcs
}

# MODELS AT EACH EDGE
set arcs [dict create]
set offsets [dict create]
foreach clock_edge $clock_edges {
  set_input_transition $clock_edge $clock_ports
  foreach edge $edges {
    set_input_transition $edge [all_inputs -no_clocks]
    set model $out/${design}_${corner}_edge${clock_edge}_$edge.lib
    write_timing_model -library_name ${design}_$corner $model
    dict set arcs $clock_edge $edge [constraint_arcs $model]
    dict set offsets $clock_edge $edge [derate_offsets $derates]
    if {$clock_edge != $output_clock_edge || $edge != [lindex $edges end]} {
      file delete $model
    }
  }
}
set base $out/${design}_${corner}_edge${output_clock_edge}_[lindex $edges end].lib

# The property whose offset an arc takes, and the sign, by timing type and table.
proc arc_offset {offsets port type table} {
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
  if {![dict exists $offsets $port $property]} {
    error "pin $port has a $type arc but no $property through it"
  }
  return [expr {$sign * [dict get $offsets $port $property]}]
}

# LIBERTY REWRITE
# The model at the largest data edge and the clock edge of the outputs is the
# base: its clock-to-output arcs take that model's offsets, its constraints
# become tables over both edges, and its clock pins' insertion delays, which the
# top's tree balances against, stay as written.
set library [open $base]
set lines [split [read $library] \n]
close $library
file delete $base
set template ${design}_input_edge
set state [new_state]
set limited 0
set tables 0
set shifted 0
set templated 0
set report [open $out/${design}_${corner}_derate.txt w]
puts $report "# pin related_pin timing_type table offset_ps: rows by clock edge ([join $clock_edges {, }] ps), columns by data edge ([join $edges {, }] ps)"
set text {}
foreach line $lines {
  if {!$templated && [regexp {^(\s*)lu_table_template\(} $line -> indent]} {
    lappend text "${indent}lu_table_template($template) \{" \
      "${indent}  variable_1 : related_pin_transition;" \
      "${indent}  variable_2 : constrained_pin_transition;" \
      "${indent}  index_1(\"[join $clock_edges {, }]\");" \
      "${indent}  index_2(\"[join $edges {, }]\");" "${indent}\}"
    set templated 1
  }
  set kind [liberty_line $line state]
  set pin [dict get $state pin]
  set type [dict get $state type]
  set table [dict get $state table]
  if {$kind eq "direction" && [dict exists $limits $pin]} {
    lappend text $line "[dict get $state indent]  max_transition : [dict get $limits $pin];"
    incr limited
    continue
  }
  if {$kind eq "table" && $type in {min_clock_tree_path max_clock_tree_path}} {
    dict set state table ""
  } elseif {$kind eq "table" && [string match *_constraint $table]} {
    if {[dict get $state template] ne "scalar"} {
      error "pin $pin: the model's constraint is a table, not a scalar"
    }
    regsub {\(scalar\)} $line "($template)" line
  } elseif {$kind eq "values" && [string match *_constraint $table]} {
    set key [list $pin [dict get $state related] $type $table]
    set rows {}
    set shifts {}
    foreach clock_edge $clock_edges {
      set values {}
      foreach edge $edges {
        if {![dict exists $arcs $clock_edge $edge $key]} {
          error "the model at $clock_edge and $edge ps has no $table of type $type on $pin"
        }
        set offset [arc_offset [dict get $offsets $clock_edge $edge] $pin $type $table]
        lappend values [format %.5f [expr {[dict get $arcs $clock_edge $edge $key] + $offset}]]
        lappend shifts [format %.2f $offset]
      }
      lappend rows "\"[join $values {, }]\""
    }
    puts $report "$pin [dict get $state related] $type $table [join $shifts { }]"
    regsub {values\(.*\);} $line "values([join $rows {, }]);" line
    incr tables
  } elseif {$kind eq "values" && $type in {rising_edge falling_edge}} {
    set offset [arc_offset [dict get $offsets $output_clock_edge [lindex $edges end]] $pin $type $table]
    set values {}
    foreach value [quoted_numbers $line] {
      lappend values [format %.5f [expr {$value + $offset}]]
    }
    puts $report "$pin [dict get $state related] $type $table [format %.2f $offset]"
    regsub {values\(.*\);} $line "values(\"[join $values {, }]\");" line
    incr shifted
  }
  lappend text $line
}
close $report
if {!$templated} {
  error "the model has no lu_table_template to put the edge template beside"
}
if {$limited != [dict size $limits]} {
  error "limits written on $limited of [dict size $limits] data inputs"
}
if {!$tables || !$shifted} {
  error "constraint tables $tables, clock-to-output arcs $shifted: the model has none of one kind"
}
set library [open $out/${design}_$corner.lib w]
puts -nonewline $library [join $text \n]
close $library
puts "abstract: max_transition on $limited data inputs, $tables constraints over [llength $clock_edges] clock and [llength $edges] data edges, $shifted clock-to-output tables"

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
