name,figure,value
qps_slice,bench_chunks_per_kcycle,1000
qps_slice,bench_cycles,5304
qps_slice,bench_peak_end_ns,4358
qps_slice,bench_peak_start_ns,2358
qps_slice,cell_area_um2,6353.72
qps_slice,core_area_um2,13780.8
qps_slice,die_area_um2,14813.7
qps_slice,excepted_endpoints,0
qps_slice,exceptions,2
qps_slice,hold_slack_ns,0.003928
qps_slice,period_ns,1
qps_slice,power_mw,49.0749
qps_slice,setup_slack_ns,2.1e-05
qps_slice,synth_cells,29493
qps_slice,timed_endpoints,38894
qps_slice,wire_length_um,263087
qps_top,bench_chunks_per_kcycle,1000
qps_top,bench_cycles,5304
qps_top,bench_peak_end_ns,4358
qps_top,bench_peak_start_ns,2358
qps_top,cell_area_um2,1557.9
qps_top,core_area_um2,113849
qps_top,die_area_um2,115276
qps_top,excepted_endpoints,4
qps_top,exceptions,6
qps_top,hold_slack_ns,0.017955
qps_top,max_delays_ns,1
qps_top,period_ns,1
qps_top,power_mw,234.935
qps_top,setup_slack_ns,0.033223
qps_top,synth_cells,5911
qps_top,timed_endpoints,10444
qps_top,wire_length_um,201431
