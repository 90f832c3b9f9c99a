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
act_tracker_7200_eco1,bench_activate_interval_cycles,2
act_tracker_7200_eco1,bench_fill_latency_cycles,120
act_tracker_7200_eco1,bench_hit_latency_cycles,7
act_tracker_7200_eco1,bench_hold_7200_blind_actions,0
act_tracker_7200_eco1,bench_hold_7200_fill_latency_cycles,135
act_tracker_7200_eco1,bench_hold_7200_throttle_share,0
act_tracker_7200_eco1,bench_hold_7200_victim_wait_cycles,284
act_tracker_7200_eco1,bench_hold_blind_offer_cycles_1023,1024
act_tracker_7200_eco1,bench_hold_blind_offer_cycles_256,257
act_tracker_7200_eco1,bench_hold_blind_offer_cycles_320,321
act_tracker_7200_eco1,bench_hold_lowered_offer_cycles,269
act_tracker_7200_eco1,bench_hold_release_offer_cycles_1023,1025
act_tracker_7200_eco1,bench_hold_release_offer_cycles_256,258
act_tracker_7200_eco1,bench_hold_release_offer_cycles_320,322
act_tracker_7200_eco1,bench_hold_trc_fourth_victim_cycles,119
act_tracker_7200_eco1,bench_hold_trc_protocol_errors,0
act_tracker_7200_eco1,bench_hold_trc_read_hold_cycles,254
act_tracker_7200_eco1,bench_hold_trc_round_hold_cycles,119
act_tracker_7200_eco1,bench_miss_rate,0.125
act_tracker_7200_eco1,bench_table_stall_held_throttle_cycles,46549
act_tracker_7200_eco1,bench_table_stall_throttle_cycles,1282
act_tracker_7200_eco1,bench_throttle_cycles,0
act_tracker_7200_eco1,bench_victim_cascade_throttle_cycles,10182
act_tracker_7200_eco1,bench_victim_throttle_cycles,0
act_tracker_7200_eco1,bench_workload_activates,10240
act_tracker_7200_eco1,cell_area_um2,6218.08
act_tracker_7200_eco1,core_area_um2,32619.7
act_tracker_7200_eco1,die_area_um2,33462.2
act_tracker_7200_eco1,excepted_endpoints,3902
act_tracker_7200_eco1,exceptions,10
act_tracker_7200_eco1,hold_slack_ns,0.00688
act_tracker_7200_eco1,max_delays_ns,1.111
act_tracker_7200_eco1,period_ns,1.111
act_tracker_7200_eco1,power_mw,47.993
act_tracker_7200_eco1,setup_slack_ns,0.050175
act_tracker_7200_eco1,synth_cells,31841
act_tracker_7200_eco1,timed_endpoints,37952
act_tracker_7200_eco1,wire_length_um,342712
act_tracker_7200_eco2,bench_activate_interval_cycles,2
act_tracker_7200_eco2,bench_fill_latency_cycles,120
act_tracker_7200_eco2,bench_hit_latency_cycles,7
act_tracker_7200_eco2,bench_hold_7200_blind_actions,0
act_tracker_7200_eco2,bench_hold_7200_fill_latency_cycles,135
act_tracker_7200_eco2,bench_hold_7200_throttle_share,0
act_tracker_7200_eco2,bench_hold_7200_victim_wait_cycles,284
act_tracker_7200_eco2,bench_hold_blind_offer_cycles_1023,1024
act_tracker_7200_eco2,bench_hold_blind_offer_cycles_256,257
act_tracker_7200_eco2,bench_hold_blind_offer_cycles_320,321
act_tracker_7200_eco2,bench_hold_lowered_offer_cycles,269
act_tracker_7200_eco2,bench_hold_release_offer_cycles_1023,1025
act_tracker_7200_eco2,bench_hold_release_offer_cycles_256,258
act_tracker_7200_eco2,bench_hold_release_offer_cycles_320,322
act_tracker_7200_eco2,bench_hold_trc_fourth_victim_cycles,119
act_tracker_7200_eco2,bench_hold_trc_protocol_errors,0
act_tracker_7200_eco2,bench_hold_trc_read_hold_cycles,254
act_tracker_7200_eco2,bench_hold_trc_round_hold_cycles,119
act_tracker_7200_eco2,bench_miss_rate,0.125
act_tracker_7200_eco2,bench_table_stall_held_throttle_cycles,46549
act_tracker_7200_eco2,bench_table_stall_throttle_cycles,1280
act_tracker_7200_eco2,bench_throttle_cycles,0
act_tracker_7200_eco2,bench_victim_cascade_throttle_cycles,10182
act_tracker_7200_eco2,bench_victim_throttle_cycles,0
act_tracker_7200_eco2,bench_workload_activates,10240
act_tracker_7200_eco2,cell_area_um2,6607.35
act_tracker_7200_eco2,core_area_um2,32619.7
act_tracker_7200_eco2,die_area_um2,33462.2
act_tracker_7200_eco2,excepted_endpoints,3922
act_tracker_7200_eco2,exceptions,10
act_tracker_7200_eco2,hold_slack_ns,0.009142
act_tracker_7200_eco2,max_delays_ns,1.111
act_tracker_7200_eco2,period_ns,1.111
act_tracker_7200_eco2,power_mw,48.0793
act_tracker_7200_eco2,setup_slack_ns,0.001159
act_tracker_7200_eco2,synth_cells,33391
act_tracker_7200_eco2,timed_endpoints,38000
act_tracker_7200_eco2,wire_length_um,399332
act_tracker_eco1,bench_activate_interval_cycles,2
act_tracker_eco1,bench_fill_latency_cycles,120
act_tracker_eco1,bench_hit_latency_cycles,7
act_tracker_eco1,bench_hold_7200_blind_actions,0
act_tracker_eco1,bench_hold_7200_fill_latency_cycles,135
act_tracker_eco1,bench_hold_7200_throttle_share,0
act_tracker_eco1,bench_hold_7200_victim_wait_cycles,284
act_tracker_eco1,bench_hold_blind_offer_cycles_1023,1024
act_tracker_eco1,bench_hold_blind_offer_cycles_256,257
act_tracker_eco1,bench_hold_blind_offer_cycles_320,321
act_tracker_eco1,bench_hold_lowered_offer_cycles,269
act_tracker_eco1,bench_hold_release_offer_cycles_1023,1025
act_tracker_eco1,bench_hold_release_offer_cycles_256,258
act_tracker_eco1,bench_hold_release_offer_cycles_320,322
act_tracker_eco1,bench_hold_trc_fourth_victim_cycles,119
act_tracker_eco1,bench_hold_trc_protocol_errors,0
act_tracker_eco1,bench_hold_trc_read_hold_cycles,254
act_tracker_eco1,bench_hold_trc_round_hold_cycles,119
act_tracker_eco1,bench_miss_rate,0.125
act_tracker_eco1,bench_table_stall_held_throttle_cycles,46549
act_tracker_eco1,bench_table_stall_throttle_cycles,1282
act_tracker_eco1,bench_throttle_cycles,0
act_tracker_eco1,bench_victim_cascade_throttle_cycles,10182
act_tracker_eco1,bench_victim_throttle_cycles,0
act_tracker_eco1,bench_workload_activates,10240
act_tracker_eco1,cell_area_um2,6200.48
act_tracker_eco1,core_area_um2,32619.7
act_tracker_eco1,die_area_um2,33462.2
act_tracker_eco1,excepted_endpoints,3902
act_tracker_eco1,exceptions,10
act_tracker_eco1,hold_slack_ns,0.0069
act_tracker_eco1,max_delays_ns,1.25
act_tracker_eco1,period_ns,1.25
act_tracker_eco1,power_mw,42.7863
act_tracker_eco1,setup_slack_ns,0.067574
act_tracker_eco1,synth_cells,31575
act_tracker_eco1,timed_endpoints,37952
act_tracker_eco1,wire_length_um,341556
act_tracker_eco2,bench_activate_interval_cycles,2
act_tracker_eco2,bench_fill_latency_cycles,120
act_tracker_eco2,bench_hit_latency_cycles,7
act_tracker_eco2,bench_hold_7200_blind_actions,0
act_tracker_eco2,bench_hold_7200_fill_latency_cycles,135
act_tracker_eco2,bench_hold_7200_throttle_share,0
act_tracker_eco2,bench_hold_7200_victim_wait_cycles,284
act_tracker_eco2,bench_hold_blind_offer_cycles_1023,1024
act_tracker_eco2,bench_hold_blind_offer_cycles_256,257
act_tracker_eco2,bench_hold_blind_offer_cycles_320,321
act_tracker_eco2,bench_hold_lowered_offer_cycles,269
act_tracker_eco2,bench_hold_release_offer_cycles_1023,1025
act_tracker_eco2,bench_hold_release_offer_cycles_256,258
act_tracker_eco2,bench_hold_release_offer_cycles_320,322
act_tracker_eco2,bench_hold_trc_fourth_victim_cycles,119
act_tracker_eco2,bench_hold_trc_protocol_errors,0
act_tracker_eco2,bench_hold_trc_read_hold_cycles,254
act_tracker_eco2,bench_hold_trc_round_hold_cycles,119
act_tracker_eco2,bench_miss_rate,0.125
act_tracker_eco2,bench_table_stall_held_throttle_cycles,46549
act_tracker_eco2,bench_table_stall_throttle_cycles,1280
act_tracker_eco2,bench_throttle_cycles,0
act_tracker_eco2,bench_victim_cascade_throttle_cycles,10182
act_tracker_eco2,bench_victim_throttle_cycles,0
act_tracker_eco2,bench_workload_activates,10240
act_tracker_eco2,cell_area_um2,6599.61
act_tracker_eco2,core_area_um2,32619.7
act_tracker_eco2,die_area_um2,33462.2
act_tracker_eco2,excepted_endpoints,3922
act_tracker_eco2,exceptions,10
act_tracker_eco2,hold_slack_ns,0.006905
act_tracker_eco2,max_delays_ns,1.25
act_tracker_eco2,period_ns,1.25
act_tracker_eco2,power_mw,42.8503
act_tracker_eco2,setup_slack_ns,0.04498
act_tracker_eco2,synth_cells,33028
act_tracker_eco2,timed_endpoints,38000
act_tracker_eco2,wire_length_um,394184
