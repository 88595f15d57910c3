name,figure,value
chukar,bench_detect_latency_cycles,24
chukar,bench_subcarrier_interval_cycles,8
chukar,bench_update_latency_cycles,318
chukar,cell_area_um2,26603
chukar,core_area_um2,56178
chukar,detect_latency_spread_cycles,0
chukar,die_area_um2,57480.7
chukar,excepted_endpoints,212
chukar,exceptions,14
chukar,hold_slack_ns,0.00571
chukar,max_delays_ns,1.25
chukar,period_ns,1.25
chukar,power_mw,80.262
chukar,setup_slack_ns,0.000387
chukar,synth_cells,158926
chukar,timed_endpoints,87432
chukar,wire_length_um,1.04514e+06
