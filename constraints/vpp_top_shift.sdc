source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Shift holds test_mode high, which opens every clock gate and hands the resets to the pins.
set_case_analysis 1 [get_ports test_mode]
# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while the chains shift, so no reset edge is timed in
# this mode. The functional mode keeps the resets' bound of one core cycle. Without this the ring
# reset's path into the core's synchronizer counted the tester's 3 ns input budget against that
# one-cycle bound.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set core_clock [at_mean_arrival clk_core]
set ring_clock [at_mean_arrival clk_ring]

# CLK_CORE PORTS
set core_inputs [get_ports {voxel_valid voxel_x* voxel_y* voxel_z* voxel_index* voxel_query*
  feat_valid feat_camera* feat_addr* feat_data* fused_ready rst_core_n scan_en test_mode
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_top_in[0] scan_top_in[1] scan_top_in[2]}]
set_input_delay {*}$core_clock -max 3000 $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set core_outputs [get_ports {voxel_ready feat_ready fused_valid fused_index* fused_views* fused_data*
  scan_out_*[0] scan_out_*[1] scan_out_*[2] scan_out_*[3] scan_out_*[4] scan_out_*[5] scan_out_*[6]
  scan_top_out[0] scan_top_out[1] scan_top_out[2]}]
set_output_delay {*}$core_clock -max 3000 $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

# CLK_RING PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data* rst_ring_n scan_in[7] scan_top_in[3]}]
set_input_delay {*}$ring_clock -max 3000 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set ring_outputs [get_ports {ring_in_ready ring_out_valid ring_out_data* scan_out_*[7] scan_top_out[3]}]
set_output_delay {*}$ring_clock -max 3000 $ring_outputs
set_output_delay {*}$ring_clock -min 0 $ring_outputs

# CLOCK CROSSINGS
# The tester runs both clocks at the same rate but not in phase. The only paths between them are
# the level signals into the two-flop synchronizers, so they keep the functional bound of one core
# cycle and no hold check. Chains never cross domains.
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
