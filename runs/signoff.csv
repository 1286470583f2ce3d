name,figure,value
iguana_acf,bench_candidate_latency,18
iguana_acf,bench_crossing_cycles,3
iguana_acf,cell_area_um2,759247
iguana_acf,core_area_um2,2.84071e+06
iguana_acf,die_area_um2,2.98925e+06
iguana_acf,excepted_endpoints,7220
iguana_acf,exceptions,13
iguana_acf,hold_slack_ns,0.0998
iguana_acf,max_delays_ns,8
iguana_acf,period_ns,8.3166
iguana_acf,power_mw,41.1937
iguana_acf,setup_slack_ns,0.57499
iguana_acf,synth_cells,39425
iguana_acf,timed_endpoints,33883
iguana_acf,wire_length_um,3.18843e+06
iguana_acf_eco,bench_candidate_latency,18
iguana_acf_eco,bench_crossing_cycles,3
iguana_acf_eco,cell_area_um2,794747
iguana_acf_eco,core_area_um2,2.84071e+06
iguana_acf_eco,die_area_um2,2.98925e+06
iguana_acf_eco,excepted_endpoints,7220
iguana_acf_eco,exceptions,13
iguana_acf_eco,hold_slack_ns,0.02439
iguana_acf_eco,max_delays_ns,8
iguana_acf_eco,period_ns,8.3166
iguana_acf_eco,power_mw,42.0606
iguana_acf_eco,setup_slack_ns,0.923386
iguana_acf_eco,synth_cells,39425
iguana_acf_eco,timed_endpoints,33883
iguana_acf_eco,wire_length_um,3.27769e+06
