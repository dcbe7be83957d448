name,figure,value
dtsp_slice,bench_acquire_end_ns,1.64754e+06
dtsp_slice,bench_acquire_start_ns,64890
dtsp_slice,bench_decode_end_ns,1.84285e+06
dtsp_slice,bench_idle_end_ns,63170
dtsp_slice,bench_idle_start_ns,43170
dtsp_slice,bench_profile_cycles,16491
dtsp_slice,cell_area_um2,285597
dtsp_slice,core_area_um2,541286
dtsp_slice,die_area_um2,2.63345e+06
dtsp_slice,excepted_endpoints,0
dtsp_slice,exceptions,4
dtsp_slice,hold_slack_ns,0.083307
dtsp_slice,period_ns,11.764
dtsp_slice,power_mw,8.62779
dtsp_slice,setup_slack_ns,1.5633
dtsp_slice,synth_cells,6379
dtsp_slice,timed_endpoints,18274
dtsp_slice,wire_length_um,656302
