# CLOCK BALANCE
# The ungated registers are brought to the gated ones' mean first. Each slice's clock pin is then
# fed from the net that fed it before the tree, through a chain of buffers of its own, so that the
# slice's registers see the top registers' mean arrival. While a slice with the shortest chain is
# still late, the top tree is delayed at its root instead.
# BUFx12 stages every 60 um gave the west slices 7 stages of about 30 ps, and the root delay that
# followed them put four more stages in front of every top register, so the chains now take the
# largest buffer at twice the spacing.
set ::top_trunk_cell BUFx24_ASAP7_75t_L
set ::top_delay_cell BUFx4_ASAP7_75t_L
set ::top_balance_tolerance 13.0
set ::top_balance_count 0

proc ::top_place_at {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

proc ::top_new_buffer {cell} {
  set block [ord::get_db_block]
  set name top_balance_[incr ::top_balance_count]
  while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_clock] ne "NULL"} {
    set name top_balance_[incr ::top_balance_count]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_clock]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

# An instance's box (dbBox) has no centre method, unlike a port's Rect.
proc ::top_center {inst} {
  set box [$inst getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The driving pin of a net as {name x y}, a port or a cell's output.
proc ::top_source {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [list "[$inst getName]/[[$iterm getMTerm] getName]" {*}[::top_center $inst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [$bterm getName] [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
  error "balance: [$net getName] has no driver"
}

proc ::top_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# A slice's clock pin faces the spine, so its chain ends a few rows inside the spine.
proc ::top_pin_end {pin} {
  set inst [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set offset [expr {[$inst getOrient] eq "MX" ? 2.0 : -2.0}]
  return [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + $offset}]]
}

# Chain from net to pin with a buffer at least every segment um, along the driver's channel to
# the middle of the spine, then along the spine and on to the pin. A straight line would cross
# the slices.
set ::top_balance_segment 120.0

proc ::top_build_chain {net pin spine_y} {
  lassign [::top_source $net] name x0 y0
  lassign [::top_pin_end $pin] x1 y1
  set corners [list [list $x0 $y0] [list $x0 $spine_y] [list $x1 $spine_y] [list $x1 $y1]]
  set length [expr {abs($spine_y - $y0) + abs($x1 - $x0) + abs($y1 - $spine_y)}]
  set count [expr {max(1, int(ceil($length / $::top_balance_segment)))}]
  set input $net
  set chain {}
  for {set index 1} {$index <= $count} {incr index} {
    set along [expr {$length * $index / $count}]
    foreach {start finish} [list {*}[lrange $corners 0 1] {*}[lrange $corners 1 2] {*}[lrange $corners 2 3]] {
      lassign $start xa ya
      lassign $finish xb yb
      set leg [expr {abs($xb - $xa) + abs($yb - $ya)}]
      if {$along <= $leg + 1e-6} {
        set fraction [expr {$leg > 0 ? $along / $leg : 1.0}]
        set x [expr {$xa + ($xb - $xa) * $fraction}]
        set y [expr {$ya + ($yb - $ya) * $fraction}]
        break
      }
      set along [expr {$along - $leg}]
    }
    set buffer [::top_new_buffer $::top_trunk_cell]
    [$buffer findITerm A] connect $input
    ::top_place_at $buffer $x $y
    set input [[$buffer findITerm Y] getNet]
    lappend chain $buffer
  }
  $pin connect $input
  return $chain
}

# More buffers right in front of the pin.
proc ::top_lengthen {pin count} {
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    set buffer [::top_new_buffer $::top_delay_cell]
    $pin disconnect
    [$buffer findITerm A] connect $net
    $pin connect [[$buffer findITerm Y] getNet]
    ::top_place_at $buffer {*}[::top_pin_end $pin]
  }
}

# Takes out up to count buffers named like pattern right in front of the pin, and returns how many.
proc ::top_shorten {pin count {pattern top_balance_*}} {
  for {set index 0} {$index < $count} {incr index} {
    set net [$pin getNet]
    set driver [::top_driver_inst $net]
    if {$driver eq "NULL" || ![string match $pattern [$driver getName]] || [llength [$net getITerms]] != 2} {
      return $index
    }
    set upstream [[$driver findITerm A] getNet]
    $pin disconnect
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    $pin connect $upstream
  }
  return $count
}

# Count buffers in series between the net and every load that is not a slice chain.
proc ::top_delay_tree {net chains count} {
  for {set index 0} {$index < $count} {incr index} {
    set buffer [::top_new_buffer $::top_delay_cell]
    set delayed [[$buffer findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [[$iterm getInst] getName] in $chains} {
        continue
      }
      $iterm disconnect
      $iterm connect $delayed
    }
    [$buffer findITerm A] connect $net
    ::top_place_at $buffer {*}[lrange [::top_source $net] 1 2]
  }
}

# REGISTER GROUPS
# The ungated registers hang in groups under buffers of their own (pre_cts.tcl). The tree
# builder holds each group back behind delay buffers to meet the clock gates' subtrees, and
# overshot by 170 ps when they were one net. Those buffers are taken out, and each group is
# then delayed only as far as the gated registers' mean.

# The database escapes a bus index in an instance name (bank\[0\]) and the timer does not
# (bank[0]), so both sides are compared without escapes; compared as they were, every register
# with an index would have counted as gated.
proc ::top_plain_name {name} {
  return [string map {\\ {}} $name]
}

# Mean slow latency in ps of each group's registers, and of the gated registers under "gated".
proc ::top_group_means {clock members} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set values {}
  dict for {pin corners} [dict get $all $clock] {
    set name [::top_plain_name [get_full_name [$pin instance]]]
    set group [expr {[dict exists $members $name] ? [dict get $members $name] : "gated"}]
    dict lappend values $group [expr {[dict get $corners slow] * 1e12}]
  }
  set means {}
  dict for {group latencies} $values {
    dict set means $group [::top_mean $latencies]
  }
  return $means
}

proc ::top_balance_registers {clock} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match ${clock}_group_* [$inst getName]]} {
      lappend buffers $inst
    }
  }
  if {![llength $buffers]} {
    return
  }
  set removed 0
  set members {}
  foreach buffer $buffers {
    incr removed [::top_shorten [$buffer findITerm A] 1000 delaybuf_*]
    dict for {name found} [::clock_registers_below [$buffer findITerm Y]] {
      dict set members [::top_plain_name $name] [$buffer getName]
    }
  }
  estimate_parasitics -placement
  set means [::top_group_means $clock $members]
  set gated [dict get $means gated]
  set worst 0.0
  foreach buffer $buffers {
    set worst [expr {max($worst, abs([dict get $means [$buffer getName]] - $gated))}]
  }
  puts [format "Balance %s registers: %d groups, %d delay buffers out, gated %.0f ps, worst group %.0f ps off" \
    $clock [llength $buffers] $removed $gated $worst]

  # The first round goes two thirds of the way, as the step is still a guess.
  set step 20.0
  for {set round 0} {$round < 4} {incr round} {
    set moved {}
    foreach buffer $buffers {
      set name [$buffer getName]
      set short [expr {$gated - [dict get $means $name]}]
      set count [expr {int(round(($round == 0 ? 0.67 : 1.0) * abs($short) / $step))}]
      if {abs($short) <= $::top_balance_tolerance || $count < 1} {
        continue
      }
      if {$short > 0} {
        ::top_lengthen [$buffer findITerm A] $count
        dict set moved $name $count
      } else {
        dict set moved $name [expr {-[::top_shorten [$buffer findITerm A] $count]}]
      }
    }
    if {![dict size $moved]} {
      break
    }
    estimate_parasitics -placement
    set previous $means
    set means [::top_group_means $clock $members]
    set gained 0.0
    set count 0
    dict for {name buffers_moved} $moved {
      if {$buffers_moved != 0} {
        set gained [expr {$gained + abs([dict get $means $name] - [dict get $previous $name])}]
        incr count [expr {abs($buffers_moved)}]
      }
    }
    if {$count} {
      set step [expr {max(5.0, $gained / $count)}]
    }
    set gated [dict get $means gated]
    set worst 0.0
    foreach buffer $buffers {
      set worst [expr {max($worst, abs([dict get $means [$buffer getName]] - $gated))}]
    }
    puts [format "Balance %s registers round %d: %d groups moved, gated %.0f ps, worst group %.0f ps off" \
      $clock $round [dict size $moved] $gated $worst]
  }
}

