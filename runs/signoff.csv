name,figure,value
bbrx,bench_decoded_bits_per_kcycle,500
bbrx,bench_idle_window_end_ns,22744.2
bbrx,bench_idle_window_start_ns,1688.24
bbrx,bench_sf16_window_end_ns,68789.2
bbrx,bench_sf16_window_start_ns,26075.6
bbrx,bench_symbols_per_kcycle,1000
bbrx,bench_workload_window_end_ns,77738
bbrx,bench_workload_window_start_ns,32648.1
bbrx,cell_area_um2,1.01603e+06
bbrx,core_area_um2,2.32378e+06
bbrx,decoded_mbps,66.4894
bbrx,die_area_um2,2.43792e+06
bbrx,excepted_endpoints,12926
bbrx,exceptions,14
bbrx,hold_slack_ns,0.039202
bbrx,max_delays_ns,7.52
bbrx,period_ns,7.52
bbrx,power_mw,60.1765
bbrx,setup_slack_ns,0.125806
bbrx,synth_cells,106722
bbrx,timed_endpoints,41252
bbrx,wire_length_um,3.03894e+06
