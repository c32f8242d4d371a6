name,figure,value
bunburia_ftl,bench_loop_latency_cycles,38
bunburia_ftl,bench_symbol_cycles,410
bunburia_ftl,cell_area_um2,15169.9
bunburia_ftl,core_area_um2,32579
bunburia_ftl,die_area_um2,33379.7
bunburia_ftl,excepted_endpoints,8984
bunburia_ftl,exceptions,14
bunburia_ftl,hold_slack_ns,0.006835
bunburia_ftl,max_delays_ns,10.6782
bunburia_ftl,period_ns,0.678168
bunburia_ftl,power_mw,109.515
bunburia_ftl,setup_slack_ns,0.018228
bunburia_ftl,synth_cells,95028
bunburia_ftl,timed_endpoints,62614
bunburia_ftl,wire_length_um,482589
