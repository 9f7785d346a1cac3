source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
set hooks [file dirname [info script]]
source $hooks/eco_settings.tcl
::eco_constraints_first
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Fillers leave no room for new cells, so they come out here and go back
# after routing.
remove_fillers

# CELLS BEFORE THE EDITS
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

if {$mode eq "func"} {
  # SCAN OUTPUT BUFFERS
  # The chains are stitched after the flow buffers its ports, so each scan
  # output still came straight from its last flop.
  foreach bterm [::eco_ports [::eco_setting ECO_SCAN_OUTPUTS scan_out*]] {
    set driver_master ""
    foreach iterm [[$bterm getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_master [[[$iterm getInst] getMaster] getName]
      }
    }
    if {[string match BUF* $driver_master]} {
      continue
    }
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name "[string map {[ _ ] {}} [$bterm getName]]_eco_buffer"
  }
}

# PARASITICS
# Nets that the repairs below edit lose their extracted parasitics, and
# placement estimates stand in for them. Without the estimate they would
# time with no wire at all.
estimate_parasitics -placement
::eco_read_spef [::eco_setting ECO_SPEF]
::eco_constraints_after_parasitics {
  estimate_parasitics -placement
  ::eco_read_spef [::eco_setting ECO_SPEF]
}

if {$mode eq "func"} {
  # TEST MODE FAN-OUT
  # A flow that held test_mode at 0 never buffered its net to every clock
  # gate's SE pin, so it is released here for slew repair.
  # Both flows leave it free from the placement on (SLICE_TEST_MODE_FREE,
  # TOP_TEST_PINS_FREE), and then this repair finds the fan-out already buffered.
  set test_mode_free [expr {[info exists ::env(SLICE_TEST_MODE_FREE)] || [info exists ::env(TOP_TEST_PINS_FREE)]}]
  if {!$test_mode_free} {
    unset_case_analysis [get_ports test_mode]
  }
  repair_design -slew_margin 10
  if {!$test_mode_free} {
    set_case_analysis 0 [get_ports test_mode]
  }

  # CLOCK PIN SLEW
  # Sign-off holds clock pins to 60 ps at TT. The bound here is the same
  # 60 ps at SS on the routed wires, which leaves room for the new nets that
  # the SPEF does not hold yet.
  source $hooks/clock_slew.tcl
  source $hooks/clock_split.tcl
  ::clock_split 60 [::eco_setting ECO_CLOCK_SPLIT_CELL BUFx12f_ASAP7_75t_L]

  # The slice's route that follows replaces every wire, and on the b7831f0
  # slice it took 5% of the endpoints within 60 ps of their limit 43 ps or more
  # below this repair's reading. The 45 ps margin covers that share. A route of
  # the changed nets alone keeps the other wires and sets its own margin.
  repair_timing -setup -setup_margin [::eco_setting ECO_SETUP_MARGIN 45] -repair_tns 100
  repair_timing -hold -hold_margin 5
} else {
  repair_timing -hold -hold_margin 5
}

# LEGALIZATION
# Only new and resized cells may move. A routed run whose legalizer moved
# 900 um of cells in all had their nets routed again, and three of them came
# back at twice their length (slice run of 0979b75, -84 ps at an SRAM input).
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
