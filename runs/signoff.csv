name,figure,value
rondavel_mrg,bench_cycles,2715
rondavel_mrg,bench_records_per_kcycle,883
rondavel_mrg,bench_records_per_kcycle_slow_credits,870
rondavel_mrg,bench_records_per_kcycle_ties,39
rondavel_mrg,cell_area_um2,15100.8
rondavel_mrg,core_area_um2,43144.2
rondavel_mrg,die_area_um2,46882.3
rondavel_mrg,excepted_endpoints,998
rondavel_mrg,exceptions,20
rondavel_mrg,hold_slack_ns,0.002669
rondavel_mrg,max_delays_ns,1.176
rondavel_mrg,period_ns,1.176
rondavel_mrg,power_mw,38.6148
rondavel_mrg,setup_slack_ns,0.009875
rondavel_mrg,synth_cells,74231
rondavel_mrg,timed_endpoints,90981
rondavel_mrg,wire_length_um,1.01233e+06
