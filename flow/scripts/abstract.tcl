set kit $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ABSTRACT_CORNER)
set out $::env(ABSTRACT_OUT)

# LIBRARIES OF ONE CORNER
# One corner a session, or every view gets the slow clock-to-output.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {L R SL} {
  foreach pattern [list AO_${vt}VT_${process}_nldm_211120.lib.gz INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
      OA_${vt}VT_${process}_nldm_211120.lib.gz SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${process}_nldm_220123.lib] {
    read_liberty $kit/lib/NLDM/asap7sc7p5t_$pattern
  }
}
read_liberty $kit/lib/NLDM/fakeram_256x128.lib
read_liberty $kit/lib/NLDM/fakeram7_64x256.lib

# SLICE
# The constraints carry no driving cell, because write_timing_model would count
# it into every arc.
read_db $::env(ABSTRACT_ODB)
read_sdc $::env(ABSTRACT_SDC)
source $kit/setRC.tcl
if {[info exists ::env(ABSTRACT_SPEF)]} {
  read_spef $::env(ABSTRACT_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# VIEWS
# The top adds its own source latency.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name vpp_slice_$corner $out/vpp_slice_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vpp_slice.lef
  write_verilog $out/vpp_slice.v
}
