name,figure,value
bank,bench_binorder_chunk_cycles,3240
bank,bench_chunk_cycles,2758
bank,bench_scatter_bank0_cycles,8
bank,bench_scatter_bank3_cycles,8
bank,bench_scatter_bank4_cycles,8
bank,bench_scatter_bank7_cycles,8
bank,bench_scatter_cycles,8
bank,bench_single_bin_chunk_cycles,2628
bank,bench_single_pair_cycles,88
bank,cell_area_um2,4586.17
bank,core_area_um2,9963.83
bank,die_area_um2,10402.8
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.012644
bank,period_ns,1
bank,power_mw,29.5136
bank,setup_slack_ns,0.01058
bank,synth_cells,30554
bank,timed_endpoints,18516
bank,wire_length_um,246248
compactor,bench_bin_runs_chunk_cycles,3658
compactor,bench_bin_runs_k16_chunk_cycles,3595
compactor,bench_bin_runs_k4_chunk_cycles,3171
compactor,bench_bin_runs_k64_chunk_cycles,3004
compactor,bench_bin_runs_k8_chunk_cycles,3455
compactor,bench_bin_runs_mixed_chunk_cycles,3658
compactor,bench_binorder_chunk_cycles,3376
compactor,bench_chunk_cycles,2771
compactor,bench_dense_chunk_cycles,2921
compactor,bench_mesh_chunk_cycles,2744
compactor,bench_scatter_bank0_cycles,8
compactor,bench_scatter_bank3_cycles,8
compactor,bench_scatter_bank4_cycles,8
compactor,bench_scatter_bank7_cycles,8
compactor,bench_scatter_cycles,8
compactor,bench_single_bin_chunk_cycles,2628
compactor,bench_single_pair_cycles,88
compactor,bench_threshold_chunk_cycles,2760
compactor,bench_uniform_chunk_cycles,2731
compactor,bench_walk_chunk_cycles,3056
compactor,cell_area_um2,16145.5
compactor,core_area_um2,111087
compactor,die_area_um2,112577
compactor,excepted_endpoints,0
compactor,exceptions,2
compactor,hold_slack_ns,0.00494
compactor,period_ns,1
compactor,power_mw,258.447
compactor,setup_slack_ns,0.005902
compactor,synth_cells,80754
compactor,timed_endpoints,89178
compactor,wire_length_um,1.07987e+06
