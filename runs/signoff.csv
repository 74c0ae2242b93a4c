name,figure,value
qps_slice,bench_chunks_per_kcycle,1000
qps_slice,bench_cycles,4911
qps_slice,bench_peak_end_ns,4358
qps_slice,bench_peak_start_ns,2358
qps_slice,cell_area_um2,6376.83
qps_slice,core_area_um2,13844.2
qps_slice,die_area_um2,14879.5
qps_slice,excepted_endpoints,0
qps_slice,exceptions,2
qps_slice,hold_slack_ns,9e-06
qps_slice,period_ns,1
qps_slice,power_mw,51.4501
qps_slice,setup_slack_ns,0.00223
qps_slice,synth_cells,30048
qps_slice,timed_endpoints,38926
qps_slice,wire_length_um,264388
qps_top,bench_chunks_per_kcycle,1000
qps_top,bench_cycles,4911
qps_top,bench_peak_end_ns,4358
qps_top,bench_peak_start_ns,2358
qps_top,cell_area_um2,1604.66
qps_top,core_area_um2,114296
qps_top,die_area_um2,115726
qps_top,excepted_endpoints,4
qps_top,exceptions,6
qps_top,hold_slack_ns,0.019834
qps_top,max_delays_ns,1
qps_top,period_ns,1
qps_top,power_mw,245.297
qps_top,setup_slack_ns,0.018536
qps_top,synth_cells,5928
qps_top,timed_endpoints,10316
qps_top,wire_length_um,199533
