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
