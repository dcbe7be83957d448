name,figure,value
dtsp_slice,cell_area_um2,288101
dtsp_slice,core_area_um2,540963
dtsp_slice,die_area_um2,2.63345e+06
dtsp_slice,excepted_endpoints,0
dtsp_slice,exceptions,4
dtsp_slice,hold_slack_ns,0.112627
dtsp_slice,period_ns,11.764
dtsp_slice,power_mw,9.0119
dtsp_slice,setup_slack_ns,1.49108
dtsp_slice,synth_cells,6379
dtsp_slice,timed_endpoints,18274
dtsp_slice,wire_length_um,655261
dtsp_top,bench_acquire_end_ns,1.64754e+06
dtsp_top,bench_acquire_start_ns,64890
dtsp_top,bench_decode_end_ns,1.84285e+06
dtsp_top,bench_idle_end_ns,63170
dtsp_top,bench_idle_start_ns,43170
dtsp_top,bench_profile_cycles,16491
dtsp_top,cell_area_um2,365500
dtsp_top,core_area_um2,1.3042e+07
dtsp_top,die_area_um2,1.31017e+07
dtsp_top,excepted_endpoints,3242
dtsp_top,exceptions,30
dtsp_top,hold_slack_ns,0.11028
dtsp_top,max_delays_ns,61.764
dtsp_top,period_ns,11.764
dtsp_top,power_mw,42.0391
dtsp_top,setup_slack_ns,1.3724
dtsp_top,strip_aspect,4.50808
dtsp_top,synth_cells,13526
dtsp_top,timed_endpoints,13033
dtsp_top,wire_length_um,1.8954e+06
dtsp_top_eco,bench_acquire_end_ns,1.64754e+06
dtsp_top_eco,bench_acquire_start_ns,64890
dtsp_top_eco,bench_decode_end_ns,1.84285e+06
dtsp_top_eco,bench_idle_end_ns,63170
dtsp_top_eco,bench_idle_start_ns,43170
dtsp_top_eco,bench_profile_cycles,16491
dtsp_top_eco,cell_area_um2,365500
dtsp_top_eco,core_area_um2,1.3042e+07
dtsp_top_eco,die_area_um2,1.31017e+07
dtsp_top_eco,excepted_endpoints,3248
dtsp_top_eco,exceptions,30
dtsp_top_eco,hold_slack_ns,0.11028
dtsp_top_eco,max_delays_ns,61.764
dtsp_top_eco,period_ns,11.764
dtsp_top_eco,power_mw,42.0447
dtsp_top_eco,setup_slack_ns,1.3724
dtsp_top_eco,strip_aspect,4.50808
dtsp_top_eco,synth_cells,13480
dtsp_top_eco,timed_endpoints,13037
dtsp_top_eco,wire_length_um,1.89618e+06
