name,figure,value
vpp_slice,bench_cycles_per_voxel,4
vpp_slice,bench_latency_cycles,49
vpp_slice,bench_workload_end_ns,14501.7
vpp_slice,bench_workload_start_ns,13280
vpp_slice,cell_area_um2,9274.02
vpp_slice,core_area_um2,30477.6
vpp_slice,die_area_um2,31239.6
vpp_slice,excepted_endpoints,1112
vpp_slice,exceptions,14
vpp_slice,hold_slack_ns,-0.04581
vpp_slice,max_delays_ns,0.909
vpp_slice,period_ns,0.909
vpp_slice,power_mw,81.0912
vpp_slice,setup_slack_ns,-0.029705
vpp_slice,synth_cells,59346
vpp_slice,timed_endpoints,29632
vpp_slice,wire_length_um,403433
