# TWO-SIDED PORT PATHS
# A top input's budget counts from a reference register, and a port path gets no
# reconvergence credit against it, so each side pays the derates on the whole
# clock latency: the voxel inputs need about 58 ps of data path at FF and may
# take about 200 ps at SS (38c7fa6 top, tree stage). The flow's hold buffers,
# BUFx2 in RVT, take 2.6 times as long at SS as at FF on these paths, and repair
# stops there with setup and hold missed on the same inputs (RSZ-0064). By the
# kit's tables a BUFx2 in SLVT takes 1.67 times as long at SS as at FF, against
# 1.90 in RVT. This step moves the buffers of port paths that miss setup to
# SLVT, and repairs hold with SLVT buffers alone, as long as setup still holds.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(SLICE_HOOKS)/eco_settings.tcl
::eco_constraints_first
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]

remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# A trial on a database before routing has no SPEF, and its clock wires are
# estimated on M5 as the tree was built (report.tcl).
if {[::eco_setting ECO_SPEF] eq ""} {
  set_wire_rc -clock -layer M5
}
estimate_parasitics -placement
::eco_read_spef [::eco_setting ECO_SPEF]
::eco_constraints_after_parasitics {
  estimate_parasitics -placement
  ::eco_read_spef [::eco_setting ECO_SPEF]
}

set ::window_cell BUFx2_ASAP7_75t_SL
set ::window_hold_margin 3.0
set ::window_setup_margin 3.0

# Worst setup and hold slack at a register's data pin, in the constraints' ps.
proc ::window_slacks {pin} {
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

# The port paths that miss a side, as {endpoint cells}: the register's data pin
# and the cells of the path, read before any edit retimes the paths.
proc ::window_ends {side} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 2000 -endpoint_path_count 1 \
      -slack_max 0] {
    set start [get_property $end startpoint]
    if {![$start is_top_level_port]} {
      continue
    }
    set endpoint [get_property $end endpoint]
    if {[$endpoint is_top_level_port]} {
      continue
    }
    set cells {}
    foreach pin [[$end path] pins] {
      if {![$pin is_top_level_port]} {
        lappend cells [[sta::sta_to_db_pin $pin] getInst]
      }
    }
    lappend found [list [get_full_name $endpoint] [lsort -unique $cells]]
  }
  return $found
}

proc ::window_report {label} {
  puts [format "eco window %s: setup %.1f ps, hold %.1f ps, port paths missing setup %d, hold %d" $label \
    [worst_slack -max] [worst_slack -min] \
    [llength [::window_ends max]] [llength [::window_ends min]]]
}

::window_report before

# The master of a buffer in SLVT, or "" for any other cell or one in SLVT already.
proc ::window_slvt {inst} {
  if {![regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem]} {
    return ""
  }
  set master [$::db findMaster ${stem}SL]
  return [expr {$master eq "NULL" ? "" : $master}]
}

# Moves the buffers among cells to SLVT and returns how many moved.
proc ::window_swap {cells} {
  set swapped 0
  foreach inst $cells {
    set master [::window_slvt $inst]
    if {$master ne ""} {
      $inst swapMaster $master
      incr swapped
    }
  }
  return $swapped
}

# SETUP SIDE
# The buffers on a port path that misses setup move to SLVT. Where a buffer is
# shared with a register whose hold then misses, the hold side below puts its
# own delay in front of that register.
set swapped 0
foreach entry [::window_ends max] {
  incr swapped [::window_swap [lindex $entry 1]]
}
puts "eco window: $swapped buffers on port paths missing setup moved to SLVT"

# After a swap by database the repair below stops on the extracted parasitics
# (EST-0104), so they are read again first.
proc ::window_parasitics {} {
  if {[::eco_setting ECO_SPEF] eq ""} {
    return
  }
  estimate_parasitics -placement
  ::eco_read_spef [::eco_setting ECO_SPEF]
}
::window_parasitics

# HOLD SIDE
# The tool's own hold repair, with BUFx2 in SLVT as its only buffer, puts the
# delay in front of the registers that miss hold while every setup slack stays
# above the margin (insert_buffer refuses extracted parasitics, EST-0104, on
# the routed top). Where setup stops it, the buffers of the port paths that
# still miss hold move to SLVT, which gives back more setup at SS than it costs
# hold at FF, and the repair runs again.
set others {}
foreach cell [get_lib_cells */BUF*] {
  set name [get_name $cell]
  if {$name ne $::window_cell} {
    lappend others $cell
  }
}
set_dont_use $others
set moved 0
for {set round 1} {$round <= 3} {incr round} {
  repair_timing -hold -hold_margin $::window_hold_margin -setup_margin $::window_setup_margin
  set ends [::window_ends min]
  puts "eco window: hold round $round, [llength $ends] port paths still miss hold"
  if {![llength $ends]} {
    break
  }
  set count 0
  foreach entry $ends {
    incr count [::window_swap [lindex $entry 1]]
  }
  incr moved $count
  puts "eco window: hold round $round, $count of their buffers moved to SLVT"
  if {!$count} {
    break
  }
  ::window_parasitics
}
foreach entry [lrange [::window_ends min] 0 9] {
  lassign [::window_slacks [get_pins [lindex $entry 0]]] setup hold
  puts [format "eco window: still short at %s, setup %.1f ps, hold %.1f ps" [lindex $entry 0] $setup $hold]
}
::window_report after

# LEGALIZATION
# Only new and swapped cells may move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
