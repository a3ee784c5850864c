name,figure,value
vse,bench_bist_macros_passed,13
vse,bench_mean_frame_interval_ns,12995.9
vse,bench_status_load_edges_after_rst_n,11
vse,bench_status_worst_frame_cycles,4095
vse,bench_window_end_ns,577036
vse,bench_window_start_ns,36581
vse,bench_worst_frame_cycles,6232
vse,cell_area_um2,1.2776e+06
vse,core_area_um2,4.63035e+06
vse,die_area_um2,4.76499e+06
vse,excepted_endpoints,5921
vse,exceptions,42
vse,hold_slack_ns,0.050177
vse,max_delays_ns,48.5
vse,period_ns,8.5
vse,power_mw,67.1125
vse,setup_slack_ns,0.053414
vse,synth_cells,49569
vse,timed_endpoints,76778
vse,wire_length_um,7.18714e+06
