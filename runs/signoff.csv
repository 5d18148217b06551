name,figure,value
isabelline_rtu,bench_backtrack_level_cycles,37
isabelline_rtu,bench_bist_cycles,1301
isabelline_rtu,bench_cycles,8129
isabelline_rtu,bench_hit_rate_pct,92.42
isabelline_rtu,bench_node_visits_per_cycle,1.008
isabelline_rtu,bench_run_hit_rate_pct,92.76
isabelline_rtu,bench_run_node_visits_per_cycle,0.929
isabelline_rtu,bench_window_cycles,6694
isabelline_rtu,cell_area_um2,2356.06
isabelline_rtu,core_area_um2,234796
isabelline_rtu,die_area_um2,236938
isabelline_rtu,excepted_endpoints,203
isabelline_rtu,exceptions,5
isabelline_rtu,hold_slack_ns,0.007514
isabelline_rtu,period_ns,1.25
isabelline_rtu,power_mw,279.83
isabelline_rtu,setup_slack_ns,0.060361
isabelline_rtu,synth_cells,11330
isabelline_rtu,timed_endpoints,15183
isabelline_rtu,wire_length_um,392569
rtu_lane,bench_backtrack_level_cycles,37
rtu_lane,bench_bist_cycles,1301
rtu_lane,bench_cycles,8088
rtu_lane,bench_hit_rate_pct,92.42
rtu_lane,bench_node_visits_per_cycle,1.001
rtu_lane,bench_run_hit_rate_pct,92.73
rtu_lane,bench_run_node_visits_per_cycle,0.934
rtu_lane,bench_window_cycles,6734
rtu_lane,cell_area_um2,12003.4
rtu_lane,core_area_um2,23834.7
rtu_lane,die_area_um2,24612
rtu_lane,excepted_endpoints,42
rtu_lane,exceptions,4
rtu_lane,hold_slack_ns,0.009365
rtu_lane,period_ns,1.25
rtu_lane,power_mw,49.5396
rtu_lane,setup_slack_ns,0.002945
rtu_lane,synth_cells,68353
rtu_lane,timed_endpoints,61029
rtu_lane,wire_length_um,566562
rtu_node_cache,bench_hit_latency_cycles,7
rtu_node_cache,cell_area_um2,7676.76
rtu_node_cache,core_area_um2,64501.9
rtu_node_cache,die_area_um2,65691.6
rtu_node_cache,excepted_endpoints,28
rtu_node_cache,exceptions,4
rtu_node_cache,hold_slack_ns,0.007693
rtu_node_cache,period_ns,1.25
rtu_node_cache,power_mw,76.3484
rtu_node_cache,setup_slack_ns,-0.008947
rtu_node_cache,synth_cells,36689
rtu_node_cache,timed_endpoints,43566
rtu_node_cache,wire_length_um,1.20442e+06
