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
# The top's views take the slice's view of the same corner.
if {[info exists ::env(ABSTRACT_LIBS)]} {
  foreach view $::env(ABSTRACT_LIBS) {
    read_liberty $view
  }
}
