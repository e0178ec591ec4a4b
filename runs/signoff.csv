name,figure,value
lsp_slice,bench_cycles,24866
lsp_slice,bench_first_copy_latency_cycles,8
lsp_slice,bench_slice_lookups_per_cycle,1
lsp_slice,bench_walk_reads_per_cycle,1
lsp_slice,cell_area_um2,1383.18
lsp_slice,core_area_um2,12643.5
lsp_slice,die_area_um2,12643.5
lsp_slice,excepted_endpoints,0
lsp_slice,exceptions,4
lsp_slice,hold_slack_ns,0.00764
lsp_slice,period_ns,1.176
lsp_slice,power_mw,22.1878
lsp_slice,setup_slack_ns,0.212118
lsp_slice,synth_cells,4881
lsp_slice,timed_endpoints,9640
lsp_slice,wire_length_um,103415
p2mp_top,bench_cycles,24866
p2mp_top,bench_first_copy_latency_cycles,8
p2mp_top,bench_slice_lookups_per_cycle,1
p2mp_top,bench_walk_reads_per_cycle,1
p2mp_top,cell_area_um2,2029.24
p2mp_top,core_area_um2,80728.9
p2mp_top,die_area_um2,80728.9
p2mp_top,excepted_endpoints,1160
p2mp_top,exceptions,24
p2mp_top,hold_slack_ns,0.009335
p2mp_top,max_delays_ns,11.176
p2mp_top,period_ns,1.176
p2mp_top,power_mw,126.688
p2mp_top,setup_slack_ns,0.153279
p2mp_top,synth_cells,5867
p2mp_top,timed_endpoints,13012
p2mp_top,wire_length_um,158386
p2mp_top_eco,bench_cycles,24865
p2mp_top_eco,bench_first_copy_latency_cycles,8
p2mp_top_eco,bench_slice_lookups_per_cycle,1
p2mp_top_eco,bench_walk_reads_per_cycle,1
p2mp_top_eco,cell_area_um2,2029.24
p2mp_top_eco,core_area_um2,80728.9
p2mp_top_eco,die_area_um2,80728.9
p2mp_top_eco,excepted_endpoints,1160
p2mp_top_eco,exceptions,24
p2mp_top_eco,hold_slack_ns,0.009335
p2mp_top_eco,max_delays_ns,11.176
p2mp_top_eco,period_ns,1.176
p2mp_top_eco,power_mw,126.712
p2mp_top_eco,setup_slack_ns,0.153279
p2mp_top_eco,synth_cells,5867
p2mp_top_eco,timed_endpoints,13012
p2mp_top_eco,wire_length_um,158386
repl_walker,bench_cycles,24866
repl_walker,bench_first_copy_latency_cycles,8
repl_walker,bench_slice_lookups_per_cycle,1
repl_walker,bench_walk_reads_per_cycle,1
repl_walker,cell_area_um2,903.027
repl_walker,core_area_um2,11803.5
repl_walker,die_area_um2,11803.5
repl_walker,excepted_endpoints,0
repl_walker,exceptions,4
repl_walker,hold_slack_ns,0.000569
repl_walker,period_ns,1.176
repl_walker,power_mw,36.6602
repl_walker,setup_slack_ns,0.166956
repl_walker,synth_cells,4184
repl_walker,timed_endpoints,5917
repl_walker,wire_length_um,93551.9
repl_walker_eco,bench_cycles,24865
repl_walker_eco,bench_first_copy_latency_cycles,8
repl_walker_eco,bench_slice_lookups_per_cycle,1
repl_walker_eco,bench_walk_reads_per_cycle,1
repl_walker_eco,cell_area_um2,908.538
repl_walker_eco,core_area_um2,11803.5
repl_walker_eco,die_area_um2,11803.5
repl_walker_eco,eco_instances,124
repl_walker_eco,excepted_endpoints,0
repl_walker_eco,exceptions,4
repl_walker_eco,hold_slack_ns,0.001028
repl_walker_eco,period_ns,1.176
repl_walker_eco,power_mw,36.6892
repl_walker_eco,setup_slack_ns,0.086858
repl_walker_eco,synth_cells,4200
repl_walker_eco,timed_endpoints,5921
repl_walker_eco,wire_length_um,96372.6
