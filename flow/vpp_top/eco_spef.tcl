# EXTRACTION WITHOUT THE CHANGED NETS
# The ECO steps on the routed top read the flow's extraction of the routed
# database, and each step's repairs change nets without routing them. A net
# whose pins a repair changed keeps there the wires to its old pins: after the
# functional repair had taken out 339 buffers, the window step read four voxel
# port paths at -30.5 ps on such parasitics (mended base top, 04efbc9). This
# writes the extraction without the nets that changed since the routed
# database (a Vt swap, which keeps the wires, is no change), so that the next
# step estimates them from placement, as it does new nets.
read_db $::env(ECO_INPUT)
source [file dirname [info script]]/../scripts/eco_changed.tcl
set names {}
set routed_db [odb::dbDatabase_create]
odb::read_db $routed_db $::env(ECO_ROUTE_CHANGED)
set routed [[$routed_db getChip] getBlock]
set new 0
foreach net [::eco_changed_nets $::env(ECO_ROUTE_CHANGED) 1] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set before [$routed findNet [$net getName]]
  # A new net has no parasitics in the extraction.
  if {$before eq "NULL"} {
    incr new
    continue
  }
  if {[$before getWire] ne "NULL"} {
    lappend names [$net getName]
  }
}
odb::dbDatabase_destroy $routed_db
set list [file rootname $::env(ECO_SPEF_OUTPUT)]_changed.txt
set out [open $list w]
puts $out [join [lsort $names] \n]
close $out
puts "eco spef: [llength $names] changed nets left out of the extraction, $new new nets"
puts [exec python3 [file dirname [info script]]/../scripts/spef_without.py \
  --spef $::env(ECO_SPEF) --nets $list --out $::env(ECO_SPEF_OUTPUT)]
