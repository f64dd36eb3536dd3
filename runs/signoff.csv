name,figure,value
filter_slice,bench_cycles,11631
filter_slice,bench_latency_cycles,10
filter_slice,bench_lookups_per_cycle,4
filter_slice,bench_lookups_per_cycle_all_slices,3.661
filter_slice,bench_misses_per_cycle,1
filter_slice,cell_area_um2,4366.3
filter_slice,core_area_um2,13647.6
filter_slice,die_area_um2,13978.3
filter_slice,excepted_endpoints,0
filter_slice,exceptions,4
filter_slice,hold_slack_ns,0.007789
filter_slice,period_ns,1.176
filter_slice,power_mw,29.285
filter_slice,setup_slack_ns,0.064326
filter_slice,synth_cells,22724
filter_slice,timed_endpoints,23748
filter_slice,wire_length_um,244007
