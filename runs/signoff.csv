name,figure,value
iguana_acf,bench_candidate_latency,18
iguana_acf,bench_crossing_cycles,3
iguana_acf,cell_area_um2,745209
iguana_acf,core_area_um2,2.84071e+06
iguana_acf,die_area_um2,2.98925e+06
iguana_acf,excepted_endpoints,7220
iguana_acf,exceptions,13
iguana_acf,hold_slack_ns,0.105273
iguana_acf,max_delays_ns,8
iguana_acf,period_ns,8.3166
iguana_acf,power_mw,40.7995
iguana_acf,setup_slack_ns,1.36244
iguana_acf,synth_cells,39367
iguana_acf,timed_endpoints,33883
iguana_acf,wire_length_um,3.12227e+06
iguana_acf_eco,bench_candidate_latency,18
iguana_acf_eco,bench_crossing_cycles,3
iguana_acf_eco,cell_area_um2,794760
iguana_acf_eco,core_area_um2,2.84071e+06
iguana_acf_eco,die_area_um2,2.98925e+06
iguana_acf_eco,excepted_endpoints,7220
iguana_acf_eco,exceptions,13
iguana_acf_eco,hold_slack_ns,0.119653
iguana_acf_eco,max_delays_ns,8
iguana_acf_eco,period_ns,8.3166
iguana_acf_eco,power_mw,41.9858
iguana_acf_eco,setup_slack_ns,1.07293
iguana_acf_eco,synth_cells,39367
iguana_acf_eco,timed_endpoints,33883
iguana_acf_eco,wire_length_um,3.21357e+06
