name,figure,value
lsp_slice,bench_cycles,24866
lsp_slice,bench_first_copy_latency_cycles,8
lsp_slice,bench_slice_lookups_per_cycle,1
lsp_slice,bench_walk_reads_per_cycle,1
lsp_slice,cell_area_um2,1413.56
lsp_slice,core_area_um2,12324.1
lsp_slice,die_area_um2,12324.1
lsp_slice,excepted_endpoints,0
lsp_slice,exceptions,4
lsp_slice,hold_slack_ns,0.006482
lsp_slice,period_ns,1.176
lsp_slice,power_mw,22.247
lsp_slice,setup_slack_ns,0.213392
lsp_slice,synth_cells,4861
lsp_slice,timed_endpoints,9640
lsp_slice,wire_length_um,108987
repl_walker,bench_cycles,20956
repl_walker,bench_first_copy_latency_cycles,8
repl_walker,bench_slice_lookups_per_cycle,1
repl_walker,bench_walk_reads_per_cycle,1
repl_walker,cell_area_um2,926.472
repl_walker,core_area_um2,11566.5
repl_walker,die_area_um2,11566.5
repl_walker,excepted_endpoints,0
repl_walker,exceptions,4
repl_walker,hold_slack_ns,0.002956
repl_walker,period_ns,1.176
repl_walker,power_mw,36.7196
repl_walker,setup_slack_ns,0.170197
repl_walker,synth_cells,4179
repl_walker,timed_endpoints,5917
repl_walker,wire_length_um,96325.1
