name,figure,value
mcx_partition,bench_collisions,321
mcx_partition,bench_copy_rate,32
mcx_partition,bench_crossing_aborted,6
mcx_partition,bench_crossing_stopped,1
mcx_partition,bench_crossing_trst_runs,1
mcx_partition,bench_cycles,600
mcx_partition,bench_header_rate,1
mcx_partition,bench_latency_edges,11
mcx_partition,bench_optional_headers,156
mcx_partition,bench_reissued,32
mcx_partition,bench_shift_end_ns,3066
mcx_partition,bench_shift_start_ns,66
mcx_partition,bench_strays,1393
mcx_partition,bench_workload_end_ns,1668
mcx_partition,bench_workload_start_ns,1068
mcx_partition,cell_area_um2,4315.61
mcx_partition,core_area_um2,16362.3
mcx_partition,die_area_um2,16656.8
mcx_partition,excepted_endpoints,11810
mcx_partition,exceptions,11
mcx_partition,hold_slack_ns,0.009316
mcx_partition,max_delays_ns,11
mcx_partition,outline_aspect,2
mcx_partition,period_ns,1
mcx_partition,power_mw,39.041
mcx_partition,setup_slack_ns,0.020251
mcx_partition,synth_cells,19222
mcx_partition,timed_endpoints,29505
mcx_partition,wire_length_um,198089
mcx_partition-shift,bench_collisions,321
mcx_partition-shift,bench_copy_rate,32
mcx_partition-shift,bench_crossing_aborted,6
mcx_partition-shift,bench_crossing_stopped,1
mcx_partition-shift,bench_crossing_trst_runs,1
mcx_partition-shift,bench_cycles,600
mcx_partition-shift,bench_header_rate,1
mcx_partition-shift,bench_latency_edges,11
mcx_partition-shift,bench_optional_headers,156
mcx_partition-shift,bench_reissued,32
mcx_partition-shift,bench_shift_end_ns,3066
mcx_partition-shift,bench_shift_start_ns,66
mcx_partition-shift,bench_strays,1393
mcx_partition-shift,bench_workload_end_ns,1668
mcx_partition-shift,bench_workload_start_ns,1068
mcx_partition-shift,cell_area_um2,4315.61
mcx_partition-shift,core_area_um2,16362.3
mcx_partition-shift,die_area_um2,16656.8
mcx_partition-shift,excepted_endpoints,11810
mcx_partition-shift,exceptions,11
mcx_partition-shift,hold_slack_ns,0.009316
mcx_partition-shift,max_delays_ns,11
mcx_partition-shift,outline_aspect,2
mcx_partition-shift,period_ns,1
mcx_partition-shift,power_mw,6.13916
mcx_partition-shift,setup_slack_ns,0.020251
mcx_partition-shift,synth_cells,19222
mcx_partition-shift,timed_endpoints,29505
mcx_partition-shift,wire_length_um,198089
mcx_top,bench_collisions,321
mcx_top,bench_copy_rate,32
mcx_top,bench_crossing_aborted,6
mcx_top,bench_crossing_stopped,1
mcx_top,bench_crossing_trst_runs,1
mcx_top,bench_cycles,600
mcx_top,bench_header_rate,1
mcx_top,bench_latency_edges,11
mcx_top,bench_optional_headers,156
mcx_top,bench_reissued,32
mcx_top,bench_shift_end_ns,3066
mcx_top,bench_shift_start_ns,66
mcx_top,bench_strays,1393
mcx_top,bench_workload_end_ns,1668
mcx_top,bench_workload_start_ns,1068
mcx_top,cell_area_um2,3778.63
mcx_top,core_area_um2,153463
mcx_top,die_area_um2,154294
mcx_top,excepted_endpoints,13292
mcx_top,exceptions,16
mcx_top,hold_slack_ns,0.000913
mcx_top,max_delays_ns,11
mcx_top,period_ns,1
mcx_top,power_mw,325.517
mcx_top,setup_slack_ns,0.000221
mcx_top,synth_cells,14514
mcx_top,timed_endpoints,24183
mcx_top,wire_length_um,530869
mcx_top-shift,bench_collisions,321
mcx_top-shift,bench_copy_rate,32
mcx_top-shift,bench_crossing_aborted,6
mcx_top-shift,bench_crossing_stopped,1
mcx_top-shift,bench_crossing_trst_runs,1
mcx_top-shift,bench_cycles,600
mcx_top-shift,bench_header_rate,1
mcx_top-shift,bench_latency_edges,11
mcx_top-shift,bench_optional_headers,156
mcx_top-shift,bench_reissued,32
mcx_top-shift,bench_shift_end_ns,3066
mcx_top-shift,bench_shift_start_ns,66
mcx_top-shift,bench_strays,1393
mcx_top-shift,bench_workload_end_ns,1668
mcx_top-shift,bench_workload_start_ns,1068
mcx_top-shift,cell_area_um2,3778.63
mcx_top-shift,core_area_um2,153463
mcx_top-shift,die_area_um2,154294
mcx_top-shift,excepted_endpoints,13292
mcx_top-shift,exceptions,16
mcx_top-shift,hold_slack_ns,0.000913
mcx_top-shift,max_delays_ns,11
mcx_top-shift,period_ns,1
mcx_top-shift,power_mw,52.9378
mcx_top-shift,setup_slack_ns,0.000221
mcx_top-shift,synth_cells,14514
mcx_top-shift,timed_endpoints,24183
mcx_top-shift,wire_length_um,530869
