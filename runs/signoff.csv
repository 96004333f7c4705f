name,figure,value
stereo_chip,bench_cycles,26041
stereo_chip,bench_cycles_per_left_peak,5.125
stereo_chip,bench_workload_end_ns,170868
stereo_chip,bench_workload_start_ns,102718
stereo_chip,cell_area_um2,1.72782e+06
stereo_chip,core_area_um2,4.46521e+06
stereo_chip,die_area_um2,8.07379e+06
stereo_chip,excepted_endpoints,135736
stereo_chip,exceptions,27
stereo_chip,hold_slack_ns,0.0585
stereo_chip,max_delays_ns,117.518
stereo_chip,period_ns,7.518
stereo_chip,power_mw,120.394
stereo_chip,setup_slack_ns,0.222259
stereo_chip,synth_cells,92687
stereo_chip,timed_endpoints,162481
stereo_chip,wire_length_um,5.71504e+06
