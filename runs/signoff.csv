name,figure,value
bunburia_ftl,bench_lanes,2
bunburia_ftl,bench_loop_latency_cycles,40
bunburia_ftl,bench_mbist_window_end_ns,13726
bunburia_ftl,bench_mbist_window_start_ns,10726
bunburia_ftl,bench_symbol_cycles,1637
bunburia_ftl,bench_symbol_lane_cycles,3274
bunburia_ftl,cell_area_um2,13476.2
bunburia_ftl,core_area_um2,28893.5
bunburia_ftl,die_area_um2,29647.8
bunburia_ftl,excepted_endpoints,40742
bunburia_ftl,exceptions,14
bunburia_ftl,hold_slack_ns,0.007736
bunburia_ftl,max_delays_ns,10.6782
bunburia_ftl,period_ns,0.678168
bunburia_ftl,power_mw,51.5846
bunburia_ftl,setup_slack_ns,0.015372
bunburia_ftl,synth_cells,80246
bunburia_ftl,timed_endpoints,76227
bunburia_ftl,wire_length_um,491992
bunburia_ftl8,bench_lanes,8
bunburia_ftl8,bench_loop_latency_cycles,38
bunburia_ftl8,bench_mbist_window_end_ns,9556
bunburia_ftl8,bench_mbist_window_start_ns,6556
bunburia_ftl8,bench_symbol_cycles,410
bunburia_ftl8,bench_symbol_lane_cycles,3280
bunburia_ftl8,cell_area_um2,15774.5
bunburia_ftl8,core_area_um2,32818.1
bunburia_ftl8,die_area_um2,33621.2
bunburia_ftl8,excepted_endpoints,43142
bunburia_ftl8,exceptions,14
bunburia_ftl8,hold_slack_ns,0.007294
bunburia_ftl8,max_delays_ns,10.6782
bunburia_ftl8,period_ns,0.678168
bunburia_ftl8,power_mw,79.3875
bunburia_ftl8,setup_slack_ns,0.018822
bunburia_ftl8,synth_cells,96013
bunburia_ftl8,timed_endpoints,81987
bunburia_ftl8,wire_length_um,510577
bunburia_ftl8_mbist,bench_lanes,8
bunburia_ftl8_mbist,bench_loop_latency_cycles,38
bunburia_ftl8_mbist,bench_mbist_window_end_ns,9556
bunburia_ftl8_mbist,bench_mbist_window_start_ns,6556
bunburia_ftl8_mbist,bench_symbol_cycles,410
bunburia_ftl8_mbist,bench_symbol_lane_cycles,3280
bunburia_ftl8_mbist,cell_area_um2,15774.5
bunburia_ftl8_mbist,core_area_um2,32818.1
bunburia_ftl8_mbist,die_area_um2,33621.2
bunburia_ftl8_mbist,excepted_endpoints,43142
bunburia_ftl8_mbist,exceptions,14
bunburia_ftl8_mbist,hold_slack_ns,0.007294
bunburia_ftl8_mbist,max_delays_ns,10.6782
bunburia_ftl8_mbist,period_ns,0.678168
bunburia_ftl8_mbist,power_mw,90.1879
bunburia_ftl8_mbist,setup_slack_ns,0.018822
bunburia_ftl8_mbist,synth_cells,96013
bunburia_ftl8_mbist,timed_endpoints,81987
bunburia_ftl8_mbist,wire_length_um,510577
bunburia_ftl8_metal,bench_lanes,8
bunburia_ftl8_metal,bench_loop_latency_cycles,38
bunburia_ftl8_metal,bench_mbist_window_end_ns,9556
bunburia_ftl8_metal,bench_mbist_window_start_ns,6556
bunburia_ftl8_metal,bench_symbol_cycles,410
bunburia_ftl8_metal,bench_symbol_lane_cycles,3280
bunburia_ftl8_metal,cell_area_um2,15774.5
bunburia_ftl8_metal,core_area_um2,32818.1
bunburia_ftl8_metal,die_area_um2,33621.2
bunburia_ftl8_metal,excepted_endpoints,43142
bunburia_ftl8_metal,exceptions,14
bunburia_ftl8_metal,hold_slack_ns,0.007294
bunburia_ftl8_metal,max_delays_ns,10.6782
bunburia_ftl8_metal,period_ns,0.678168
bunburia_ftl8_metal,power_mw,79.3875
bunburia_ftl8_metal,setup_slack_ns,0.018822
bunburia_ftl8_metal,synth_cells,96672
bunburia_ftl8_metal,timed_endpoints,81987
bunburia_ftl8_metal,wire_length_um,510577
bunburia_ftl_mbist,bench_lanes,2
bunburia_ftl_mbist,bench_loop_latency_cycles,40
bunburia_ftl_mbist,bench_mbist_window_end_ns,13726
bunburia_ftl_mbist,bench_mbist_window_start_ns,10726
bunburia_ftl_mbist,bench_symbol_cycles,1637
bunburia_ftl_mbist,bench_symbol_lane_cycles,3274
bunburia_ftl_mbist,cell_area_um2,13476.2
bunburia_ftl_mbist,core_area_um2,28893.5
bunburia_ftl_mbist,die_area_um2,29647.8
bunburia_ftl_mbist,excepted_endpoints,40742
bunburia_ftl_mbist,exceptions,14
bunburia_ftl_mbist,hold_slack_ns,0.007736
bunburia_ftl_mbist,max_delays_ns,10.6782
bunburia_ftl_mbist,period_ns,0.678168
bunburia_ftl_mbist,power_mw,88.1004
bunburia_ftl_mbist,setup_slack_ns,0.015372
bunburia_ftl_mbist,synth_cells,80246
bunburia_ftl_mbist,timed_endpoints,76227
bunburia_ftl_mbist,wire_length_um,491992
bunburia_ftl_metal,bench_lanes,2
bunburia_ftl_metal,bench_loop_latency_cycles,40
bunburia_ftl_metal,bench_mbist_window_end_ns,13721
bunburia_ftl_metal,bench_mbist_window_start_ns,10721
bunburia_ftl_metal,bench_symbol_cycles,1637
bunburia_ftl_metal,bench_symbol_lane_cycles,3274
bunburia_ftl_metal,cell_area_um2,13476.2
bunburia_ftl_metal,core_area_um2,28893.5
bunburia_ftl_metal,die_area_um2,29647.8
bunburia_ftl_metal,excepted_endpoints,40742
bunburia_ftl_metal,exceptions,14
bunburia_ftl_metal,hold_slack_ns,0.007736
bunburia_ftl_metal,max_delays_ns,10.6782
bunburia_ftl_metal,period_ns,0.678168
bunburia_ftl_metal,power_mw,51.5846
bunburia_ftl_metal,setup_slack_ns,0.015372
bunburia_ftl_metal,synth_cells,80480
bunburia_ftl_metal,timed_endpoints,76227
bunburia_ftl_metal,wire_length_um,491992
