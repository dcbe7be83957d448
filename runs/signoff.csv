name,figure,value
dtsp8k_slice,cell_area_um2,300065
dtsp8k_slice,core_area_um2,565276
dtsp8k_slice,die_area_um2,1.72117e+06
dtsp8k_slice,excepted_endpoints,512
dtsp8k_slice,exceptions,6
dtsp8k_slice,hold_slack_ns,0.140943
dtsp8k_slice,multicycles,3
dtsp8k_slice,period_ns,11.764
dtsp8k_slice,power_mw,4.25175
dtsp8k_slice,setup_slack_ns,2.59249
dtsp8k_slice,synth_cells,6935
dtsp8k_slice,timed_endpoints,18298
dtsp8k_slice,wire_length_um,663241
dtsp8k_slice_100mhz,cell_area_um2,300065
dtsp8k_slice_100mhz,core_area_um2,565276
dtsp8k_slice_100mhz,die_area_um2,1.72117e+06
dtsp8k_slice_100mhz,excepted_endpoints,512
dtsp8k_slice_100mhz,exceptions,6
dtsp8k_slice_100mhz,hold_slack_ns,0.140943
dtsp8k_slice_100mhz,multicycles,3
dtsp8k_slice_100mhz,period_ns,10
dtsp8k_slice_100mhz,power_mw,5.00056
dtsp8k_slice_100mhz,setup_slack_ns,1.44338
dtsp8k_slice_100mhz,synth_cells,6935
dtsp8k_slice_100mhz,timed_endpoints,18298
dtsp8k_slice_100mhz,wire_length_um,663241
dtsp8k_top,bench_acquire_end_ns,852803
dtsp8k_top,bench_acquire_start_ns,52770
dtsp8k_top,bench_decode_end_ns,951730
dtsp8k_top,bench_idle_end_ns,51010
dtsp8k_top,bench_idle_start_ns,31010
dtsp8k_top,bench_profile_cycles,8298
dtsp8k_top,cell_area_um2,375525
dtsp8k_top,core_area_um2,8.68497e+06
dtsp8k_top,die_area_um2,8.74416e+06
dtsp8k_top,excepted_endpoints,3602
dtsp8k_top,exceptions,34
dtsp8k_top,hold_slack_ns,0.12507
dtsp8k_top,max_delays_ns,61.764
dtsp8k_top,multicycles,3
dtsp8k_top,period_ns,11.764
dtsp8k_top,power_mw,22.0016
dtsp8k_top,setup_slack_ns,2.97416
dtsp8k_top,synth_cells,14119
dtsp8k_top,timed_endpoints,13226
dtsp8k_top,wire_length_um,1.84394e+06
dtsp8k_top_100mhz,bench_acquire_end_ns,730843
dtsp8k_top_100mhz,bench_acquire_start_ns,50890
dtsp8k_top_100mhz,bench_decode_end_ns,815250
dtsp8k_top_100mhz,bench_idle_end_ns,49210
dtsp8k_top_100mhz,bench_idle_start_ns,29210
dtsp8k_top_100mhz,bench_profile_cycles,8299
dtsp8k_top_100mhz,cell_area_um2,375525
dtsp8k_top_100mhz,core_area_um2,8.68497e+06
dtsp8k_top_100mhz,die_area_um2,8.74416e+06
dtsp8k_top_100mhz,excepted_endpoints,3602
dtsp8k_top_100mhz,exceptions,34
dtsp8k_top_100mhz,hold_slack_ns,0.12507
dtsp8k_top_100mhz,max_delays_ns,60
dtsp8k_top_100mhz,multicycles,3
dtsp8k_top_100mhz,period_ns,10
dtsp8k_top_100mhz,power_mw,25.7465
dtsp8k_top_100mhz,setup_slack_ns,1.26316
dtsp8k_top_100mhz,synth_cells,14119
dtsp8k_top_100mhz,timed_endpoints,13226
dtsp8k_top_100mhz,wire_length_um,1.84394e+06
dtsp_slice,cell_area_um2,297059
dtsp_slice,core_area_um2,540963
dtsp_slice,die_area_um2,2.63345e+06
dtsp_slice,excepted_endpoints,512
dtsp_slice,exceptions,6
dtsp_slice,hold_slack_ns,0.043825
dtsp_slice,multicycles,3
dtsp_slice,period_ns,11.764
dtsp_slice,power_mw,4.35532
dtsp_slice,setup_slack_ns,2.45405
dtsp_slice,synth_cells,6955
dtsp_slice,timed_endpoints,18330
dtsp_slice,wire_length_um,674109
dtsp_slice_100mhz,cell_area_um2,297059
dtsp_slice_100mhz,core_area_um2,540963
dtsp_slice_100mhz,die_area_um2,2.63345e+06
dtsp_slice_100mhz,excepted_endpoints,512
dtsp_slice_100mhz,exceptions,6
dtsp_slice_100mhz,hold_slack_ns,0.043825
dtsp_slice_100mhz,multicycles,3
dtsp_slice_100mhz,period_ns,10
dtsp_slice_100mhz,power_mw,5.12185
dtsp_slice_100mhz,setup_slack_ns,1.43598
dtsp_slice_100mhz,synth_cells,6955
dtsp_slice_100mhz,timed_endpoints,18330
dtsp_slice_100mhz,wire_length_um,674109
dtsp_top,bench_acquire_end_ns,1.64754e+06
dtsp_top,bench_acquire_start_ns,64890
dtsp_top,bench_decode_end_ns,1.84285e+06
dtsp_top,bench_idle_end_ns,63170
dtsp_top,bench_idle_start_ns,43170
dtsp_top,bench_profile_cycles,16491
dtsp_top,cell_area_um2,370270
dtsp_top,core_area_um2,1.3042e+07
dtsp_top,die_area_um2,1.31017e+07
dtsp_top,excepted_endpoints,3606
dtsp_top,exceptions,34
dtsp_top,hold_slack_ns,0.12073
dtsp_top,max_delays_ns,61.764
dtsp_top,multicycles,3
dtsp_top,period_ns,11.764
dtsp_top,power_mw,22.6352
dtsp_top,setup_slack_ns,3.2305
dtsp_top,strip_aspect,4.50808
dtsp_top,synth_cells,14097
dtsp_top,timed_endpoints,13244
dtsp_top,wire_length_um,1.91275e+06
dtsp_top_100mhz,bench_acquire_end_ns,1.40616e+06
dtsp_top_100mhz,bench_acquire_start_ns,60970
dtsp_top_100mhz,bench_decode_end_ns,1.57249e+06
dtsp_top_100mhz,bench_idle_end_ns,59290
dtsp_top_100mhz,bench_idle_start_ns,39290
dtsp_top_100mhz,bench_profile_cycles,16492
dtsp_top_100mhz,cell_area_um2,370270
dtsp_top_100mhz,core_area_um2,1.3042e+07
dtsp_top_100mhz,die_area_um2,1.31017e+07
dtsp_top_100mhz,excepted_endpoints,3606
dtsp_top_100mhz,exceptions,34
dtsp_top_100mhz,hold_slack_ns,0.12073
dtsp_top_100mhz,max_delays_ns,60
dtsp_top_100mhz,multicycles,3
dtsp_top_100mhz,period_ns,10
dtsp_top_100mhz,power_mw,26.5099
dtsp_top_100mhz,setup_slack_ns,1.5195
dtsp_top_100mhz,strip_aspect,4.50808
dtsp_top_100mhz,synth_cells,14097
dtsp_top_100mhz,timed_endpoints,13244
dtsp_top_100mhz,wire_length_um,1.91275e+06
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
