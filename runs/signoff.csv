name,figure,value
fla_lane,bench_alloc_per_kcycle,4000
fla_lane,bench_cycles,35493
fla_lane,bench_first_alloc_latency_max,10
fla_lane,bench_free_per_kcycle,4000
fla_lane,bench_refill_alloc_per_kcycle,1022
fla_lane,bench_refill_free_per_kcycle,592
fla_lane,bench_refill_reads_in_window,190
fla_lane,bench_window_end_ns,3773
fla_lane,bench_window_start_ns,1498
fla_lane,cell_area_um2,1713.47
fla_lane,core_area_um2,3499.2
fla_lane,die_area_um2,3760.47
fla_lane,excepted_endpoints,0
fla_lane,exceptions,2
fla_lane,hold_slack_ns,0.005858
fla_lane,period_ns,1.111
fla_lane,power_mw,20.2304
fla_lane,setup_slack_ns,0.016933
fla_lane,synth_cells,9732
fla_lane,timed_endpoints,10030
fla_lane,wire_length_um,63796.2
fla_stack,bench_alloc_per_kcycle,4000
fla_stack,bench_cycles,35493
fla_stack,bench_first_alloc_latency_max,10
fla_stack,bench_free_per_kcycle,4000
fla_stack,bench_refill_alloc_per_kcycle,1022
fla_stack,bench_refill_free_per_kcycle,592
fla_stack,bench_refill_reads_in_window,190
fla_stack,bench_window_end_ns,3773
fla_stack,bench_window_start_ns,1498
fla_stack,cell_area_um2,7769.22
fla_stack,core_area_um2,23393.3
fla_stack,die_area_um2,24121.2
fla_stack,excepted_endpoints,0
fla_stack,exceptions,2
fla_stack,hold_slack_ns,0.002613
fla_stack,period_ns,1.111
fla_stack,power_mw,82.8118
fla_stack,setup_slack_ns,0.001223
fla_stack,synth_cells,47875
fla_stack,timed_endpoints,40326
fla_stack,wire_length_um,448402
fla_top,bench_alloc_per_kcycle,4000
fla_top,bench_cycles,35493
fla_top,bench_first_alloc_latency_max,10
fla_top,bench_free_per_kcycle,4000
fla_top,bench_refill_alloc_per_kcycle,1022
fla_top,bench_refill_free_per_kcycle,592
fla_top,bench_refill_reads_in_window,190
fla_top,bench_window_end_ns,3773
fla_top,bench_window_start_ns,1498
fla_top,cell_area_um2,4095.83
fla_top,core_area_um2,68897.8
fla_top,die_area_um2,70114.6
fla_top,excepted_endpoints,364
fla_top,exceptions,14
fla_top,hold_slack_ns,-0.010512
fla_top,max_delays_ns,1.111
fla_top,period_ns,1.111
fla_top,power_mw,180.161
fla_top,setup_slack_ns,0.009088
fla_top,synth_cells,21590
fla_top,timed_endpoints,23152
fla_top,wire_length_um,475077
