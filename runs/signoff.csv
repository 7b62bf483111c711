name,figure,value
rondavel_mrg,bench_cycles,2763
rondavel_mrg,bench_records_per_kcycle,868
rondavel_mrg,bench_records_per_kcycle_slow_credits,865
rondavel_mrg,bench_records_per_kcycle_ties,33
rondavel_mrg,cell_area_um2,14766.2
rondavel_mrg,core_area_um2,43144.2
rondavel_mrg,die_area_um2,46882.3
rondavel_mrg,excepted_endpoints,994
rondavel_mrg,exceptions,20
rondavel_mrg,hold_slack_ns,0.002993
rondavel_mrg,max_delays_ns,1.176
rondavel_mrg,period_ns,1.176
rondavel_mrg,power_mw,34.7333
rondavel_mrg,setup_slack_ns,0.010961
rondavel_mrg,synth_cells,73615
rondavel_mrg,timed_endpoints,90820
rondavel_mrg,wire_length_um,1.02248e+06
