name,figure,value
itp,bench_lookup_latency_cycles,6
itp,bench_lookup_rate_pct,100
itp,cell_area_um2,14062.3
itp,core_area_um2,48825.5
itp,die_area_um2,50808.4
itp,excepted_endpoints,278
itp,exceptions,8
itp,hold_slack_ns,0.000898
itp,max_delays_ns,1.176
itp,period_ns,1.176
itp,power_mw,140.194
itp,setup_slack_ns,0.008543
itp,synth_cells,78571
itp,timed_endpoints,63510
itp,wire_length_um,1.1046e+06
