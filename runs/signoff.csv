name,figure,value
tpe,bench_beats_per_kcycle,997
tpe,bench_latency_cycles,9
tpe,bench_table_ops_per_kcycle,466
tpe,cell_area_um2,10233.3
tpe,core_area_um2,32857
tpe,die_area_um2,34485
tpe,excepted_endpoints,561
tpe,exceptions,6
tpe,hold_slack_ns,0.005058
tpe,max_delays_ns,7.783
tpe,period_ns,1.111
tpe,power_mw,77.3777
tpe,setup_slack_ns,0.000304
tpe,synth_cells,60811
tpe,timed_endpoints,53449
tpe,wire_length_um,567963
