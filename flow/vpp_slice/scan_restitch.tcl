# SCAN CHAINS BY CLOCK LEAF
# Stitched by location before the tree, neighbours on a chain hang on different
# branches, and the derates of the unshared branches gave about half of the
# shift paths a hold buffer, most of them in the crowded corner by the spine
# pins. Each chain keeps its flops and ports and is stitched again leaf by leaf,
# so that most shift paths share their clock up to the last buffer.
set block [ord::get_db_block]

# The driver of a net as {inst pin}, or {port name}.
proc scan_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# CHAINS AS STITCHED
# Each scan input is traced back through buffers to the flop or port before it.
set next_flop [dict create]
set flop_count 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  incr flop_count
  set net [[$inst findITerm SI] getNet]
  while {1} {
    lassign [scan_driver $net] driver pin
    if {$driver eq ""} {
      error "scan restitch: [$inst getName] SI has no driver"
    } elseif {$driver eq "port"} {
      dict set next_flop $pin $inst
      break
    }
    set master [[$driver getMaster] getName]
    if {$pin eq "QN" && [string match SDFH* $master]} {
      dict set next_flop [$driver getName] $inst
      break
    } elseif {$pin ne "Y" || ![string match BUF* $master]} {
      error "scan restitch: [$inst getName] SI is driven by [$driver getName]/$pin"
    }
    set net [[$driver findITerm A] getNet]
  }
}

# The load that carries a chain to its scan output, found from the port back
# through its buffers.
proc scan_tail_load {bterm} {
  set load [list bterm $bterm]
  set net [$bterm getNet]
  while {1} {
    lassign [scan_driver $net] driver pin
    if {$driver eq "" || $driver eq "port"} {
      error "scan restitch: [$bterm getName] has no flop behind it"
    }
    if {$pin eq "QN" && [string match SDFH* [[$driver getMaster] getName]]} {
      return [list $driver $load]
    }
    if {$pin ne "Y" || ![string match BUF* [[$driver getMaster] getName]]} {
      error "scan restitch: [$bterm getName] is driven by [$driver getName]/$pin"
    }
    set load [list iterm [$driver findITerm A]]
    set net [[lindex $load 1] getNet]
  }
}

set chains {}
set traced 0
for {set chain 0} {$chain < 8} {incr chain} {
  set members {}
  set key "scan_in\[$chain\]"
  while {[dict exists $next_flop $key]} {
    set inst [dict get $next_flop $key]
    lappend members $inst
    set key [$inst getName]
    if {[llength $members] > $flop_count} {
      error "scan restitch: chain $chain loops"
    }
  }
  lassign [scan_tail_load [$block findBTerm "scan_out\[$chain\]"]] last tail
  if {![llength $members] || $last ne [lindex $members end]} {
    error "scan restitch: chain $chain does not reach scan_out\[$chain\]"
  }
  lappend chains [dict create head [[[lindex $members 0] findITerm SI] getNet] tail $tail members $members]
  incr traced [llength $members]
}
if {$traced != $flop_count} {
  error "scan restitch: [expr {$flop_count - $traced}] scan flops are on no chain"
}

source $::env(SLICE_HOOKS)/scan_leaves.tcl

# ORDER
# Leaves are ordered as the flops were: up the west half of the strip by the
# leaf's centre and down the east half, so both ends stay near the pins. Inside
# a leaf each flop is followed by the nearest one left, because the scan wire
# loads the flop's only output, QN.
proc leaf_order {members start} {
  lassign [::scan_leaves $members] leaves centres
  set sorted [lsort -real -index 0 $centres]
  set half [expr {[llength $sorted] / 2}]
  set west [lsort -real -index 1 [lrange $sorted 0 [expr {$half - 1}]]]
  set east [lsort -real -decreasing -index 1 [lrange $sorted $half end]]
  set order {}
  lassign $start x y
  foreach centre [concat $west $east] {
    set left [dict get $leaves [lindex $centre 2]]
    while {[llength $left]} {
      set best 0
      set best_distance inf
      set index 0
      foreach inst $left {
        lassign [$inst getLocation] flop_x flop_y
        set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      lappend order $inst
      set left [lreplace $left $best $best]
      lassign [$inst getLocation] x y
    }
  }
  return $order
}

# Scan wire between neighbours on a chain, as Manhattan distance (um).
proc chain_length {order} {
  set total 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    lassign [[lindex $order [expr {$index - 1}]] getLocation] x0 y0
    lassign [[lindex $order $index] getLocation] x1 y1
    set total [expr {$total + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  return [ord::dbu_to_microns $total]
}

# STITCH
set old_nets {}
foreach chain $chains {
  foreach inst [dict get $chain members] {
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
}

set report [open $::env(REPORTS_DIR)/slice_scan_chains.rpt w]
set leaf_total 0
set length_before 0
set length_after 0
set number 0
foreach chain $chains {
  set members [dict get $chain members]
  set start [[lindex $members 0] getLocation]
  set order [leaf_order $members $start]
  set length_before [expr {$length_before + [chain_length $members]}]
  set length_after [expr {$length_after + [chain_length $order]}]
  set previous [dict get $chain head]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  lassign [dict get $chain tail] kind load
  $load disconnect
  $load connect $previous
  incr leaf_total [llength [lsort -unique [lmap inst $order {[[$inst findITerm CLK] getNet] getName}]]]
  puts $report "chain $number [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  incr number
}
close $report

set removed [::scan_remove_unloaded_buffers $old_nets]
puts "Scan restitch: $traced flops on 8 chains over $leaf_total leaf nets, $removed buffers removed"
puts [format "Scan restitch: flop to flop distance %.0f um, %.0f um before" $length_after $length_before]
