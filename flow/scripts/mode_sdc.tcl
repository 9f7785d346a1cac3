set kit $::env(FLOW_HOME)/platforms/asap7
set corner slow
source [file dirname [info script]]/corner_libraries.tcl

# BLOCK
read_db $::env(SDC_ODB)
source $kit/setRC.tcl
read_spef $::env(SDC_SPEF)

# The constraints pick their reference registers on the built tree, and the
# written file names those registers, so it needs no helper to be read.
set ::clock_tree_built 1
foreach sdc $::env(SDC_INPUT) {
  read_sdc $sdc
}
write_sdc -no_timestamp $::env(SDC_OUTPUT)

# CHECK
set file [open $::env(SDC_OUTPUT)]
set text [read $file]
close $file
if {![regexp -line {^create_clock } $text]} {
  error "mode_sdc: $::env(SDC_OUTPUT) defines no clock"
}
if {[regexp -line {^\s*source } $text]} {
  error "mode_sdc: $::env(SDC_OUTPUT) still sources a file"
}
puts "mode_sdc: wrote $::env(SDC_OUTPUT)"
