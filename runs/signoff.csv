name,figure,value
fassaite_armc,bench_bi16_interval,104
fassaite_armc,bench_bi16_latency_max,125
fassaite_armc,bench_bi16_latency_min,125
fassaite_armc,bench_lanes,5
fassaite_armc,bench_uni16_interval,52
fassaite_armc,bench_uni16_latency_max,69
fassaite_armc,bench_uni16_latency_min,69
fassaite_armc,cell_area_um2,20536.1
fassaite_armc,core_area_um2,58051.3
fassaite_armc,die_area_um2,59161.1
fassaite_armc,excepted_endpoints,80
fassaite_armc,exceptions,9
fassaite_armc,hold_slack_ns,0.008085
fassaite_armc,max_delays_ns,10.709
fassaite_armc,period_ns,0.709
fassaite_armc,power_mw,148.296
fassaite_armc,setup_slack_ns,0.012433
fassaite_armc,synth_cells,102669
fassaite_armc,timed_endpoints,126434
fassaite_armc,uni16_latency_excess,17.8
fassaite_armc,uni16_latency_spread,0
fassaite_armc,uni16_rate_excess,0.8
fassaite_armc,wire_length_um,967785
