name,figure,value
repl_walker,bench_cycles,20956
repl_walker,bench_first_copy_latency_cycles,8
repl_walker,bench_slice_lookups_per_cycle,1
repl_walker,bench_walk_reads_per_cycle,1
repl_walker,cell_area_um2,915.07
repl_walker,core_area_um2,11566.5
repl_walker,die_area_um2,11566.5
repl_walker,excepted_endpoints,0
repl_walker,exceptions,4
repl_walker,hold_slack_ns,0.007645
repl_walker,period_ns,1.176
repl_walker,power_mw,36.7603
repl_walker,setup_slack_ns,0.145744
repl_walker,synth_cells,4179
repl_walker,timed_endpoints,5917
repl_walker,wire_length_um,96277.4
