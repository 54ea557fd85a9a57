name,figure,value
guayas_hes,bench_headers_per_kcycle,2000
guayas_hes,bench_latency_max_cycles,17
guayas_hes,cell_area_um2,1920.99
guayas_hes,core_area_um2,64185.8
guayas_hes,die_area_um2,64282.6
guayas_hes,excepted_endpoints,2180
guayas_hes,exceptions,8
guayas_hes,hold_slack_ns,0.013803
guayas_hes,max_delays_ns,1
guayas_hes,period_ns,1
guayas_hes,power_mw,93.5053
guayas_hes,setup_slack_ns,0.110416
guayas_hes,synth_cells,6935
guayas_hes,timed_endpoints,16912
guayas_hes,wire_length_um,291619
hes_lane,bench_headers_per_kcycle,2000
hes_lane,bench_latency_max_cycles,17
hes_lane,cell_area_um2,1786.31
hes_lane,core_area_um2,7226.08
hes_lane,die_area_um2,7308.2
hes_lane,excepted_endpoints,0
hes_lane,exceptions,2
hes_lane,hold_slack_ns,0.009569
hes_lane,period_ns,1
hes_lane,power_mw,6.94666
hes_lane,setup_slack_ns,0.10069
hes_lane,synth_cells,7157
hes_lane,timed_endpoints,11856
hes_lane,wire_length_um,64102.4
hes_policy,bench_headers_per_kcycle,2000
hes_policy,bench_latency_max_cycles,17
hes_policy,cell_area_um2,3383.33
hes_policy,core_area_um2,20944.3
hes_policy,die_area_um2,21117.4
hes_policy,excepted_endpoints,0
hes_policy,exceptions,2
hes_policy,hold_slack_ns,0.007521
hes_policy,period_ns,1
hes_policy,power_mw,62.0297
hes_policy,setup_slack_ns,0.053267
hes_policy,synth_cells,16221
hes_policy,timed_endpoints,22886
hes_policy,wire_length_um,394181
