source /opt/signoff/sdc.tcl

# CLOCKS
# Both clocks shift at 100 MHz from the tester.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# MODE
# Shift holds scan_en and test_mode high, which opens every clock gate and
# hands the resets to the reset pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
# The tester holds both resets released while the chains shift, as the top's
# shift mode does, so no reset edge is timed in this mode. The functional mode
# keeps the resets' bound of one core cycle. Timed here, the reset pins' hold
# into their synchronizers' first stages took five hold buffers (170 ps) on the
# functional reset path, which flat timing then read 127 ps over that bound.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# CORE PORTS
# Every port is held to the tester's 3.0 ns each way in shift.
set core_inputs [get_ports {bcast_* fwr_* res_ready rst_core_n scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {hit_valid hit_view full_flag res_valid res_data* res_score* res_view scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# RING PORTS
set ring_inputs [get_ports {ring_in_* rst_ring_n scan_in[7]}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_* scan_out[7]}]
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# SLICE IDENTITY
# slice_id is tied per instance by the top and never changes, so it is bounded
# to one core cycle and has no hold check.
set_input_delay -clock clk_core 0 [get_ports slice_id*]
set_max_delay 909 -ignore_clock_latency -from [get_ports slice_id*]
set_false_path -hold -from [get_ports slice_id*]

# RING TO CORE
# The ring-domain shadow registers feed the core's active configuration, which
# loads only when an apply marker passes. The bound keeps the sampled word
# within one core cycle, as in the functional mode.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
