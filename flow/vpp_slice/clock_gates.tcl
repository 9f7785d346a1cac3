# CLOCK GATE TAPS
# The tree is built without insertion delay, so the clock gates sit at its
# leaves beside the registers, and a gated register sees its gate and the gate's
# own subtree on top of the leaf arrival. Each gate is moved up its branch, to
# the tree net whose arrival brings its registers' mean nearest to the mean of
# the ungated registers. The tree builder would instead hold every ungated
# register back behind delay buffers to meet the latest gated subtree.
if {[info commands ::clock_arrival::latencies] eq ""} {
  source /opt/signoff/sdc.tcl
}

# Registers clocked from the output pin, through buffers, as a dict of
# instance names.
proc ::clock_registers_below {output} {
  set found {}
  set frontier [list [$output getNet]]
  while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set output [$inst findITerm Y]
        if {[[$inst getMaster] isSequential]} {
          dict set found [$inst getName] 1
        } elseif {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set frontier $next
  }
  return $found
}

# {net arrival_ps}, from the net at the pin up to the net that the tree's first
# buffer drives, with the slow arrival at each net's driver.
proc ::clock_gate_branch {inst clock pin} {
  set branch {}
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set times [::clock_arrival::at_vertex [lindex [[get_pins [$inst getName]/Y] vertices] 0] rise]
    lappend branch [list $net [expr {[dict get $times $clock slow] * 1e12}]]
    set net [[$inst findITerm A] getNet]
  }
  return $branch
}

# A new tree buffer on net, placed at the fraction ::clock_gate_place of the
# way from the net's driver to x y.
proc ::clock_gate_buffer {net x y} {
  set block [ord::get_db_block]
  set name clock_gate_tap_[incr ::clock_gate_count]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $::clock_gate_cell] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $output
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found driver_x driver_y
    }
  }
  set fraction $::clock_gate_place
  $inst setLocation [expr {int($driver_x + $fraction * ($x - $driver_x))}] \
    [expr {int($driver_y + $fraction * ($y - $driver_y))}]
  $inst setPlacementStatus PLACED
  return $inst
}

set ::clock_gate_cell BUFx24_ASAP7_75t_L
set ::clock_gate_place 0.5
set ::clock_gate_count 0
# First guess of a tap buffer's delay with its wire to the gates, at the slow
# corner, and the reach within which gates on one net share a tap buffer.
set ::clock_gate_step 35.0
set ::clock_gate_reach 25.0

# Each unit is {pin registers}: a gate's clock pin until the gate is moved,
# then the input of the tap buffer that it shares with its neighbours.
proc ::clock_gate_taps {clock} {
  set block [ord::get_db_block]
  set units {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set registers [::clock_registers_below [$inst findITerm GCLK]]
    if {[dict size $registers]} {
      lappend units [list [$inst findITerm CLK] $registers]
    }
  }
  set reach [ord::microns_to_dbu $::clock_gate_reach]

  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $all $clock]} {
      return
    }
    set arrivals {}
    dict for {pin corners} [dict get $all $clock] {
      dict set arrivals [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners slow] * 1e12}]
    }
    set ungated $arrivals
    foreach unit $units {
      foreach name [dict keys [lindex $unit 1]] {
        dict unset ungated $name
      }
    }
    if {![dict size $ungated]} {
      return
    }
    set target [expr {[tcl::mathop::+ {*}[dict values $ungated]] / [dict size $ungated]}]

    # MOVES
    # {net pins registers x y} for each new tap buffer, gates joined by place.
    set moved 0
    set worst 0.0
    set groups {}
    set kept {}
    foreach unit $units {
      lassign $unit pin registers
      set values {}
      foreach name [dict keys $registers] {
        if {[dict exists $arrivals $name]} {
          lappend values [dict get $arrivals $name]
        }
      }
      if {![llength $values]} {
        lappend kept $unit
        continue
      }
      set late [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
      set gate [string match ICG* [[[$pin getInst] getMaster] getName]]
      set extra [expr {$gate ? $::clock_gate_step : 0.0}]
      set branch [::clock_gate_branch [$pin getInst] $clock [[$pin getMTerm] getName]]
      set here [lindex $branch 0 1]
      set best 0
      set best_error [expr {abs($late)}]
      for {set index 1} {$index < [llength $branch]} {incr index} {
        set error [expr {abs($late - ($here - [lindex $branch $index 1] - $extra))}]
        if {$error < $best_error} {
          set best $index
          set best_error $error
        }
      }
      set worst [expr {max($worst, $best_error)}]
      if {$best == 0} {
        lappend kept $unit
        continue
      }
      incr moved
      set net [lindex $branch $best 0]
      if {!$gate} {
        $pin disconnect
        $pin connect $net
        lappend kept $unit
        continue
      }
      lassign [$pin getAvgXY] found x y
      set joined 0
      for {set index 0} {$index < [llength $groups]} {incr index} {
        lassign [lindex $groups $index] group_net pins group_registers group_x group_y
        if {$group_net eq $net && abs($x - $group_x) + abs($y - $group_y) <= $reach} {
          lset groups $index [list $net [concat $pins [list $pin]] [dict merge $group_registers $registers] \
            $group_x $group_y]
          set joined 1
          break
        }
      }
      if {!$joined} {
        lappend groups [list $net [list $pin] $registers $x $y]
      }
    }

    # TAP BUFFERS
    foreach group $groups {
      lassign $group net pins registers
      set sum_x 0
      set sum_y 0
      foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set buffer [::clock_gate_buffer $net [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
      foreach pin $pins {
        $pin disconnect
        $pin connect [[$buffer findITerm Y] getNet]
      }
      lappend kept [list [$buffer findITerm A] $registers]
    }
    set units $kept
    puts [format "clock gates %s round %d: ungated mean %.1f ps, %d moved up, %d tap buffers, worst %.1f ps off" \
      $clock $round $target $moved [llength $groups] $worst]
    if {!$moved} {
      break
    }
  }
}
