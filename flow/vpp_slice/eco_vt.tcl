source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source [file dirname [info script]]/eco_settings.tcl
::eco_constraints_first
set block [ord::get_db_block]
set db [ord::get_db]

# ROUTED PARASITICS
# The step reads its own extraction of the routed database (the flow's route,
# or the full ECO's route of every net), which equals sign-off's on the same
# database. A Vt swap keeps the
# cell's footprint and pins, so no wire changes and the extraction stays valid.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF_OUTPUT)
::eco_read_spef $::env(ECO_SPEF_OUTPUT)
::eco_constraints_after_parasitics {::eco_read_spef $::env(ECO_SPEF_OUTPUT)}

# The master of the same cell in flavour, or "" where the cell has it already.
proc ::vt_flavour {inst flavour} {
  if {![regexp {^(.+_ASAP7_75t_)(L|R|SL)$} [[$inst getMaster] getName] -> stem current]} {
    return ""
  }
  set master [$::db findMaster ${stem}$flavour]
  if {$current eq $flavour || $master eq "NULL"} {
    return ""
  }
  return $master
}

proc ::vt_report {label} {
  set clock_pins 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > $::vt_clock_limit} {
      incr clock_pins
    }
  }
  puts [format "eco vt %s: setup %.1f ps, hold %.1f ps, slew pins over %d, clock pins over %d" $label \
    [worst_slack -max] [worst_slack -min] [llength [::vt_slew_pins $::vt_slew_limit]] $clock_pins]
}

# {pin slew}: signal pins over limit ps at any corner.
proc ::vt_slew_pins {limit} {
  set found {}
  foreach pin [get_pins -hierarchical *] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit} {
      lappend found [list $pin $slew]
    }
  }
  return $found
}

# Each batch moves to SLVT, which is kept only if hold stays at least where it
# was or at 0, or to RVT, kept only if setup does.
proc ::vt_swap {insts {flavour SL}} {
  set side [expr {$flavour eq "SL" ? "-min" : "-max"}]
  set before [worst_slack $side]
  set swapped {}
  foreach inst $insts {
    set master [::vt_flavour $inst $flavour]
    if {$master eq ""} {
      continue
    }
    lappend swapped [list $inst [$inst getMaster]]
    $inst swapMaster $master
  }
  if {[worst_slack $side] < min($before, 0.0)} {
    foreach entry $swapped {
      lassign $entry inst master
      $inst swapMaster $master
    }
    return 0
  }
  return [llength $swapped]
}

# The cells of a path that a swap may change, in path order: signal cells that
# are neither macros nor clock gates.
proc ::vt_path_cells {end} {
  set cells {}
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {[[$iterm getNet] getSigType] ne "SIGNAL"} {
      continue
    }
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]} {
      dict set cells [$inst getName] $inst
    }
  }
  return [dict values $cells]
}

# SLEW
# The route took some nets of the placement well past their estimate (a two-load
# net from 170 to 429 ps at SS), so the drivers of pins over the limit less a
# margin move to the SLVT flavour of the same cell.
set ::vt_slew_limit 320.0
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set ::vt_clock_limit $::env(ECO_CLOCK_SLEW)
} else {
  set ::vt_clock_limit $::env(SLICE_CLOCK_SLEW)
}
set slew_margin 20.0
::vt_report before
for {set round 1} {$round <= 3} {incr round} {
  set drivers {}
  foreach entry [::vt_slew_pins [expr {$::vt_slew_limit - $slew_margin}]] {
    set net [[sta::sta_to_db_pin [lindex $entry 0]] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set count [::vt_swap [dict values $drivers]]
  puts "eco vt: slew round $round, $count drivers swapped"
  if {$count == 0} {
    break
  }
}

# Where the driver is SLVT already, its loads move to RVT, whose inputs carry
# about 7% less capacitance, as long as setup holds.
set loads {}
foreach entry [::vt_slew_pins $::vt_slew_limit] {
  set net [[sta::sta_to_db_pin [lindex $entry 0]] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && ![[$inst getMaster] isBlock]} {
      dict set loads [$inst getName] $inst
    }
  }
}
puts "eco vt: slew loads, [::vt_swap [dict values $loads] R] cells to RVT"

# CLOCK PIN SLEW
# The route also replaced the clock wires, and sign-off then read 78.8 ps at TT
# on 16 register clock pins against 60. A clock net whose register pins see more
# than the level's bound at SS (ECO_CLOCK_SLEW, else the slice's
# SLICE_CLOCK_SLEW) gets the SLVT flavour of its driver.
for {set round 1} {$round <= 2} {incr round} {
  set drivers {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] <= $::vt_clock_limit} {
      continue
    }
    foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [$iterm getInst]
      }
    }
  }
  set count [::vt_swap [dict values $drivers]]
  puts "eco vt: clock round $round, $count clock drivers swapped"
  if {$count == 0} {
    break
  }
}

