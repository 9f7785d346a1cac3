# SPARE HOLD BUFFERS AND SLEW AT SLICE PINS ON THE ROUTED TOP
# The top's hold repairs (the flow's, and the ECO's functional and window
# steps) judge a port path on placement estimates for the nets that they
# change, and count its budget from the register that stood nearest the mean
# clock arrival when each read the constraints. On the final top's ECO route
# (final revision record) a voxel query path came out with nine BUFx2 in SLVT,
# each net of the chain about 2.5 fF where the estimate had 0.5 fF: -19.5 ps
# setup at SS and +37.3 ps hold at FF. This step reads the Vt step's database on
# its extraction, and a port path that still misses setup loses hold buffers
# (cells that the hold repair named hold*), one at a time, the one that leaves
# the most hold first, until its setup slack reaches the margin below, while
# the hold that it leaves at every register it feeds stays above the hold
# margin. The hold left is the worst hold slack through the buffer's input less
# its delay at the fast corner, read as the latest growth of the earliest
# arrival from its input to its loads.
#
# The same step first sizes up the buffers that drive a pin over its slew
# limit, as OpenSTA's max slew check reads it: the slices' data inputs allow
# 100 ps, and after the final top's ECO routes (final revision record) two
# hold buffers of the window step, BUFx2 in SLVT, drove 20 to 24 fF to
# u_slice_5's feature write pins at 113 to 137 ps, and a BUFx5 drove a query
# bit to two slices at up to 115 ps, which sign-off failed. The
# Vt step's own slew round reads every pin against one limit of 320 ps and
# does not see them. A driver takes the smallest larger buffer of its flavour
# that brings every load under the limit less 5 ps while the hold slack at its
# loads stays above the hold margin; the sized cells are legalized with every
# other cell locked. Where nothing changes, the database is passed on
# unchanged, byte for byte, and the top's ECO ends with it.
#
# Inputs: ECO_INPUT (the Vt step's database), ECO_SPEF (its extraction),
# ECO_SDC, ECO_OUTPUT.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(SLICE_HOOKS)/eco_settings.tcl
::eco_constraints_first
set block [ord::get_db_block]
set db [ord::get_db]
::eco_read_spef $::env(ECO_SPEF)
::eco_constraints_after_parasitics {::eco_read_spef $::env(ECO_SPEF)}

set ::spare_setup_margin 10.0
set ::spare_hold_margin 3.0

# The port paths that miss setup, as {endpoint {cell names}}, read before any
# removal deletes cells that other paths list.
proc ::spare_ends {} {
  set found {}
  foreach end [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0] {
    if {![[get_property $end startpoint] is_top_level_port]} {
      continue
    }
    set endpoint [get_property $end endpoint]
    if {[$endpoint is_top_level_port]} {
      continue
    }
    set cells {}
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend cells [[[sta::sta_to_db_pin $pin] getInst] getName]
      }
    }
    lappend found [list [get_full_name $endpoint] [lsort -unique $cells]]
  }
  return $found
}

proc ::spare_min_arrival {pin} {
  return [expr {min([get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}]
}

# The hold slack that taking the buffer out would leave, or "" where it has
# no bounded hold slack or drives a port.
proc ::spare_hold_left {inst} {
  set input [get_pins [$inst getName]/A]
  set slack [get_property $input slack_min]
  if {$slack eq "" || abs($slack) > 1e20} {
    return ""
  }
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]]} {
    return ""
  }
  set start [::spare_min_arrival $input]
  set delay 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $inst} {
      continue
    }
    set load [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set delay [expr {max($delay, [::spare_min_arrival $load] - $start)}]
  }
  return [expr {$slack - $delay}]
}

# The nets that a removal changed leave the extraction, and are estimated from
# placement (flow/scripts/spef_without.py, as the ECO's extraction step).
set ::spare_changed {}
set ::spare_without [file join [file dirname [info script]] .. scripts spef_without.py]
proc ::spare_parasitics {} {
  set list [file rootname $::env(ECO_OUTPUT)]_changed.txt
  set out [open $list w]
  puts $out [join [lsort -unique $::spare_changed] \n]
  close $out
  set spef [file rootname $::env(ECO_OUTPUT)].spef
  exec python3 $::spare_without --spef $::env(ECO_SPEF) --nets $list --out $spef
  estimate_parasitics -placement
  ::eco_read_spef $spef
}

