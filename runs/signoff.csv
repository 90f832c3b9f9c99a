name,figure,value
act_tracker,bench_activate_interval_cycles,2
act_tracker,bench_fill_latency_cycles,120
act_tracker,bench_hit_latency_cycles,7
act_tracker,bench_miss_rate,0.125
act_tracker,bench_table_stall_held_throttle_cycles,46549
act_tracker,bench_table_stall_throttle_cycles,1282
act_tracker,bench_throttle_cycles,0
act_tracker,bench_victim_cascade_throttle_cycles,10182
act_tracker,bench_victim_throttle_cycles,0
act_tracker,bench_workload_activates,10240
act_tracker,cell_area_um2,6159.42
act_tracker,core_area_um2,32619.7
act_tracker,die_area_um2,33462.2
act_tracker,excepted_endpoints,3778
act_tracker,exceptions,10
act_tracker,hold_slack_ns,0.005873
act_tracker,max_delays_ns,1.25
act_tracker,period_ns,1.25
act_tracker,power_mw,42.7824
act_tracker,setup_slack_ns,0.067652
act_tracker,synth_cells,31447
act_tracker,timed_endpoints,37784
act_tracker,wire_length_um,335051
act_tracker_7200,bench_activate_interval_cycles,2
act_tracker_7200,bench_fill_latency_cycles,120
act_tracker_7200,bench_hit_latency_cycles,7
act_tracker_7200,bench_miss_rate,0.125
act_tracker_7200,bench_table_stall_held_throttle_cycles,46549
act_tracker_7200,bench_table_stall_throttle_cycles,1282
act_tracker_7200,bench_throttle_cycles,0
act_tracker_7200,bench_victim_cascade_throttle_cycles,10182
act_tracker_7200,bench_victim_throttle_cycles,0
act_tracker_7200,bench_workload_activates,10240
act_tracker_7200,cell_area_um2,6175.87
act_tracker_7200,core_area_um2,32619.7
act_tracker_7200,die_area_um2,33462.2
act_tracker_7200,excepted_endpoints,3778
act_tracker_7200,exceptions,10
act_tracker_7200,hold_slack_ns,0.008999
act_tracker_7200,max_delays_ns,1.111
act_tracker_7200,period_ns,1.111
act_tracker_7200,power_mw,47.9894
act_tracker_7200,setup_slack_ns,0.051401
act_tracker_7200,synth_cells,31877
act_tracker_7200,timed_endpoints,37784
act_tracker_7200,wire_length_um,337840
