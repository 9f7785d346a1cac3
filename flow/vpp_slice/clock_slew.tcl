# CLOCK PIN SLEW
# Sign-off holds every clock pin to 60 ps at TT. In the first routed slice a
# branch of a gated tree drove eight registers spread over 43 x 40 um, and 18 of
# its pins reached 80 ps at TT. Here, once the tree is built, each driver of a
# clock net whose loads see more than SLICE_CLOCK_SLEW ps at the slow corner
# (placement estimate) is moved one drive strength up, round by round, until
# no net is over or the largest size is reached.
set ::clock_slew_sizes {
  BUF {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  ICG {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}

proc ::clock_slew_next_master {master_name} {
  if {![regexp {^((BUF|ICG)x[0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> size family suffix]} {
    return ""
  }
  set sizes [dict get $::clock_slew_sizes $family]
  set index [lsearch -exact $sizes $size]
  if {$index < 0 || $index == [llength $sizes] - 1} {
    return ""
  }
  return [[ord::get_db] findMaster "[lindex $sizes [expr {$index + 1}]]_$suffix"]
}

# {driver net worst}: each clock net's driver whose clock-pin loads see more
# than limit ps, with the worst slew there.
proc ::clock_slew_violators {limit} {
  set worst [dict create]
  foreach pin [get_pins -quiet {*/CLK */clk}] {
    set slew [get_property $pin slew_max]
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 1]} {
      dict set worst $name [list $net $slew]
    }
  }
  set found {}
  dict for {name entry} $worst {
    lassign $entry net slew
    if {$slew <= $limit} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    lappend found [list $driver $name $slew]
  }
  return $found
}

proc ::clock_slew_repair {limit} {
  for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set violators [::clock_slew_violators $limit]
    puts "clock slew: round $round, [llength $violators] clock nets over $limit ps at the slow corner"
    set changed 0
    foreach entry $violators {
      lassign $entry driver name slew
      if {$driver eq ""} {
        puts "clock slew: $name ([format %.1f $slew] ps) has no cell driver"
        continue
      }
      set master [::clock_slew_next_master [[$driver getMaster] getName]]
      if {$master eq "" || $master eq "NULL"} {
        puts "clock slew: $name ([format %.1f $slew] ps) driven by [[$driver getMaster] getName], no larger size"
        continue
      }
      puts "clock slew: $name [format %.1f $slew] ps, [$driver getName] [[$driver getMaster] getName] to [$master getName]"
      $driver swapMaster $master
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
}
