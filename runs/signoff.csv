name,figure,value
acl_bank,bench_cycles,26644
acl_bank,bench_latency_cycles,14
acl_bank,bench_results_per_cycle,1
acl_bank,bench_window_end_ns,23451.2
acl_bank,bench_window_start_ns,19899.2
acl_bank,cell_area_um2,3623.63
acl_bank,core_area_um2,33533.2
acl_bank,die_area_um2,35220.5
acl_bank,excepted_endpoints,0
acl_bank,exceptions,4
acl_bank,hold_slack_ns,0.010291
acl_bank,period_ns,0.8888
acl_bank,power_mw,46.6097
acl_bank,setup_slack_ns,0.005922
acl_bank,synth_cells,13832
acl_bank,timed_endpoints,20408
acl_bank,wire_length_um,244278
