name,figure,value
rtu_node_cache,bench_hit_latency_cycles,7
rtu_node_cache,cell_area_um2,7729.62
rtu_node_cache,core_area_um2,39027.7
rtu_node_cache,die_area_um2,40071.9
rtu_node_cache,excepted_endpoints,28
rtu_node_cache,exceptions,4
rtu_node_cache,hold_slack_ns,-0.090674
rtu_node_cache,period_ns,1.25
rtu_node_cache,power_mw,72.6582
rtu_node_cache,setup_slack_ns,-0.611941
rtu_node_cache,synth_cells,36414
rtu_node_cache,timed_endpoints,43426
rtu_node_cache,wire_length_um,1.28029e+06
