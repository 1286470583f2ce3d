name,figure,value
iguana_acf,bench_candidate_latency,13
iguana_acf,bench_crossing_cycles,3
iguana_acf,cell_area_um2,657139
iguana_acf,core_area_um2,2.84071e+06
iguana_acf,die_area_um2,2.98925e+06
iguana_acf,excepted_endpoints,6907
iguana_acf,exceptions,13
iguana_acf,hold_slack_ns,0.039781
iguana_acf,max_delays_ns,8
iguana_acf,period_ns,8.3166
iguana_acf,power_mw,47.8557
iguana_acf,setup_slack_ns,0.571093
iguana_acf,synth_cells,32565
iguana_acf,timed_endpoints,31853
iguana_acf,wire_length_um,2.74128e+06