# CLOCK GATES
# The tree builder balances the gates' subtrees against each other only coarsely: after routing at
# 198f114 the top's registers spread from 592.7 to 739.3 ps at SS about a 671.9 ps mean, and the
# voxel port registers under their gates came 60 ps early, past the port skew limit. Each gate
# whose registers' mean is early gets delay buffers in front of its clock pin, and a late gate
# loses the tree builder's delay buffers right in front of it, until it is within the tolerance
# of the mean of all the clock's registers. The ungated groups then follow the gated mean.
proc ::top_register_arrivals {clock} {
  set all [::clock_arrival::latencies [::clock_arrival::macros]]
  set arrivals {}
  if {![dict exists $all $clock]} {
    return $arrivals
  }
  dict for {pin corners} [dict get $all $clock] {
    dict set arrivals [::top_plain_name [get_full_name [$pin instance]]] [expr {[dict get $corners slow] * 1e12}]
  }
  return $arrivals
}

# Mean slow arrival of a unit's registers, or "" when none of them is on the clock.
proc ::top_unit_mean {arrivals names} {
  set values {}
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      lappend values [dict get $arrivals $name]
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [::top_mean $values]
}

proc ::top_balance_gates {clock} {
  set block [ord::get_db_block]
  set units {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set names [lmap name [dict keys [::clock_registers_below $output]] {::top_plain_name $name}]
    if {[llength $names]} {
      lappend units [list $inst $names]
    }
  }
  estimate_parasitics -placement
  set arrivals [::top_register_arrivals $clock]
  if {![llength $units] || ![dict size $arrivals]} {
    return
  }
  set step 20.0
  for {set round 0} {$round < 6} {incr round} {
    set target [::top_mean [dict values $arrivals]]
    set moved {}
    set before {}
    set worst 0.0
    foreach unit $units {
      lassign $unit inst names
      set mean [::top_unit_mean $arrivals $names]
      if {$mean eq ""} {
        continue
      }
      set off [expr {$mean - $target}]
      set worst [expr {max($worst, abs($off))}]
      set count [expr {int(round(($round == 0 ? 0.67 : 1.0) * abs($off) / $step))}]
      if {abs($off) <= $::top_balance_tolerance || $count < 1} {
        continue
      }
      set pin [$inst findITerm CLK]
      if {$off < 0} {
        ::top_lengthen $pin $count
        set buffers $count
      } else {
        set buffers [expr {-[::top_shorten $pin $count delaybuf_*]}]
      }
      if {$buffers != 0} {
        dict set moved [$inst getName] $buffers
        dict set before [$inst getName] $mean
      }
    }
    puts [format "Balance %s gates round %d: %d gates, mean %.0f ps, worst gate %.0f ps off, %d moved" \
      $clock $round [llength $units] $target $worst [dict size $moved]]
    if {![dict size $moved]} {
      break
    }
    estimate_parasitics -placement
    set arrivals [::top_register_arrivals $clock]
    set gained 0.0
    set count 0
    foreach unit $units {
      lassign $unit inst names
      set name [$inst getName]
      if {[dict exists $moved $name] && [dict get $moved $name] > 0} {
        set gained [expr {$gained + [::top_unit_mean $arrivals $names] - [dict get $before $name]}]
        incr count [dict get $moved $name]
      }
    }
    if {$count} {
      set step [expr {max(5.0, $gained / $count)}]
    }
  }
}

