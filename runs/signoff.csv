name,figure,value
tdec,bench_block_interval_cycles,8192
tdec,bench_latency_cycles,15193
tdec,bench_latency_spread_cycles,0
tdec,cell_area_um2,846811
tdec,core_area_um2,3.29296e+06
tdec,die_area_um2,3.33257e+06
tdec,excepted_endpoints,6
tdec,exceptions,7
tdec,hold_slack_ns,0.104447
tdec,max_delays_ns,5
tdec,period_ns,11.61
tdec,power_mw,151.144
tdec,setup_slack_ns,0.169819
tdec,synth_cells,67870
tdec,timed_endpoints,66949
tdec,wire_length_um,3.36124e+06
