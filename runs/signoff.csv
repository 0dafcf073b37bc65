name,figure,value
rcs,bench_latency_cycles,21.5
rcs,bench_orders_per_kcycle,416.62
rcs,bench_single_bank_orders_per_kcycle,416.6
rcs,bench_workload_window_end_ns,15245
rcs,bench_workload_window_start_ns,7052
rcs,cell_area_um2,9657.27
rcs,core_area_um2,27776.6
rcs,die_area_um2,29265
rcs,excepted_endpoints,1782
rcs,exceptions,18
rcs,hold_slack_ns,0.001858
rcs,max_delays_ns,1
rcs,multicycles,-1
rcs,period_ns,1.06667
rcs,power_mw,53.5068
rcs,setup_slack_ns,0.001745
rcs,synth_cells,61971
rcs,timed_endpoints,41946
rcs,wire_length_um,608075
rcs_lane_counters,bench_latency_cycles,21.5
rcs_lane_counters,bench_orders_per_kcycle,416.62
rcs_lane_counters,bench_single_bank_orders_per_kcycle,416.6
rcs_lane_counters,bench_workload_window_end_ns,14936
rcs_lane_counters,bench_workload_window_start_ns,6743
rcs_lane_counters,cell_area_um2,9683.9
rcs_lane_counters,core_area_um2,27776.6
rcs_lane_counters,die_area_um2,29265
rcs_lane_counters,excepted_endpoints,1782
rcs_lane_counters,exceptions,18
rcs_lane_counters,hold_slack_ns,0.001759
rcs_lane_counters,max_delays_ns,1
rcs_lane_counters,multicycles,-1
rcs_lane_counters,period_ns,1.06667
rcs_lane_counters,power_mw,53.5499
rcs_lane_counters,setup_slack_ns,0.001806
rcs_lane_counters,synth_cells,62572
rcs_lane_counters,timed_endpoints,42046
rcs_lane_counters,wire_length_um,610872
rcs_sell_only,bench_latency_cycles,21.5
rcs_sell_only,bench_orders_per_kcycle,416.62
rcs_sell_only,bench_single_bank_orders_per_kcycle,416.6
rcs_sell_only,bench_workload_window_end_ns,14936
rcs_sell_only,bench_workload_window_start_ns,6743
rcs_sell_only,cell_area_um2,9677.26
rcs_sell_only,core_area_um2,27776.6
rcs_sell_only,die_area_um2,29265
rcs_sell_only,excepted_endpoints,1782
rcs_sell_only,exceptions,18
rcs_sell_only,hold_slack_ns,0.001759
rcs_sell_only,max_delays_ns,1
rcs_sell_only,multicycles,-1
rcs_sell_only,period_ns,1.06667
rcs_sell_only,power_mw,53.5486
rcs_sell_only,setup_slack_ns,0.001806
rcs_sell_only,synth_cells,62781
rcs_sell_only,timed_endpoints,42046
rcs_sell_only,wire_length_um,610194
