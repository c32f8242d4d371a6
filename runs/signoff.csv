name,figure,value
bunburia_ftl,bench_lanes,2
bunburia_ftl,bench_loop_latency_cycles,40
bunburia_ftl,bench_symbol_cycles,1637
bunburia_ftl,bench_symbol_lane_cycles,3274
bunburia_ftl,cell_area_um2,12760.6
bunburia_ftl,core_area_um2,28893.5
bunburia_ftl,die_area_um2,29647.8
bunburia_ftl,excepted_endpoints,9006
bunburia_ftl,exceptions,14
bunburia_ftl,hold_slack_ns,0.00774
bunburia_ftl,max_delays_ns,10.6782
bunburia_ftl,period_ns,0.678168
bunburia_ftl,power_mw,53.4536
bunburia_ftl,setup_slack_ns,0.02012
bunburia_ftl,synth_cells,77247
bunburia_ftl,timed_endpoints,58126
bunburia_ftl,wire_length_um,426586
