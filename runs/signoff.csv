name,figure,value
vpp_slice,bench_cycles_per_voxel,4
vpp_slice,bench_latency_cycles,49
vpp_slice,bench_workload_end_ns,14521.7
vpp_slice,bench_workload_start_ns,13300
vpp_slice,cell_area_um2,9162.71
vpp_slice,core_area_um2,30477.6
vpp_slice,die_area_um2,31239.6
vpp_slice,excepted_endpoints,1108
vpp_slice,exceptions,15
vpp_slice,hold_slack_ns,0.004825
vpp_slice,max_delays_ns,0.909
vpp_slice,period_ns,0.909
vpp_slice,power_mw,82.8991
vpp_slice,setup_slack_ns,0.005459
vpp_slice,synth_cells,59334
vpp_slice,timed_endpoints,29628
vpp_slice,wire_length_um,381007
vpp_slice_final,bench_cycles_per_voxel,4
vpp_slice_final,bench_latency_cycles,49
vpp_slice_final,bench_workload_end_ns,14521.7
vpp_slice_final,bench_workload_start_ns,13300
vpp_slice_final,cell_area_um2,9609.79
vpp_slice_final,core_area_um2,30477.6
vpp_slice_final,die_area_um2,31239.6
vpp_slice_final,excepted_endpoints,2260
vpp_slice_final,exceptions,15
vpp_slice_final,hold_slack_ns,0.001455
vpp_slice_final,max_delays_ns,0.909
vpp_slice_final,period_ns,0.909
vpp_slice_final,plan_utilization_pct,61.5542
vpp_slice_final,power_mw,83.3041
vpp_slice_final,setup_slack_ns,0.001455
vpp_slice_final,synth_cells,61804
vpp_slice_final,timed_endpoints,32282
vpp_slice_final,wire_length_um,396592
vpp_top,bench_cycles_per_voxel,4
vpp_top,bench_latency_cycles,49
vpp_top,bench_workload_end_ns,14521.7
vpp_top,bench_workload_start_ns,13300
vpp_top,cell_area_um2,9566.51
vpp_top,core_area_um2,219227
vpp_top,die_area_um2,219879
vpp_top,excepted_endpoints,60
vpp_top,exceptions,16
vpp_top,frame_time_us,218.16
vpp_top,hold_slack_ns,0.0014
vpp_top,max_delays_ns,0.909
vpp_top,period_ns,0.909
vpp_top,power_mw,513.373
vpp_top,setup_slack_ns,0.000299
vpp_top,synth_cells,49345
vpp_top,timed_endpoints,40702
vpp_top,wire_length_um,610816
