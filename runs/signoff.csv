name,figure,value
tpe,bench_beats_per_kcycle,997
tpe,bench_latency_cycles,9
tpe,bench_table_ops_per_kcycle,467
tpe,cell_area_um2,10208.9
tpe,core_area_um2,32857
tpe,die_area_um2,34485
tpe,excepted_endpoints,561
tpe,exceptions,6
tpe,hold_slack_ns,0.004581
tpe,max_delays_ns,7.783
tpe,period_ns,1.111
tpe,power_mw,78.6435
tpe,setup_slack_ns,8.7e-05
tpe,synth_cells,60303
tpe,timed_endpoints,53457
tpe,wire_length_um,561864