# ERRORS
# A slice's error is its registers' arrival less the top registers' mean, at the slow corner.
proc ::top_slice_errors {clock mean insertion} {
  set errors {}
  for {set index 0} {$index < 6} {incr index} {
    set arrival [::top_pin_arrival u_slice_$index/$clock $clock slow]
    dict set errors $index [expr {$arrival + $insertion - $mean}]
  }
  return $errors
}

# Buffer delay on a short wire, a first guess that each round corrects.
set ::top_balance_step 20.0

set ::top_balance_added {}
foreach clock {clk_core clk_ring} {
  ::top_balance_gates $clock
  ::top_balance_registers $clock
}

lassign [slice_size] slice_width slice_height
lassign [slice_pitch $slice_width $slice_height] pitch_x north_y
set spine_y [expr {($::top::edge_margin + $slice_height + $north_y) / 2}]
foreach clock {clk_core clk_ring} {
  set block [ord::get_db_block]
  set insertion [::top_slice_insertion [::top_slice_lib slow] $clock]
  set first_count $::top_balance_count

  # CHAINS
  set chain_heads {}
  set source_nets {}
  for {set index 0} {$index < 6} {incr index} {
    set pin [$block findITerm u_slice_$index/$clock]
    set net [$block findNet [dict get $::top_slice_clock_nets u_slice_$index/$clock]]
    set chain [::top_build_chain $net $pin $spine_y]
    lappend chain_heads [[lindex $chain 0] getName]
    lappend source_nets [$net getName]
  }
  set source_nets [lsort -unique $source_nets]
  estimate_parasitics -placement
  set mean [::top_mean [dict get [::top_register_latencies $clock] slow]]
  set errors [::top_slice_errors $clock $mean $insertion]
  puts "Balance $clock chains: [lmap {index error} $errors {format %.0f $error}] ps"

  # ROOT DELAY
  # While a slice is late, the top tree is delayed at its root. The first two buffers measure the
  # step, and the rest follow at once.
  set step 15.0
  set count 2
  for {set round 0} {$round < 4} {incr round} {
    set late [tcl::mathfunc::max {*}[dict values $errors]]
    if {$round > 0} {
      set count [expr {int(round(($late - $::top_balance_tolerance / 2) / $step))}]
    }
    if {$late <= $::top_balance_tolerance || $count < 1} {
      break
    }
    foreach net_name $source_nets {
      ::top_delay_tree [$block findNet $net_name] $chain_heads $count
    }
    estimate_parasitics -placement
    set previous $mean
    set mean [::top_mean [dict get [::top_register_latencies $clock] slow]]
    set step [expr {max(5.0, ($mean - $previous) / $count)}]
    set errors [::top_slice_errors $clock $mean $insertion]
    puts "Balance $clock root $round: [lmap {index error} $errors {format %.0f $error}] ps"
  }

  # TRIM
  # Early slices get buffers in front of their pins.
  for {set round 0} {$round < 4} {incr round} {
    set added {}
    dict for {index error} $errors {
      if {$error < -$::top_balance_tolerance} {
        set count [expr {max(1, int(($round == 0 ? 0.8 : 1.0) * -$error / $::top_balance_step + 0.5))}]
        ::top_lengthen [$block findITerm u_slice_$index/$clock] $count
        dict set added $index $count
      }
    }
    if {![dict size $added]} {
      break
    }
    estimate_parasitics -placement
    set previous $errors
    set errors [::top_slice_errors $clock $mean $insertion]
    set gained 0.0
    set buffers 0
    dict for {index count} $added {
      set gained [expr {$gained + [dict get $errors $index] - [dict get $previous $index]}]
      incr buffers $count
    }
    set ::top_balance_step [expr {max(5.0, $gained / $buffers)}]
    puts "Balance $clock round $round: [lmap {index error} $errors {format %.0f $error}] ps"
  }
  dict set ::top_balance_added $clock [expr {$::top_balance_count - $first_count}]
}
