name,figure,value
tdec,bench_block_interval_cycles,8192
tdec,bench_latency_cycles,15193
tdec,bench_latency_spread_cycles,0
tdec,cell_area_um2,881862
tdec,core_area_um2,3.29296e+06
tdec,die_area_um2,3.33257e+06
tdec,excepted_endpoints,6
tdec,exceptions,7
tdec,hold_slack_ns,0.039174
tdec,max_delays_ns,5
tdec,period_ns,11.61
tdec,power_mw,122.706
tdec,setup_slack_ns,0.312385
tdec,synth_cells,63456
tdec,timed_endpoints,68768
tdec,wire_length_um,3.57575e+06
tdec_eco,bench_block_interval_cycles,8192
tdec_eco,bench_latency_cycles,15193
tdec_eco,bench_latency_spread_cycles,0
tdec_eco,cell_area_um2,881862
tdec_eco,core_area_um2,3.29296e+06
tdec_eco,die_area_um2,3.33257e+06
tdec_eco,excepted_endpoints,6
tdec_eco,exceptions,7
tdec_eco,hold_slack_ns,0.039174
tdec_eco,max_delays_ns,5
tdec_eco,period_ns,11.61
tdec_eco,power_mw,122.587
tdec_eco,setup_slack_ns,0.312385
tdec_eco,synth_cells,63940
tdec_eco,timed_endpoints,68768
tdec_eco,wire_length_um,3.57782e+06
