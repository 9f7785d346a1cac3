# CLOCK NET SPLIT
# In the first routed slice the clock pin slew miss sat on one net: a BUFx24
# of the tree, beside its dummy load, drove six registers 43 um right and 40 um
# up (83 um of wire), which no larger driver mends; the SRAMs, hung on the
# nearest leaf of the register tree 35 to 83 um away, see the same long wires.
# For each clock net whose register or SRAM clock pins see more than the limit
# at the slow corner, the pins over the limit are grouped by place (within
# 20 um of a group's first pin), and each group moves to a new buffer halfway
# between the driver and the group's centre, so that each half of the wire is
# half as long. A net that is still over is split again, for at most three
# rounds. Needs the procedures of clock_slew.tcl.
proc ::clock_split {limit master_name} {
  set count 0
  for {set round 1} {$round <= 3} {incr round} {
    set split [::clock_split_round $limit $master_name $count]
    puts "clock split: round $round, $split buffers"
    if {$split == 0} {
      break
    }
    incr count $split
  }
  return $count
}

proc ::clock_split_round {limit master_name first} {
  set count $first
  set reach [ord::microns_to_dbu 20]
  foreach entry [::clock_slew_violators $limit] {
    lassign $entry driver name slew
    if {$driver eq ""} {
      puts "clock split: $name ([format %.1f $slew] ps) has no cell driver"
      continue
    }
    set output ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal]} {
        set output $iterm
      }
    }
    lassign [$output getAvgXY] found driver_x driver_y
    # {seed_x seed_y {pins} sum_x sum_y}
    set groups {}
    foreach pin [get_pins -of_objects [get_nets $name]] {
      if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $limit} {
        continue
      }
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] seed_x seed_y pins sum_x sum_y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $reach} {
          lset groups $index [list $seed_x $seed_y [concat $pins [list $pin]] \
            [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $x $y [list $pin] $x $y]
      }
    }
    foreach group $groups {
      lassign $group seed_x seed_y pins sum_x sum_y
      set x [expr {($driver_x + $sum_x / [llength $pins]) / 2}]
      set y [expr {($driver_y + $sum_y / [llength $pins]) / 2}]
      insert_buffer -buffer_cell $master_name -load_pins $pins \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clock_split_$count -net_name clock_split_${count}_net
      puts "clock split: $name [format %.1f $slew] ps, [llength $pins] pins to clock_split_$count at\
        [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]] um"
      incr count
    }
  }
  return [expr {$count - $first}]
}
