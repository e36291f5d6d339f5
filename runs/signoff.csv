name,figure,value
tpe,bench_beats_per_kcycle,997
tpe,bench_latency_cycles,9
tpe,bench_table_ops_per_kcycle,468
tpe,cell_area_um2,10281.8
tpe,core_area_um2,32880.2
tpe,die_area_um2,34509
tpe,excepted_endpoints,561
tpe,exceptions,6
tpe,hold_slack_ns,0.00217
tpe,max_delays_ns,7.783
tpe,period_ns,1.111
tpe,power_mw,80.002
tpe,setup_slack_ns,-0.032346
tpe,synth_cells,60342
tpe,timed_endpoints,53651
tpe,wire_length_um,564025
