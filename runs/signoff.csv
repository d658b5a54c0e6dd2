name,figure,value
fassaite_armc,bench_bi16_interval,104
fassaite_armc,bench_bi16_latency_max,125
fassaite_armc,bench_bi16_latency_min,125
fassaite_armc,bench_lanes,5
fassaite_armc,bench_uni16_interval,52
fassaite_armc,bench_uni16_latency_max,69
fassaite_armc,bench_uni16_latency_min,69
fassaite_armc,cell_area_um2,20466.4
fassaite_armc,core_area_um2,58051.3
fassaite_armc,die_area_um2,59161.1
fassaite_armc,excepted_endpoints,96
fassaite_armc,exceptions,9
fassaite_armc,hold_slack_ns,0.007362
fassaite_armc,max_delays_ns,10.709
fassaite_armc,period_ns,0.709
fassaite_armc,power_mw,147.157
fassaite_armc,setup_slack_ns,0.008124
fassaite_armc,synth_cells,102551
fassaite_armc,timed_endpoints,126480
fassaite_armc,uni16_latency_excess,17.8
fassaite_armc,uni16_latency_spread,0
fassaite_armc,uni16_rate_excess,0.8
fassaite_armc,wire_length_um,973658
fassaite_armc_eco1,bench_bi16_interval,104
fassaite_armc_eco1,bench_bi16_latency_max,125
fassaite_armc_eco1,bench_bi16_latency_min,125
fassaite_armc_eco1,bench_lanes,5
fassaite_armc_eco1,bench_uni16_interval,52
fassaite_armc_eco1,bench_uni16_latency_max,69
fassaite_armc_eco1,bench_uni16_latency_min,69
fassaite_armc_eco1,cell_area_um2,20541.1
fassaite_armc_eco1,core_area_um2,58051.3
fassaite_armc_eco1,die_area_um2,59161.1
fassaite_armc_eco1,excepted_endpoints,88
fassaite_armc_eco1,exceptions,9
fassaite_armc_eco1,hold_slack_ns,0.008085
fassaite_armc_eco1,max_delays_ns,10.709
fassaite_armc_eco1,period_ns,0.709
fassaite_armc_eco1,power_mw,148.304
fassaite_armc_eco1,setup_slack_ns,0.010771
fassaite_armc_eco1,synth_cells,102448
fassaite_armc_eco1,timed_endpoints,126452
fassaite_armc_eco1,uni16_latency_excess,17.8
fassaite_armc_eco1,uni16_latency_spread,0
fassaite_armc_eco1,uni16_rate_excess,0.8
fassaite_armc_eco1,wire_length_um,968837
fassaite_armc_eco2,bench_bi16_interval,104
fassaite_armc_eco2,bench_bi16_latency_max,125
fassaite_armc_eco2,bench_bi16_latency_min,125
fassaite_armc_eco2,bench_lanes,5
fassaite_armc_eco2,bench_uni16_interval,52
fassaite_armc_eco2,bench_uni16_latency_max,69
fassaite_armc_eco2,bench_uni16_latency_min,69
fassaite_armc_eco2,cell_area_um2,20544.8
fassaite_armc_eco2,core_area_um2,58051.3
fassaite_armc_eco2,die_area_um2,59161.1
fassaite_armc_eco2,excepted_endpoints,88
fassaite_armc_eco2,exceptions,9
fassaite_armc_eco2,hold_slack_ns,0.000618
fassaite_armc_eco2,max_delays_ns,10.709
fassaite_armc_eco2,period_ns,0.709
fassaite_armc_eco2,power_mw,148.408
fassaite_armc_eco2,setup_slack_ns,0.005835
fassaite_armc_eco2,synth_cells,102448
fassaite_armc_eco2,timed_endpoints,126452
fassaite_armc_eco2,uni16_latency_excess,17.8
fassaite_armc_eco2,uni16_latency_spread,0
fassaite_armc_eco2,uni16_rate_excess,0.8
fassaite_armc_eco2,wire_length_um,969072
fassaite_armc_eco3,bench_bi16_interval,104
fassaite_armc_eco3,bench_bi16_latency_max,125
fassaite_armc_eco3,bench_bi16_latency_min,125
fassaite_armc_eco3,bench_lanes,5
fassaite_armc_eco3,bench_uni16_interval,52
fassaite_armc_eco3,bench_uni16_latency_max,69
fassaite_armc_eco3,bench_uni16_latency_min,69
fassaite_armc_eco3,cell_area_um2,20851.3
fassaite_armc_eco3,core_area_um2,58051.3
fassaite_armc_eco3,die_area_um2,59161.1
fassaite_armc_eco3,excepted_endpoints,88
fassaite_armc_eco3,exceptions,9
fassaite_armc_eco3,hold_slack_ns,0.000557
fassaite_armc_eco3,max_delays_ns,10.709
fassaite_armc_eco3,period_ns,0.709
fassaite_armc_eco3,power_mw,149.121
fassaite_armc_eco3,setup_slack_ns,0.004908
fassaite_armc_eco3,synth_cells,102448
fassaite_armc_eco3,timed_endpoints,126452
fassaite_armc_eco3,uni16_latency_excess,17.8
fassaite_armc_eco3,uni16_latency_spread,0
fassaite_armc_eco3,uni16_rate_excess,0.8
fassaite_armc_eco3,wire_length_um,972795
fassaite_armc_eco4,bench_bi16_interval,104
fassaite_armc_eco4,bench_bi16_latency_max,125
fassaite_armc_eco4,bench_bi16_latency_min,125
fassaite_armc_eco4,bench_lanes,5
fassaite_armc_eco4,bench_uni16_interval,52
fassaite_armc_eco4,bench_uni16_latency_max,69
fassaite_armc_eco4,bench_uni16_latency_min,69
fassaite_armc_eco4,cell_area_um2,20851.3
fassaite_armc_eco4,core_area_um2,58051.3
fassaite_armc_eco4,die_area_um2,59161.1
fassaite_armc_eco4,excepted_endpoints,96
fassaite_armc_eco4,exceptions,9
fassaite_armc_eco4,hold_slack_ns,0.000557
fassaite_armc_eco4,max_delays_ns,10.709
fassaite_armc_eco4,period_ns,0.709
fassaite_armc_eco4,power_mw,149.125
fassaite_armc_eco4,setup_slack_ns,0.006737
fassaite_armc_eco4,synth_cells,102491
fassaite_armc_eco4,timed_endpoints,126476
fassaite_armc_eco4,uni16_latency_excess,17.8
fassaite_armc_eco4,uni16_latency_spread,0
fassaite_armc_eco4,uni16_rate_excess,0.8
fassaite_armc_eco4,wire_length_um,974586
