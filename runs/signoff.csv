name,figure,value
iguana_acf,bench_candidate_latency,18
iguana_acf,bench_crossing_cycles,3
iguana_acf,cell_area_um2,775950
iguana_acf,core_area_um2,2.84071e+06
iguana_acf,die_area_um2,2.98925e+06
iguana_acf,excepted_endpoints,7312
iguana_acf,exceptions,13
iguana_acf,hold_slack_ns,0.077791
iguana_acf,max_delays_ns,8
iguana_acf,period_ns,8.3166
iguana_acf,power_mw,41.7646
iguana_acf,setup_slack_ns,1.04935
iguana_acf,synth_cells,39848
iguana_acf,timed_endpoints,34338
iguana_acf,wire_length_um,3.16374e+06
iguana_acf_eco,bench_candidate_latency,18
iguana_acf_eco,bench_crossing_cycles,3
iguana_acf_eco,cell_area_um2,820940
iguana_acf_eco,core_area_um2,2.84071e+06
iguana_acf_eco,die_area_um2,2.98925e+06
iguana_acf_eco,excepted_endpoints,7312
iguana_acf_eco,exceptions,13
iguana_acf_eco,hold_slack_ns,0.111329
iguana_acf_eco,max_delays_ns,8
iguana_acf_eco,period_ns,8.3166
iguana_acf_eco,power_mw,42.9005
iguana_acf_eco,setup_slack_ns,1.031
iguana_acf_eco,synth_cells,39848
iguana_acf_eco,timed_endpoints,34338
iguana_acf_eco,wire_length_um,3.23355e+06
