name,figure,value
filter_slice,bench_cycles,207110
filter_slice,bench_latency_cycles,10
filter_slice,bench_lookups_per_cycle,4
filter_slice,bench_lookups_per_cycle_all_slices,4
filter_slice,bench_misses_per_cycle,1
filter_slice,cell_area_um2,4513.79
filter_slice,core_area_um2,13861.4
filter_slice,die_area_um2,14192.8
filter_slice,excepted_endpoints,0
filter_slice,exceptions,4
filter_slice,hold_slack_ns,0.008267
filter_slice,period_ns,1.052
filter_slice,power_mw,31.6397
filter_slice,setup_slack_ns,0.034579
filter_slice,synth_cells,23598
filter_slice,timed_endpoints,24212
filter_slice,wire_length_um,253260
snoop_filter,bench_cycles,207110
snoop_filter,bench_latency_cycles,10
snoop_filter,bench_lookups_per_cycle,4
snoop_filter,bench_lookups_per_cycle_all_slices,4
snoop_filter,bench_misses_per_cycle,1
snoop_filter,cell_area_um2,8167.63
snoop_filter,core_area_um2,27196.7
snoop_filter,die_area_um2,156353
snoop_filter,excepted_endpoints,7472
snoop_filter,exceptions,20
snoop_filter,hold_slack_ns,0.004502
snoop_filter,max_delays_ns,1.052
snoop_filter,period_ns,1.052
snoop_filter,power_mw,270.798
snoop_filter,setup_slack_ns,0.011845
snoop_filter,synth_cells,40181
snoop_filter,timed_endpoints,48258
snoop_filter,wire_length_um,866269
