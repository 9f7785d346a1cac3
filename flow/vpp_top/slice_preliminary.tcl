set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(SLICE_CORNER)
set out $::env(SLICE_VIEWS)

# LIBRARIES OF ONE CORNER
# One corner a session, or every view gets the slow clock-to-output.
source [file dirname [info script]]/../scripts/corner_libraries.tcl

# SLICE
# Once the slice has a clock tree, its views carry the real insertion delay, which the top's tree
# is balanced against. The placed slice gives ideal clocks only.
read_db $::env(SLICE_ODB)
set tree [expr {[string match *4_cts* $::env(SLICE_ODB)] ? 1 : 0}]
set ::clock_tree_built $tree
read_sdc $::env(SLICE_SDC)
source $kit/setRC.tcl
if {$tree} {
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

# VIEWS
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vpp_slice_$corner $out/vpp_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vpp_slice.lef
}
