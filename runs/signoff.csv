name,figure,value
bunburia_ftl,bench_lanes,2
bunburia_ftl,bench_loop_latency_cycles,40
bunburia_ftl,bench_symbol_cycles,1637
bunburia_ftl,bench_symbol_lane_cycles,3274
bunburia_ftl,cell_area_um2,13002.6
bunburia_ftl,core_area_um2,28893.5
bunburia_ftl,die_area_um2,29647.8
bunburia_ftl,excepted_endpoints,9006
bunburia_ftl,exceptions,14
bunburia_ftl,hold_slack_ns,0.006483
bunburia_ftl,max_delays_ns,10.6782
bunburia_ftl,period_ns,0.678168
bunburia_ftl,power_mw,51.4583
bunburia_ftl,setup_slack_ns,0.023568
bunburia_ftl,synth_cells,77629
bunburia_ftl,timed_endpoints,58126
bunburia_ftl,wire_length_um,433656
bunburia_ftl_metal,bench_lanes,2
bunburia_ftl_metal,bench_loop_latency_cycles,40
bunburia_ftl_metal,bench_symbol_cycles,1637
bunburia_ftl_metal,bench_symbol_lane_cycles,3274
bunburia_ftl_metal,cell_area_um2,13002.6
bunburia_ftl_metal,core_area_um2,28893.5
bunburia_ftl_metal,die_area_um2,29647.8
bunburia_ftl_metal,excepted_endpoints,9006
bunburia_ftl_metal,exceptions,14
bunburia_ftl_metal,hold_slack_ns,0.006483
bunburia_ftl_metal,max_delays_ns,10.6782
bunburia_ftl_metal,period_ns,0.678168
bunburia_ftl_metal,power_mw,51.4584
bunburia_ftl_metal,setup_slack_ns,0.023568
bunburia_ftl_metal,synth_cells,77495
bunburia_ftl_metal,timed_endpoints,58126
bunburia_ftl_metal,wire_length_um,433656
