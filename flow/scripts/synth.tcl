source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE AND FINE SYNTHESIS
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# CLOCK GATES
# Sync resets are folded into D and enable first, so a reset opens the gate
# of every register bank that it clears.
set clock_gate_cell $::env(CLOCK_GATE_CELL)
dfflegalize -cell {$_DFF_P_} 01 -cell {$_DFFE_PP_} 01 \
  -cell {$_DFF_P??_} 01 -cell {$_DFFE_P???_} 01 -cell {$_DLATCH_?_} x
clockgate -pos $clock_gate_cell ENA:CLK:GCLK \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# The test enable of every gate goes to test_mode, so scan shift clocks the
# registers whatever their functional enable.
yosys cd $::env(DESIGN_NAME)
foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
  connect -port [lindex [split $gate /] end] SE $::env(TEST_MODE_PORT)
}
yosys cd
tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:$clock_gate_cell

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# ADDERS AND LATCHES
if { [env_var_exists_and_non_empty ADDER_MAP_FILE] } {
  extract_fa
  techmap -map $::env(ADDER_MAP_FILE)
  techmap
  opt -fast -purge
}
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}

# FLIP-FLOPS
# DFFHQx4 has no scan twin, so plain flops map to DFFHQN, which the floorplan
# swaps for SDFH.
dfflibmap {*}$lib_args {*}$lib_dont_use_args -dont_use DFFHQx4*
opt
setundef -zero

# GATES
log_cmd abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