# SLEW AT PINS WITH A LIMIT
# The pins that OpenSTA's max slew check reads over their limit, as {pin slew limit}.
proc ::spare_slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew]} {
      lappend found [list $pin $slew $limit]
    }
  }
  return $found
}
set ::spare_buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set ::spare_slew_margin 5.0
# The worst slew over the limit less the margin at the net's loads that have a
# limit, and the worst hold slack at its loads.
proc ::spare_net_loads {net limits} {
  set over -1e30
  set hold 1e30
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    if {[dict exists $limits $name]} {
      set over [expr {max($over, [get_property $pin slew_max] - ([dict get $limits $name] - $::spare_slew_margin))}]
    }
    set slack [get_property $pin slack_min]
    if {$slack ne "" && abs($slack) < 1e20} {
      set hold [expr {min($hold, $slack)}]
    }
  }
  return [list $over $hold]
}
set sized {}
set limits [dict create]
set nets [dict create]
foreach entry [::spare_slew_violators] {
  lassign $entry name slew limit
  dict set limits $name $limit
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  dict set nets [[$iterm getNet] getName] [$iterm getNet]
}
dict for {net_name net} $nets {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_(L|R|SL)$} [[$driver getMaster] getName] -> size flavour]} {
    puts "eco spare: $net_name over its slew limit, driven by no buffer that the step sizes"
    continue
  }
  set original [$driver getMaster]
  set chosen ""
  foreach larger [lrange $::spare_buffer_sizes [expr {[lsearch $::spare_buffer_sizes $size] + 1}] end] {
    set master [$::db findMaster ${larger}_ASAP7_75t_$flavour]
    if {$master eq "NULL"} {
      continue
    }
    $driver swapMaster $master
    lassign [::spare_net_loads $net $limits] over hold
    if {$over <= 0 && $hold >= $::spare_hold_margin} {
      set chosen $master
      break
    }
  }
  if {$chosen eq ""} {
    $driver swapMaster $original
    puts "eco spare: $net_name over its slew limit, and no larger buffer brings it under with hold kept"
    continue
  }
  lappend sized [$driver getName]
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend ::spare_changed [[$iterm getNet] getName]
    }
  }
  puts [format "eco spare: %s from %s to %s on %s (slew over the limit less the margin %.1f ps, hold %.1f ps)" \
    [$driver getName] [$original getName] [$chosen getName] $net_name $over $hold]
}
if {[llength $sized]} {
  remove_fillers
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $sized} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  ::spare_parasitics
}
puts "eco spare: [llength $sized] drivers sized up for the slew limits of their loads"

set removed 0
foreach entry [::spare_ends] {
  set endpoint [get_pins [lindex $entry 0]]
  while {[get_property $endpoint slack_max] < $::spare_setup_margin} {
    set best ""
    set best_left ""
    foreach name [lindex $entry 1] {
      set inst [$block findInst $name]
      if {![string match hold* $name] || $inst eq "NULL"} {
        continue
      }
      if {![regexp {^BUFx[0-9a-z]+_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
        continue
      }
      set left [::spare_hold_left $inst]
      if {$left eq "" || $left < $::spare_hold_margin} {
        continue
      }
      if {$best eq "" || $left > $best_left} {
        set best $name
        set best_left $left
      }
    }
    if {$best eq ""} {
      break
    }
    set inst [$block findInst $best]
    foreach term {A Y} {
      lappend ::spare_changed [[[$inst findITerm $term] getNet] getName]
    }
    puts [format "eco spare: %s off %s (setup %.1f ps, hold left %.1f ps)" $best [lindex $entry 0] \
      [get_property $endpoint slack_max] $best_left]
    remove_buffers $best
    if {[$block findInst $best] ne "NULL"} {
      error "eco spare: remove_buffers left $best in place"
    }
    incr removed
    ::spare_parasitics
  }
}
foreach entry [::spare_ends] {
  set endpoint [get_pins [lindex $entry 0]]
  puts [format "eco spare: still short at %s, setup %.1f ps, hold %.1f ps" [lindex $entry 0] \
    [get_property $endpoint slack_max] [get_property $endpoint slack_min]]
}
puts [format "eco spare: %d hold buffers taken off port paths missing setup; setup %.1f ps, hold %.1f ps" \
  $removed [worst_slack -max] [worst_slack -min]]
if {$removed || [llength $sized]} {
  write_db $::env(ECO_OUTPUT)
} else {
  file copy -force $::env(ECO_INPUT) $::env(ECO_OUTPUT)
}
