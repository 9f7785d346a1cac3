# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to M6,
# so it is estimated on M5 (19 ohm/um), or it would be built too deep.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder gives macros a tree of their own, which clocked the SRAMs
# apart from the registers that address them and read their data. Their clock
# pins are taken off the net here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
