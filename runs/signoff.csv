name,figure,value
guayas_hes,bench_headers_per_kcycle,2000
guayas_hes,bench_latency_max_cycles,17
guayas_hes,bench_traffic_descriptors,4800
guayas_hes,bench_traffic_end_ns,11156.5
guayas_hes,bench_traffic_first_take_ns,8741.5
guayas_hes,bench_traffic_last_beat_ns,11156.5
guayas_hes,bench_traffic_start_ns,8741.5
guayas_hes,bench_traffic_window_cycles,2415
guayas_hes,cell_area_um2,2263.68
guayas_hes,core_area_um2,58743.7
guayas_hes,die_area_um2,58882.8
guayas_hes,excepted_endpoints,2216
guayas_hes,exceptions,8
guayas_hes,hold_slack_ns,0.014968
guayas_hes,max_delays_ns,1
guayas_hes,period_ns,1
guayas_hes,power_mw,78.0761
guayas_hes,setup_slack_ns,0.120758
guayas_hes,synth_cells,7490
guayas_hes,timed_endpoints,17890
guayas_hes,wire_length_um,282035
guayas_hes.eco_trial,bench_headers_per_kcycle,2000
guayas_hes.eco_trial,bench_latency_max_cycles,17
guayas_hes.eco_trial,bench_traffic_descriptors,4800
guayas_hes.eco_trial,bench_traffic_end_ns,11156.5
guayas_hes.eco_trial,bench_traffic_first_take_ns,8741.5
guayas_hes.eco_trial,bench_traffic_last_beat_ns,11156.5
guayas_hes.eco_trial,bench_traffic_start_ns,8741.5
guayas_hes.eco_trial,bench_traffic_window_cycles,2415
guayas_hes.eco_trial,cell_area_um2,2364.25
guayas_hes.eco_trial,core_area_um2,58743.7
guayas_hes.eco_trial,die_area_um2,58882.8
guayas_hes.eco_trial,excepted_endpoints,2216
guayas_hes.eco_trial,exceptions,8
guayas_hes.eco_trial,hold_slack_ns,0.010159
guayas_hes.eco_trial,max_delays_ns,1
guayas_hes.eco_trial,period_ns,1
guayas_hes.eco_trial,power_mw,90.1392
guayas_hes.eco_trial,setup_slack_ns,0.101519
guayas_hes.eco_trial,synth_cells,7475
guayas_hes.eco_trial,timed_endpoints,17884
guayas_hes.eco_trial,wire_length_um,290440
guayas_hes_g1100,bench_headers_per_kcycle,2000
guayas_hes_g1100,bench_latency_max_cycles,17
guayas_hes_g1100,bench_traffic_descriptors,4800
guayas_hes_g1100,bench_traffic_end_ns,11156.5
guayas_hes_g1100,bench_traffic_first_take_ns,8741.5
guayas_hes_g1100,bench_traffic_last_beat_ns,11156.5
guayas_hes_g1100,bench_traffic_start_ns,8741.5
guayas_hes_g1100,bench_traffic_window_cycles,2415
guayas_hes_g1100,cell_area_um2,2263.68
guayas_hes_g1100,core_area_um2,58743.7
guayas_hes_g1100,die_area_um2,58882.8
guayas_hes_g1100,excepted_endpoints,2216
guayas_hes_g1100,exceptions,8
guayas_hes_g1100,hold_slack_ns,0.014968
guayas_hes_g1100,max_delays_ns,0.909
guayas_hes_g1100,period_ns,0.909
guayas_hes_g1100,power_mw,85.6158
guayas_hes_g1100,setup_slack_ns,0.029757
guayas_hes_g1100,synth_cells,7490
guayas_hes_g1100,timed_endpoints,17890
guayas_hes_g1100,wire_length_um,282035
guayas_hes_g1100.eco_trial,bench_headers_per_kcycle,2000
guayas_hes_g1100.eco_trial,bench_latency_max_cycles,17
guayas_hes_g1100.eco_trial,bench_traffic_descriptors,4800
guayas_hes_g1100.eco_trial,bench_traffic_end_ns,11156.5
guayas_hes_g1100.eco_trial,bench_traffic_first_take_ns,8741.5
guayas_hes_g1100.eco_trial,bench_traffic_last_beat_ns,11156.5
guayas_hes_g1100.eco_trial,bench_traffic_start_ns,8741.5
guayas_hes_g1100.eco_trial,bench_traffic_window_cycles,2415
guayas_hes_g1100.eco_trial,cell_area_um2,2364.25
guayas_hes_g1100.eco_trial,core_area_um2,58743.7
guayas_hes_g1100.eco_trial,die_area_um2,58882.8
guayas_hes_g1100.eco_trial,excepted_endpoints,2216
guayas_hes_g1100.eco_trial,exceptions,8
guayas_hes_g1100.eco_trial,hold_slack_ns,0.010159
guayas_hes_g1100.eco_trial,max_delays_ns,0.909
guayas_hes_g1100.eco_trial,period_ns,0.909
guayas_hes_g1100.eco_trial,power_mw,98.8612
guayas_hes_g1100.eco_trial,setup_slack_ns,0.010519
guayas_hes_g1100.eco_trial,synth_cells,7475
guayas_hes_g1100.eco_trial,timed_endpoints,17884
guayas_hes_g1100.eco_trial,wire_length_um,290440
hes_lane,bench_headers_per_kcycle,2000
hes_lane,bench_latency_max_cycles,17
hes_lane,bench_traffic_descriptors,4800
hes_lane,bench_traffic_end_ns,11156.5
hes_lane,bench_traffic_first_take_ns,8741.5
hes_lane,bench_traffic_last_beat_ns,11156.5
hes_lane,bench_traffic_start_ns,8741.5
hes_lane,bench_traffic_window_cycles,2415
hes_lane,cell_area_um2,1647.98
hes_lane,core_area_um2,4453.78
hes_lane,die_area_um2,4505.57
hes_lane,excepted_endpoints,0
hes_lane,exceptions,2
hes_lane,hold_slack_ns,0.01507
hes_lane,period_ns,1
hes_lane,power_mw,7.01239
hes_lane,setup_slack_ns,0.106719
hes_lane,synth_cells,7303
hes_lane,timed_endpoints,11926
hes_lane,wire_length_um,66611.3
hes_lane_g1100,bench_headers_per_kcycle,2000
hes_lane_g1100,bench_latency_max_cycles,17
hes_lane_g1100,bench_traffic_descriptors,4800
hes_lane_g1100,bench_traffic_end_ns,11156.5
hes_lane_g1100,bench_traffic_first_take_ns,8741.5
hes_lane_g1100,bench_traffic_last_beat_ns,11156.5
hes_lane_g1100,bench_traffic_start_ns,8741.5
hes_lane_g1100,bench_traffic_window_cycles,2415
hes_lane_g1100,cell_area_um2,1647.98
hes_lane_g1100,core_area_um2,4453.78
hes_lane_g1100,die_area_um2,4505.57
hes_lane_g1100,excepted_endpoints,0
hes_lane_g1100,exceptions,2
hes_lane_g1100,hold_slack_ns,0.01507
hes_lane_g1100,period_ns,0.909
hes_lane_g1100,power_mw,7.69517
hes_lane_g1100,setup_slack_ns,0.070318
hes_lane_g1100,synth_cells,7303
hes_lane_g1100,timed_endpoints,11926
hes_lane_g1100,wire_length_um,66611.3
hes_policy,bench_headers_per_kcycle,2000
hes_policy,bench_latency_max_cycles,17
hes_policy,bench_traffic_descriptors,4800
hes_policy,bench_traffic_end_ns,11156.5
hes_policy,bench_traffic_first_take_ns,8741.5
hes_policy,bench_traffic_last_beat_ns,11156.5
hes_policy,bench_traffic_start_ns,8741.5
hes_policy,bench_traffic_window_cycles,2415
hes_policy,cell_area_um2,3551.24
hes_policy,core_area_um2,20944.3
hes_policy,die_area_um2,21117.4
hes_policy,excepted_endpoints,0
hes_policy,exceptions,2
hes_policy,hold_slack_ns,0.015409
hes_policy,period_ns,1
hes_policy,power_mw,43.2462
hes_policy,setup_slack_ns,0.099555
hes_policy,synth_cells,18079
hes_policy,timed_endpoints,23220
hes_policy,wire_length_um,412323
hes_policy_g1100,bench_headers_per_kcycle,2000
hes_policy_g1100,bench_latency_max_cycles,17
hes_policy_g1100,bench_traffic_descriptors,4800
hes_policy_g1100,bench_traffic_end_ns,11156.5
hes_policy_g1100,bench_traffic_first_take_ns,8741.5
hes_policy_g1100,bench_traffic_last_beat_ns,11156.5
hes_policy_g1100,bench_traffic_start_ns,8741.5
hes_policy_g1100,bench_traffic_window_cycles,2415
hes_policy_g1100,cell_area_um2,3551.24
hes_policy_g1100,core_area_um2,20944.3
hes_policy_g1100,die_area_um2,21117.4
hes_policy_g1100,excepted_endpoints,0
hes_policy_g1100,exceptions,2
hes_policy_g1100,hold_slack_ns,0.015409
hes_policy_g1100,period_ns,0.909
hes_policy_g1100,power_mw,47.3918
hes_policy_g1100,setup_slack_ns,0.055543
hes_policy_g1100,synth_cells,18079
hes_policy_g1100,timed_endpoints,23220
hes_policy_g1100,wire_length_um,412323
