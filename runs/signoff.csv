name,figure,value
acl_bank,bench_cycles,33002
acl_bank,bench_latency_cycles,14
acl_bank,bench_results_per_cycle,1
acl_bank,bench_window_end_ns,29042.9
acl_bank,bench_window_start_ns,25490.9
acl_bank,cell_area_um2,3623.63
acl_bank,core_area_um2,33533.2
acl_bank,die_area_um2,35220.5
acl_bank,excepted_endpoints,0
acl_bank,exceptions,4
acl_bank,hold_slack_ns,0.010291
acl_bank,period_ns,0.8888
acl_bank,power_mw,47.8465
acl_bank,setup_slack_ns,0.005922
acl_bank,synth_cells,13832
acl_bank,timed_endpoints,20408
acl_bank,wire_length_um,244278
acl_engine,bench_cycles,33002
acl_engine,bench_latency_cycles,14
acl_engine,bench_results_per_cycle,1
acl_engine,bench_window_end_ns,29042.9
acl_engine,bench_window_start_ns,25490.9
acl_engine,cell_area_um2,4061.83
acl_engine,core_area_um2,238342
acl_engine,die_area_um2,244354
acl_engine,excepted_endpoints,2374
acl_engine,exceptions,12
acl_engine,hold_slack_ns,0.001462
acl_engine,max_delays_ns,10.8888
acl_engine,period_ns,0.8888
acl_engine,power_mw,222.958
acl_engine,setup_slack_ns,0.005693
acl_engine,synth_cells,17014
acl_engine,timed_endpoints,17119
acl_engine,wire_length_um,773521
