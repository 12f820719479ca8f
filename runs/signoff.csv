name,figure,value
inlist_filter,bench_bist_run_cycles,2569
inlist_filter,bench_bist_stall_cycles,2593
inlist_filter,bench_bypass_beats_per_cycle,1
inlist_filter,bench_bypass_packet_beats_per_cycle,1
inlist_filter,bench_empty_list_beats_per_cycle,1
inlist_filter,bench_unfiltered_beats_per_cycle,1
inlist_filter,bench_values_per_cycle,2.891
inlist_filter,bench_workload_end_ns,12146.5
inlist_filter,bench_workload_start_ns,8146.5
inlist_filter,cell_area_um2,13762.2
inlist_filter,core_area_um2,43597.6
inlist_filter,die_area_um2,44529.1
inlist_filter,excepted_endpoints,768
inlist_filter,exceptions,16
inlist_filter,hold_slack_ns,0.008543
inlist_filter,max_delays_ns,1
inlist_filter,multicycles,3
inlist_filter,period_ns,1
inlist_filter,power_mw,98.2672
inlist_filter,setup_slack_ns,0.017104
inlist_filter,synth_cells,86158
inlist_filter,timed_endpoints,112133
inlist_filter,wire_length_um,783191
