name,figure,value
tbu,bench_replay_latency_cycles,9
tbu,bench_single_tile_cycles_per_prim,1.994
tbu,cell_area_um2,6318
tbu,core_area_um2,212669
tbu,die_area_um2,214896
tbu,excepted_endpoints,1504
tbu,exceptions,22
tbu,hold_slack_ns,0.012011
tbu,max_delays_ns,12.909
tbu,period_ns,0.909
tbu,power_mw,311.223
tbu,setup_slack_ns,0.02774
tbu,synth_cells,27259
tbu,timed_endpoints,40879
tbu,wire_length_um,1.35402e+06
tbu_b,bench_replay_latency_cycles,9
tbu_b,bench_single_tile_cycles_per_prim,1.994
tbu_b,cell_area_um2,6318
tbu_b,core_area_um2,212669
tbu_b,die_area_um2,214896
tbu_b,eco_cells,0
tbu_b,excepted_endpoints,1504
tbu_b,exceptions,22
tbu_b,hold_slack_ns,0.012011
tbu_b,max_delays_ns,12.909
tbu_b,period_ns,0.909
tbu_b,power_mw,310.891
tbu_b,setup_slack_ns,0.02811
tbu_b,synth_cells,26981
tbu_b,timed_endpoints,40887
tbu_b,wire_length_um,1.35401e+06
tbu_slice,bench_replay_latency_cycles,9
tbu_slice,bench_single_tile_cycles_per_prim,1.994
tbu_slice,cell_area_um2,5635.24
tbu_slice,core_area_um2,19457.6
tbu_slice,die_area_um2,20109
tbu_slice,excepted_endpoints,0
tbu_slice,exceptions,4
tbu_slice,hold_slack_ns,0.011155
tbu_slice,period_ns,0.909
tbu_slice,power_mw,37.5391
tbu_slice,setup_slack_ns,0.031588
tbu_slice,synth_cells,30488
tbu_slice,timed_endpoints,28922
tbu_slice,wire_length_um,280103
tbu_slice_b,bench_replay_latency_cycles,9
tbu_slice_b,bench_single_tile_cycles_per_prim,1.994
tbu_slice_b,cell_area_um2,5635.24
tbu_slice_b,core_area_um2,19457.6
tbu_slice_b,die_area_um2,20109
tbu_slice_b,eco_cells,0
tbu_slice_b,excepted_endpoints,0
tbu_slice_b,exceptions,4
tbu_slice_b,hold_slack_ns,0.011155
tbu_slice_b,period_ns,0.909
tbu_slice_b,power_mw,37.5078
tbu_slice_b,setup_slack_ns,0.031334
tbu_slice_b,synth_cells,30158
tbu_slice_b,timed_endpoints,28946
tbu_slice_b,wire_length_um,280257
