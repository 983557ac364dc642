name,figure,value
tbu_slice,bench_replay_latency_cycles,9
tbu_slice,bench_single_tile_cycles_per_prim,1.997
tbu_slice,cell_area_um2,5504.5
tbu_slice,core_area_um2,19457.6
tbu_slice,die_area_um2,20109
tbu_slice,excepted_endpoints,0
tbu_slice,exceptions,4
tbu_slice,hold_slack_ns,0.010624
tbu_slice,period_ns,0.909
tbu_slice,power_mw,37.721
tbu_slice,setup_slack_ns,0.042248
tbu_slice,synth_cells,30488
tbu_slice,timed_endpoints,28752
tbu_slice,wire_length_um,278394
