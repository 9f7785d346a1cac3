source [file dirname [info script]]/../vpp_top/layout.tcl

# SUPPLY SOURCES
# The top is fed where the SoC's M8 straps cross its own M7 straps. Each crossing is one source of
# the sign-off drop run, written as TOML lines for its [power] table.
read_db $::env(TOP_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]
set output [open $::env(TOP_SOURCES) w]
foreach net_name {VDD VSS} {
  set points {}
  set first [dict get $::top::soc_strap_offset $net_name]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set low [ord::dbu_to_microns [$box yMin]]
      set high [ord::dbu_to_microns [$box yMax]]
      for {set y $first} {$y < $die_top} {set y [expr {$y + $::top::soc_strap_pitch}]} {
        if {$y >= $low && $y <= $high} {
          lappend points [format {["M7", %.3f, %.3f]} $x $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M7 straps on $net_name"
  }
  puts $output "sources.$net_name = \[\n  [join $points ",\n  "],\n\]"
  puts "$net_name: [llength $points] sources"
}
close $output
