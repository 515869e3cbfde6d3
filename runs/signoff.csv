name,figure,value
pmon,bench_latency_cycles,5249
pmon,bench_pair_cycles,10
pmon,cell_area_um2,10450.4
pmon,core_area_um2,42515.3
pmon,die_area_um2,43784.3
pmon,excepted_endpoints,1064
pmon,exceptions,9
pmon,hold_slack_ns,0.011068
pmon,latency_over_sweep_cycles,129
pmon,max_delays_ns,31.818
pmon,period_ns,0.909
pmon,power_mw,38.0088
pmon,setup_slack_ns,0.024823
pmon,synth_cells,66413
pmon,timed_endpoints,44574
pmon,wire_length_um,507369
pmon_eco1,bench_latency_cycles,5249
pmon_eco1,bench_pair_cycles,10
pmon_eco1,cell_area_um2,10452.3
pmon_eco1,core_area_um2,42515.3
pmon_eco1,die_area_um2,43784.3
pmon_eco1,eco_changed_cells,105
pmon_eco1,excepted_endpoints,1064
pmon_eco1,exceptions,9
pmon_eco1,hold_slack_ns,0.011068
pmon_eco1,latency_over_sweep_cycles,129
pmon_eco1,max_delays_ns,31.818
pmon_eco1,period_ns,0.909
pmon_eco1,power_mw,38.0092
pmon_eco1,setup_slack_ns,0.024822
pmon_eco1,synth_cells,66519
pmon_eco1,timed_endpoints,44574
pmon_eco1,wire_length_um,507769
pmon_eco2,bench_latency_cycles,5249
pmon_eco2,bench_pair_cycles,10
pmon_eco2,cell_area_um2,10453.6
pmon_eco2,core_area_um2,42515.3
pmon_eco2,die_area_um2,43784.3
pmon_eco2,eco_changed_cells,122
pmon_eco2,excepted_endpoints,1068
pmon_eco2,exceptions,9
pmon_eco2,hold_slack_ns,0.011069
pmon_eco2,latency_over_sweep_cycles,129
pmon_eco2,max_delays_ns,31.818
pmon_eco2,period_ns,0.909
pmon_eco2,power_mw,38.0163
pmon_eco2,setup_slack_ns,0.024775
pmon_eco2,synth_cells,66563
pmon_eco2,timed_endpoints,44582
pmon_eco2,wire_length_um,508387
pmon_eco3,bench_latency_cycles,5249
pmon_eco3,bench_pair_cycles,10
pmon_eco3,cell_area_um2,10453.6
pmon_eco3,core_area_um2,42515.3
pmon_eco3,die_area_um2,43784.3
pmon_eco3,eco_changed_cells,0
pmon_eco3,excepted_endpoints,1070
pmon_eco3,exceptions,9
pmon_eco3,hold_slack_ns,0.011069
pmon_eco3,latency_over_sweep_cycles,129
pmon_eco3,max_delays_ns,31.818
pmon_eco3,period_ns,0.909
pmon_eco3,power_mw,38.0163
pmon_eco3,setup_slack_ns,0.024775
pmon_eco3,synth_cells,66625
pmon_eco3,timed_endpoints,44584
pmon_eco3,wire_length_um,508630
pmon_fast,bench_latency_cycles,5249
pmon_fast,bench_pair_cycles,10
pmon_fast,cell_area_um2,10315.8
pmon_fast,core_area_um2,42515.3
pmon_fast,die_area_um2,43784.3
pmon_fast,excepted_endpoints,1072
pmon_fast,exceptions,9
pmon_fast,hold_slack_ns,0.010011
pmon_fast,latency_over_sweep_cycles,129
pmon_fast,max_delays_ns,31.666
pmon_fast,period_ns,0.833
pmon_fast,power_mw,39.5268
pmon_fast,setup_slack_ns,0.027442
pmon_fast,synth_cells,65328
pmon_fast,timed_endpoints,44586
pmon_fast,wire_length_um,509668
