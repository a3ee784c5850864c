name,figure,value
vse,bench_bist_macros_passed,13
vse,bench_mean_frame_interval_ns,13368.5
vse,bench_window_end_ns,592481
vse,bench_window_start_ns,36581
vse,bench_worst_frame_cycles,2108
vse,cell_area_um2,1.29665e+06
vse,core_area_um2,4.63035e+06
vse,die_area_um2,4.76499e+06
vse,excepted_endpoints,5953
vse,exceptions,42
vse,hold_slack_ns,0.01805
vse,max_delays_ns,48.5
vse,period_ns,8.5
vse,power_mw,61.5101
vse,setup_slack_ns,0.037995
vse,synth_cells,49371
vse,timed_endpoints,76800
vse,wire_length_um,7.55484e+06
