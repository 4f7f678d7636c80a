name,figure,value
ropc_bank,bench_cycles,5184
ropc_bank,bench_expanded_quads_per_cycle,0.25
ropc_bank,bench_hit_latency_cycles,4
ropc_bank,bench_quads_per_cycle,1
ropc_bank,bench_window_end_ns,2920.5
ropc_bank,bench_window_start_ns,921.5
ropc_bank,cell_area_um2,4036.31
ropc_bank,core_area_um2,10023.1
ropc_bank,die_area_um2,10911
ropc_bank,excepted_endpoints,0
ropc_bank,exceptions,2
ropc_bank,hold_slack_ns,0.00696
ropc_bank,period_ns,1
ropc_bank,power_mw,34.5212
ropc_bank,setup_slack_ns,0.013332
ropc_bank,synth_cells,26262
ropc_bank,timed_endpoints,10904
ropc_bank,wire_length_um,192067
ropc_slice,bench_cycles,2725
ropc_slice,bench_quads_per_cycle,4
ropc_slice,bench_starve_quads_after,51
ropc_slice,bench_tile_rate_quads_per_cycle,4
ropc_slice,bench_tile_rate_sweep_quads_per_cycle,4
ropc_slice,bench_workload_end_ns,2128
ropc_slice,bench_workload_start_ns,1128
ropc_slice,cell_area_um2,6984.51
ropc_slice,core_area_um2,90531.3
ropc_slice,die_area_um2,93312
ropc_slice,excepted_endpoints,336
ropc_slice,exceptions,18
ropc_slice,hold_slack_ns,0.003059
ropc_slice,max_delays_ns,11
ropc_slice,period_ns,1
ropc_slice,power_mw,171.506
ropc_slice,setup_slack_ns,0.00567
ropc_slice,synth_cells,32490
ropc_slice,timed_endpoints,43450
ropc_slice,wire_length_um,664000