# SETUP
# The cells of each path that misses setup by less than the margin move to SLVT,
# its registers among them: on the final revision's ECO the last two misses ran
# through SLVT logic alone, from and to LVT registers (-5.9 ps).
# With ECO_VT_SETUP_EACH_PATH set (the top's ECO), each path is swapped and
# judged on its own, as in the hold rounds below: on the mended base top's ECO
# (36264df) the paths under the margin, taken at once, included voxel port
# paths whose hold buffers then cost hold, and the round swapped nothing at
# -36.9 ps. The slices keep the batch of their signed-off builds.
set setup_margin 5.0
set setup_each_path [expr {[info exists ::env(ECO_VT_SETUP_EACH_PATH)] && $::env(ECO_VT_SETUP_EACH_PATH)}]
for {set round 1} {$round <= 5} {incr round} {
  # The cells of every path are read before any swap, since a swap retimes
  # the paths that were found.
  set groups {}
  foreach end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $setup_margin] {
    lappend groups [::vt_path_cells $end]
  }
  if {!$setup_each_path} {
    set groups [list [lsort -unique [concat {*}$groups]]]
  }
  set count 0
  set paths 0
  foreach group $groups {
    set swapped [::vt_swap $group]
    if {$swapped} {
      incr count $swapped
      incr paths
    }
  }
  if {$setup_each_path} {
    puts "eco vt: setup round $round, $count cells swapped on $paths paths"
  } else {
    puts "eco vt: setup round $round, $count cells swapped"
  }
  if {$count == 0} {
    break
  }
}

# HOLD
# The route also moved hold: the final revision's first ECO left 10 SRAM write
# data inputs at -11.7 ps at FF after its route. The cells of each path whose
# hold slack is below the margin, its launching register among them, move
# to the RVT flavour, which is slower, as long as setup holds. Clock cells and
# macros stay. Sign-off read two scan inputs at -3.8 ps where this step, without
# a margin, had read +1.0 ps (final revision, 198f114 clone).
# Each path is swapped and judged on its own: taken all at once, the paths
# under the margin brought one whose swap cost setup, and the whole round was
# undone (final revision, 198f114 clone: 0 cells swapped, hold stayed -11.9 ps).
set hold_margin 5.0
for {set round 1} {$round <= 3} {incr round} {
  # The cells of every path are read before any swap, since a swap retimes
  # the paths that were found.
  set groups {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $hold_margin] {
    lappend groups [::vt_path_cells $end]
  }
  set count 0
  set paths 0
  foreach group $groups {
    set swapped [::vt_swap $group R]
    if {$swapped} {
      incr count $swapped
      incr paths
    }
  }
  puts "eco vt: hold round $round, $count cells swapped on $paths paths"
  if {$count == 0} {
    break
  }
}
# CELL BY CELL
# With ECO_VT_CELL_ROUND set (the top's ECO), each path that still misses
# setup or hold tries each of its cells in each other flavour, one at a time.
# A swap stays when the endpoint's missing side gains, its other side stays
# at least where it was or at 1 ps, and neither worst slack of the block falls
# below where it was or 0. The voxel port paths of the mended base top's ECO
# missed setup by up to 4.2 ps with 1.6 to 5 ps of hold to spare at FF, and one
# missed hold by 0.65 ps with 62 ps of setup (36264df): a whole path's swap
# cost the other side too much, while a cell's can move a path by less.
# ECO_VT_BLOCK_SETUP_MARGIN (ps) asks as much setup of paths that end on a
# hardened block's pin: the top reads those on the block's views, and flat
# timing of the signed-off base top (a23f7ed) read one of them 1.0 ps short
# where the views gave it at least +0.3 ps.
proc ::vt_endpoint_slacks {pin} {
  return [list [get_property $pin slack_max] [get_property $pin slack_min]]
}

