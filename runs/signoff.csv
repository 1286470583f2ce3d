name,figure,value
iguana_acf,bench_candidate_latency,18
iguana_acf,bench_crossing_cycles,3
iguana_acf,cell_area_um2,761912
iguana_acf,core_area_um2,2.84071e+06
iguana_acf,die_area_um2,2.98925e+06
iguana_acf,excepted_endpoints,7295
iguana_acf,exceptions,13
iguana_acf,hold_slack_ns,0.10934
iguana_acf,max_delays_ns,8
iguana_acf,period_ns,8.3166
iguana_acf,power_mw,41.7388
iguana_acf,setup_slack_ns,1.31696
iguana_acf,synth_cells,39280
iguana_acf,timed_endpoints,34033
iguana_acf,wire_length_um,2.98445e+06
iguana_acf_eco,bench_candidate_latency,18
iguana_acf_eco,bench_crossing_cycles,3
iguana_acf_eco,cell_area_um2,805702
iguana_acf_eco,core_area_um2,2.84071e+06
iguana_acf_eco,die_area_um2,2.98925e+06
iguana_acf_eco,excepted_endpoints,7295
iguana_acf_eco,exceptions,13
iguana_acf_eco,hold_slack_ns,0.09799
iguana_acf_eco,max_delays_ns,8
iguana_acf_eco,period_ns,8.3166
iguana_acf_eco,power_mw,42.7091
iguana_acf_eco,setup_slack_ns,1.09847
iguana_acf_eco,synth_cells,39280
iguana_acf_eco,timed_endpoints,34033
iguana_acf_eco,wire_length_um,3.06728e+06
