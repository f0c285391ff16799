name,figure,value
tdec,bench_block_interval_cycles,8192
tdec,bench_latency_cycles,15129
tdec,bench_latency_spread_cycles,0
tdec,cell_area_um2,857831
tdec,core_area_um2,3.28342e+06
tdec,die_area_um2,3.32297e+06
tdec,excepted_endpoints,6
tdec,exceptions,7
tdec,hold_slack_ns,0.087874
tdec,max_delays_ns,5
tdec,period_ns,11.61
tdec,power_mw,151.775
tdec,setup_slack_ns,0.276501
tdec,synth_cells,67412
tdec,timed_endpoints,66899
tdec,wire_length_um,3.38419e+06