if {[info exists ::env(ECO_VT_CELL_ROUND)] && $::env(ECO_VT_CELL_ROUND)} {
  set other_margin 1.0
  set block_margin [expr {[info exists ::env(ECO_VT_BLOCK_SETUP_MARGIN)] ? $::env(ECO_VT_BLOCK_SETUP_MARGIN) : 0.0}]
  # The paths are read first and judged after: a trial that queried slacks
  # while it went through the path ends of find_timing_paths ended in an
  # OpenSTA abort (a vector index out of range) in this round.
  set found {}
  foreach side {max min} {
    set limit [expr {$side eq "max" ? max($block_margin, 0.0) : 0.0}]
    foreach end [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $limit] {
      lappend found [list $side [[$end path] pin] [::vt_path_cells $end]]
    }
  }
  set ends {}
  foreach entry $found {
    lassign $entry side pin cells
    set target 0.0
    if {$side eq "max" && ![$pin is_top_level_port]
        && [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      set target $block_margin
    }
    if {[get_property $pin [expr {$side eq "max" ? "slack_max" : "slack_min"}]] < $target} {
      lappend ends [list $side $pin $target $cells]
    }
  }
  set kept 0
  foreach entry $ends {
    lassign $entry side pin target cells
    set index [expr {$side eq "max" ? 0 : 1}]
    foreach inst $cells {
      foreach flavour {SL L R} {
        set before [::vt_endpoint_slacks $pin]
        if {[lindex $before $index] >= $target} {
          break
        }
        set master [::vt_flavour $inst $flavour]
        if {$master eq ""} {
          continue
        }
        set setup_before [worst_slack -max]
        set hold_before [worst_slack -min]
        set old [$inst getMaster]
        $inst swapMaster $master
        set after [::vt_endpoint_slacks $pin]
        set other [expr {1 - $index}]
        if {[lindex $after $index] > [lindex $before $index]
            && [lindex $after $other] >= min([lindex $before $other], $other_margin)
            && [worst_slack -max] >= min($setup_before, 0.0)
            && [worst_slack -min] >= min($hold_before, 0.0)} {
          incr kept
          break
        }
        $inst swapMaster $old
      }
    }
  }
  puts "eco vt: cell by cell, [llength $ends] paths tried, $kept cells swapped"
}
::vt_report after

# PATCHES
# The extraction above drops the router's patch wires from the block in
# memory, and a database written from it read 7,300 corner spacing misses in
# sign-off's routing check (clean build at b579991). The swaps are therefore
# applied to a fresh copy of the routed database, which is the one written.
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(ECO_INPUT)
set fresh_block [[$fresh getChip] getBlock]
set applied 0
foreach inst [$block getInsts] {
  set other [$fresh_block findInst [$inst getName]]
  if {$other eq "NULL"} {
    error "eco vt: [$inst getName] is not in $::env(ECO_INPUT)"
  }
  set name [[$inst getMaster] getName]
  if {[[$other getMaster] getName] ne $name} {
    set master [$fresh findMaster $name]
    if {$master eq "NULL" || ![$other swapMaster $master]} {
      error "eco vt: $name could not replace [[$other getMaster] getName] on [$inst getName]"
    }
    incr applied
  }
}
if {[llength [$fresh_block getInsts]] != [llength [$block getInsts]]} {
  error "eco vt: the routed database and the swapped block differ in their cells"
}
puts "eco vt: $applied swaps written on the routed database"
odb::write_db $fresh $::env(ECO_OUTPUT)
