source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef $::env(ECO_SPEF)
set block [ord::get_db_block]

# Fillers leave no room for new cells, so they come out here and go back
# after routing.
remove_fillers

# PIN SIGNATURES
# Every net whose pins change is routed again, so the signature of each net is
# written before the first edit.
proc net_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName] [[$inst getMaster] getName] [$inst getLocation] [[$iterm getMTerm] getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

if {$mode eq "func"} {
  set channel [open $::env(ECO_SIGNATURES) w]
  puts $channel [net_signatures $block]
  close $channel

  # SCAN OUTPUT BUFFERS
  # The chains are stitched after the flow buffers its ports, so each scan
  # output still came straight from its last flop.
  foreach bterm [$block getBTerms] {
    if {[string match "scan_out*" [$bterm getName]]} {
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

  # TEST MODE FAN-OUT
  # A flow that held test_mode at 0 never buffered its net to every clock
  # gate's SE pin, so it is released here for slew repair.
  # The flow leaves it free from the placement on (SLICE_TEST_MODE_FREE), and
  # then this repair finds the fan-out already buffered.
  if {![info exists ::env(SLICE_TEST_MODE_FREE)]} {
    unset_case_analysis [get_ports test_mode]
  }
  repair_design -slew_margin 10
  if {![info exists ::env(SLICE_TEST_MODE_FREE)]} {
    set_case_analysis 0 [get_ports test_mode]
  }

  # CLOCK PIN SLEW
  # Sign-off holds clock pins to 60 ps at TT. The bound here is the same
  # 60 ps at SS on the routed wires, which leaves room for the new nets that
  # the SPEF does not hold yet.
  source $::env(SLICE_HOOKS)/clock_slew.tcl
  source $::env(SLICE_HOOKS)/clock_split.tcl
  ::clock_split 60 BUFx12f_ASAP7_75t_L

  repair_timing -setup -setup_margin 5 -repair_tns 100
  repair_timing -hold -hold_margin 5
} else {
  repair_timing -hold -hold_margin 5
}

detailed_placement
check_placement
global_connect
write_db $::env(ECO_OUTPUT)
