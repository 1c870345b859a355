name,figure,value
txc_slice,bench_completions_per_cycle,3.9253
txc_slice,bench_reclaim_latency_cycles,15
txc_slice,bench_slice_completions_per_cycle,1.9656
txc_slice,bench_slice_completions_per_cycle_one_queue,1.9389
txc_slice,bench_slice_completions_per_cycle_through_top,1.5987
txc_slice,bench_slice_completions_per_cycle_two_queues,1.969
txc_slice,bench_workload_end_ns,5520.1
txc_slice,bench_workload_start_ns,816.1
txc_slice,cell_area_um2,3634.56
txc_slice,core_area_um2,7681.91
txc_slice,die_area_um2,7852.2
txc_slice,excepted_endpoints,0
txc_slice,exceptions,5
txc_slice,hold_slack_ns,0.012
txc_slice,period_ns,1.176
txc_slice,power_mw,15.8436
txc_slice,setup_slack_ns,0.009005
txc_slice,synth_cells,26796
txc_slice,timed_endpoints,23596
txc_slice,wire_length_um,184017
txc_top,bench_completions_per_cycle,3.9253
txc_top,bench_reclaim_latency_cycles,15
txc_top,bench_slice_completions_per_cycle,1.9656
txc_top,bench_slice_completions_per_cycle_one_queue,1.9389
txc_top,bench_slice_completions_per_cycle_through_top,1.5987
txc_top,bench_slice_completions_per_cycle_two_queues,1.969
txc_top,bench_workload_end_ns,5520.1
txc_top,bench_workload_start_ns,816.1
txc_top,cell_area_um2,3770.93
txc_top,core_area_um2,86748
txc_top,die_area_um2,87643.3
txc_top,excepted_endpoints,352
txc_top,exceptions,18
txc_top,hold_slack_ns,0.004591
txc_top,max_delays_ns,1.176
txc_top,period_ns,1.176
txc_top,power_mw,136.831
txc_top,setup_slack_ns,0.024285
txc_top,synth_cells,17262
txc_top,timed_endpoints,40541
txc_top,wire_length_um,322190
