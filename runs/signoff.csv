name,figure,value
itp,bench_lookup_latency_cycles,6
itp,bench_lookup_rate_pct,100
itp,cell_area_um2,14132
itp,core_area_um2,48825.5
itp,die_area_um2,50808.4
itp,excepted_endpoints,276
itp,exceptions,8
itp,hold_slack_ns,0.00109
itp,max_delays_ns,1.176
itp,period_ns,1.176
itp,power_mw,140.891
itp,setup_slack_ns,0.007463
itp,synth_cells,78477
itp,timed_endpoints,63510
itp,wire_length_um,1.12436e+06
itp_eco_a,bench_lookup_latency_cycles,6
itp_eco_a,bench_lookup_rate_pct,100
itp_eco_a,cell_area_um2,14178.3
itp_eco_a,core_area_um2,48825.5
itp_eco_a,die_area_um2,50808.4
itp_eco_a,eco_cells_changed,378
itp_eco_a,excepted_endpoints,276
itp_eco_a,exceptions,8
itp_eco_a,hold_slack_ns,0.001806
itp_eco_a,max_delays_ns,1.176
itp_eco_a,period_ns,1.176
itp_eco_a,power_mw,140.965
itp_eco_a,setup_slack_ns,0.005987
itp_eco_a,synth_cells,77993
itp_eco_a,timed_endpoints,63610
itp_eco_a,wire_length_um,1.13283e+06
itp_eco_b,bench_lookup_latency_cycles,6
itp_eco_b,bench_lookup_rate_pct,100
itp_eco_b,cell_area_um2,14218.8
itp_eco_b,core_area_um2,48825.5
itp_eco_b,die_area_um2,50808.4
itp_eco_b,eco_cells_changed,383
itp_eco_b,excepted_endpoints,276
itp_eco_b,exceptions,8
itp_eco_b,hold_slack_ns,0.001874
itp_eco_b,max_delays_ns,1.176
itp_eco_b,period_ns,1.176
itp_eco_b,power_mw,140.885
itp_eco_b,setup_slack_ns,0.006434
itp_eco_b,synth_cells,78608
itp_eco_b,timed_endpoints,63610
itp_eco_b,wire_length_um,1.14026e+06
