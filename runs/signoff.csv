name,figure,value
match_slice,bench_cycles,52750
match_slice,bench_gbps,26.972
match_slice,bench_scan_end_ns,46356.5
match_slice,bench_scan_start_ns,2638.11
match_slice,cell_area_um2,8819.28
match_slice,core_area_um2,24253.7
match_slice,die_area_um2,25955.7
match_slice,excepted_endpoints,4888
match_slice,exceptions,12
match_slice,hold_slack_ns,0.002557
match_slice,max_delays_ns,0.8888
match_slice,multicycles,1
match_slice,period_ns,0.8888
match_slice,power_mw,91.7325
match_slice,setup_slack_ns,0.008051
match_slice,synth_cells,51387
match_slice,timed_endpoints,57681
match_slice,wire_length_um,414089
match_slice_eco,bench_cycles,52750
match_slice_eco,bench_gbps,26.972
match_slice_eco,bench_scan_end_ns,46356.5
match_slice_eco,bench_scan_start_ns,2638.11
match_slice_eco,cell_area_um2,8832.46
match_slice_eco,core_area_um2,24253.7
match_slice_eco,die_area_um2,25955.7
match_slice_eco,excepted_endpoints,4888
match_slice_eco,exceptions,12
match_slice_eco,hold_slack_ns,0.004992
match_slice_eco,max_delays_ns,0.8888
match_slice_eco,multicycles,1
match_slice_eco,period_ns,0.8888
match_slice_eco,power_mw,91.765
match_slice_eco,setup_slack_ns,0.0149
match_slice_eco,synth_cells,51387
match_slice_eco,timed_endpoints,57681
match_slice_eco,wire_length_um,414325
