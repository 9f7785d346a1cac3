# CHAIN ORDER
# The spine is long and flat, so a chain runs away from the test pins along the south half of its
# strip and comes back along the north half. Both ends then lie near the pins. Entries are
# {x y item}, and the items come back in chain order.
proc ::top_snake_order {entries port_x} {
  set by_y [lsort -real -index 1 $entries]
  set half [expr {[llength $by_y] / 2}]
  set outward {}
  set inward {}
  foreach entry [lrange $by_y 0 [expr {$half - 1}]] {
    lappend outward [list [expr {abs([lindex $entry 0] - $port_x)}] [lindex $entry 2]]
  }
  foreach entry [lrange $by_y $half end] {
    lappend inward [list [expr {abs([lindex $entry 0] - $port_x)}] [lindex $entry 2]]
  }
  return [lmap entry [concat [lsort -real -index 0 $outward] [lsort -real -decreasing -index 0 $inward]] {
    lindex $entry 1
  }]
}

# A chain that ended on a synchronizer's first stage would drive its scan output from a
# metastable flop, so that flop trades places with the one before it.
proc ::top_chain_end {order} {
  if {[llength $order] > 1 && [string match *sync*.stage_1* [[lindex $order end] getName]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  return $order
}
