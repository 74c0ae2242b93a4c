name,figure,value
qps_slice,bench_chunks_per_kcycle,1000
qps_slice,bench_cycles,4879
qps_slice,bench_peak_end_ns,4358
qps_slice,bench_peak_start_ns,2358
qps_slice,cell_area_um2,6400.18
qps_slice,core_area_um2,13844.2
qps_slice,die_area_um2,14879.5
qps_slice,excepted_endpoints,0
qps_slice,exceptions,2
qps_slice,hold_slack_ns,0.001183
qps_slice,period_ns,1
qps_slice,power_mw,51.5232
qps_slice,setup_slack_ns,0.001618
qps_slice,synth_cells,29996
qps_slice,timed_endpoints,38926
qps_slice,wire_length_um,264048
qps_top,bench_chunks_per_kcycle,1000
qps_top,bench_cycles,4879
qps_top,bench_peak_end_ns,4358
qps_top,bench_peak_start_ns,2358
qps_top,cell_area_um2,1539.87
qps_top,core_area_um2,114296
qps_top,die_area_um2,115726
qps_top,excepted_endpoints,4
qps_top,exceptions,6
qps_top,hold_slack_ns,0.019484
qps_top,max_delays_ns,1
qps_top,period_ns,1
qps_top,power_mw,244.99
qps_top,setup_slack_ns,0.029381
qps_top,synth_cells,5876
qps_top,timed_endpoints,10316
qps_top,wire_length_um,197930
