# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um, and M5, where the tree runs, has 19.
set_wire_rc -clock -layer M5

# SLICE CLOCK PINS
# The tree builder balances the slices with the clock gates on one macro tree, which left the top
# registers 870 ps deep and 180 ps apart. The slices are taken off before the tree is built and
# fed by their own buffer chains afterwards.
set ::top_slice_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "vpp_slice"} {
    continue
  }
  foreach clock {clk_core clk_ring} {
    set pin [$inst findITerm $clock]
    dict set ::top_slice_clock_nets "[$inst getName]/$clock" [[$pin getNet] getName]
    $pin disconnect
  }
}

# CLOCK GATE CLONES
# A gate over hundreds of registers gets a subtree six levels deep, so its clock pin sits 250 ps
# ahead of the others and its enable check fails by 400 ps. Such gates are split by location into
# clones of at most 64 registers each, on the same clock, enable and test enable.
set ::top_gate_group 64
set block [ord::get_db_block]
set cloned 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  if {[llength $loads] <= $::top_gate_group} {
    continue
  }

  # Strips by x, each cut by y into groups. The strip count follows the loads' aspect ratio, so
  # that groups come out about square: the spine is ten times wider than it is tall, and square
  # strip counts there gave groups over 150 um wide, whose leaves broke the clock slew limit.
  set groups [expr {int(ceil(double([llength $loads]) / $::top_gate_group))}]
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set strips [expr {min($groups, max(1, int(round(sqrt($groups * double($width) / $height)))))}]
  set sorted [lsort -integer -index 0 $loads]
  set count [llength $sorted]
  set buckets {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set part [lsort -integer -index 1 [lrange $sorted [expr {$strip * $count / $strips}] \
      [expr {($strip + 1) * $count / $strips - 1}]]]
    set size [llength $part]
    set pieces [expr {int(ceil(double($size) / $::top_gate_group))}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      lappend buckets [lrange $part [expr {$piece * $size / $pieces}] [expr {($piece + 1) * $size / $pieces - 1}]]
    }
  }

  # The first group stays on the gate, each other one gets a clone at its centre.
  foreach bucket [lrange $buckets 1 end] {
    set name "[$gate getName]_clone_[incr cloned]"
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $bucket {
      lassign $load x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $bucket]}] [expr {$sum_y / [llength $bucket]}]
    $clone setPlacementStatus PLACED
  }
}
puts "Clock gates: $cloned clones"

# The enable nets now reach every clone.
estimate_parasitics -placement
repair_design_helper
detailed_placement
