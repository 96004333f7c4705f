name,figure,value
stereo_chip,bench_cycles,26027
stereo_chip,bench_cycles_per_left_peak,5.062
stereo_chip,bench_workload_end_ns,170768
stereo_chip,bench_workload_start_ns,102718
stereo_chip,cell_area_um2,1.72834e+06
stereo_chip,core_area_um2,4.38818e+06
stereo_chip,die_area_um2,7.97107e+06
stereo_chip,excepted_endpoints,128952
stereo_chip,exceptions,25
stereo_chip,hold_slack_ns,-0.293036
stereo_chip,max_delays_ns,77.518
stereo_chip,period_ns,7.518
stereo_chip,power_mw,138.539
stereo_chip,setup_slack_ns,-1.17335
stereo_chip,synth_cells,91652
stereo_chip,timed_endpoints,154885
stereo_chip,wire_length_um,5.61696e+06
