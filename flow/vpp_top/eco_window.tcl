# TWO-SIDED PORT PATHS
# A top input's budget counts from a reference register, and a port path gets no
# reconvergence credit against it, so each side pays the derates on the whole
# clock latency: the voxel inputs need about 58 ps of data path at FF and may
# take about 200 ps at SS (38c7fa6 top, tree stage). The flow's hold buffers,
# BUFx2 in RVT, take 2.6 times as long at SS as at FF on these paths, and repair
# stops there with setup and hold missed on the same inputs (RSZ-0064). By the
# kit's tables a BUFx2 in SLVT takes 1.67 times as long at SS as at FF, against
# 1.90 in RVT. On each port path that misses either side, this step moves the
# path's buffers to SLVT where setup misses, and puts SLVT buffers in front of
# a register whose hold misses for as long as its setup still holds.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(SLICE_HOOKS)/eco_settings.tcl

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

# One SLVT buffer in front of a data pin; returns the new instance.
proc ::window_insert {endpoint} {
  set iterm [sta::sta_to_db_pin [get_pins $endpoint]]
  set net_before [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  set name window_hold_[incr ::window_count]
  insert_buffer -buffer_cell $::window_cell -load_pins [list $endpoint] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name $name -net_name ${name}_net
  # The new buffer is the one that now drives the data pin; the tool may
  # number its name.
  set buffer "NULL"
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set buffer [$other getInst]
    }
  }
  if {[$iterm getNet] eq $net_before || $buffer eq "NULL"
      || [[$buffer getMaster] getName] ne $::window_cell} {
    error "eco window: no new buffer in front of $endpoint"
  }
  return $buffer
}

proc ::window_remove {buffer} {
  # remove_buffers with no match would take out every buffer in the block.
  set found [get_cells [$buffer getName]]
  if {[llength $found] != 1} {
    error "eco window: buffer [$buffer getName] not found"
  }
  remove_buffers $found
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

# HOLD SIDE
# Each register whose port path misses hold gets SLVT buffers in front of its
# data pin, one at a time, while its setup slack stays above the margin. A
# buffer that takes setup below it comes out again; the path's own buffers then
# move to SLVT, which gives back more setup at SS than it costs hold at FF, and
# the register gets another try. The swaps can cost a register that shares
# those buffers its hold, so the ports' hold misses are read twice.
set ::window_count 0
set added 0
set moved 0
set stopped {}
for {set pass 1} {$pass <= 2} {incr pass} {
  set stopped {}
  foreach entry [::window_ends min] {
    lassign $entry endpoint cells
    set pin [get_pins $endpoint]
    set path_swapped 0
    for {set step 0} {$step < 10} {incr step} {
      lassign [::window_slacks $pin] setup hold
      if {$hold >= $::window_hold_margin} {
        break
      }
      set buffer [::window_insert $endpoint]
      lassign [::window_slacks $pin] new_setup new_hold
      if {$new_setup >= $::window_setup_margin && $new_hold > $hold} {
        incr added
        continue
      }
      ::window_remove $buffer
      if {$path_swapped} {
        lappend stopped $endpoint
        break
      }
      set path_swapped 1
      set count [::window_swap $cells]
      incr moved $count
      if {!$count} {
        lappend stopped $endpoint
        break
      }
    }
  }
  puts "eco window: pass $pass, $added SLVT buffers added and $moved buffers moved to SLVT in all,\
    [llength $stopped] registers stopped by setup"
}
foreach endpoint [lrange $stopped 0 9] {
  lassign [::window_slacks [get_pins $endpoint]] setup hold
  puts [format "eco window: stopped at %s, setup %.1f ps, hold %.1f ps" $endpoint $setup $hold]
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
