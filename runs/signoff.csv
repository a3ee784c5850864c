name,figure,value
vse,bench_mean_frame_interval_ns,13368.5
vse,bench_window_end_ns,592481
vse,bench_window_start_ns,36581
vse,bench_worst_frame_cycles,2108
vse,cell_area_um2,1.27536e+06
vse,core_area_um2,4.89801e+06
vse,die_area_um2,5.03631e+06
vse,excepted_endpoints,5976
vse,exceptions,42
vse,hold_slack_ns,0.0354
vse,max_delays_ns,48.5
vse,period_ns,8.5
vse,power_mw,61.5321
vse,setup_slack_ns,-0.587524
vse,synth_cells,49371
vse,timed_endpoints,76730
vse,wire_length_um,7.28467e+06
