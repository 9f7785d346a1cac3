# LEVEL SETTINGS
# The ECO scripts serve both levels. A stage sets what differs at its level in
# the environment, and the slice's value stands where it sets nothing.
proc ::eco_setting {name args} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  if {[llength $args]} {
    return [lindex $args 0]
  }
  error "eco: $name is not set"
}

# Ports whose names match any of patterns, in the block's order.
proc ::eco_ports {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found $bterm
        break
      }
    }
  }
  return $found
}

# ROUTED PARASITICS
# The slice reads its SPEF once for both corners. With ECO_SPEF_BY_CORNER set
# it is read for each corner, as sign-off and the top's stage report read it.
# An empty name keeps the placement estimates, which only a trial on a stage
# before routing may use.
proc ::eco_read_spef {spef} {
  if {$spef eq ""} {
    puts "eco: no SPEF given, every net keeps its placement estimate"
    return
  }
  if {![info exists ::env(ECO_SPEF_BY_CORNER)]} {
    read_spef $spef
    return
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# CONSTRAINTS AND PARASITICS
# The constraints count each port budget from the register nearest the mean
# clock arrival (at_mean_arrival), picked when they are read. Read before any
# parasitics, the pick rests on clock latencies without wires: on the mended
# base top's ECO (626e247, the window step's result) it named
# u_fusion.u_weighted_sum.chosen[4][22], whose late clock stood 92 ps after the
# voxel count register's, and the voxel_valid path into that register read
# -17.1 ps setup at SS and +26.3 ps hold at FF; read after the extraction, as
# sign-off reads them, they name sample_buffer[1][542], and the same path reads
# +33.9 ps and -8.5 ps. With ECO_SDC_AFTER_PARASITICS set (the top's ECO), a
# step reads the constraints once its parasitics are in and then the
# parasitics again, since the constraints' loads change the timing; without it
# (the slice's signed-off ECO) the constraints are read first, as before.
proc ::eco_constraints_first {} {
  if {![info exists ::env(ECO_SDC_AFTER_PARASITICS)]} {
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
  }
}
proc ::eco_constraints_after_parasitics {parasitics} {
  if {[info exists ::env(ECO_SDC_AFTER_PARASITICS)]} {
    read_sdc $::env(ECO_SDC)
    set_propagated_clock [all_clocks]
    uplevel #0 $parasitics
  }
}
