# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM takes the leaf net of the nearest free leaf buffer of its clock's
# register tree (clkbuf_leaf_N_clk_core_regs, or clkbuf_leaf_N_clk_core where
# the clock gates share that tree), one SRAM a buffer, so it is clocked like
# the registers around it.
set block [ord::get_db_block]
set taken {}
foreach entry $::sram_clock_pins {
  lassign $entry pin root
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp "^clkbuf_leaf_\\d+_${root}(_regs)?\$" $name] || [lsearch -exact $taken $name] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "sram clock: no leaf buffer of $root for [[$pin getInst] getName]"
  }
  lappend taken [$best getName]
  $pin connect [[$best findITerm Y] getNet]
  puts "sram clock: [[$pin getInst] getName] on [$best getName],\
    [format %.1f [expr {$best_distance / 1000.0}]] um away"
}
