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
set library [open $out/${design}_$corner.lib]
set lines [split [read $library] \n]
close $library
set pin ""
set limited 0
set text {}
foreach line $lines {
  lappend text $line
  if {[regexp {^(\s*)pin\("([^"]+)"\) \{$} $line -> indent name]} {
    set pin $name
  } elseif {$pin ne "" && [regexp {^\s*direction : input;$} $line] && [dict exists $limits $pin]} {
    lappend text "$indent  max_transition : [dict get $limits $pin];"
    incr limited
    set pin ""
  } else {
    set pin ""
  }
}
if {$limited != [dict size $limits]} {
  error "limits written on $limited of [dict size $limits] data inputs"
}
set library [open $out/${design}_$corner.lib w]
puts -nonewline $library [join $text \n]
close $library
puts "abstract: max_transition on $limited data inputs"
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
