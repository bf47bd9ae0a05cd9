name,figure,value
ltm_slice,bench_imbalance_drop_percent,9.115
ltm_slice,bench_imbalance_updates_per_clock,3.6354
ltm_slice,bench_slice_updates_per_clock,4
ltm_slice,bench_workload_end_ns,16217.1
ltm_slice,bench_workload_start_ns,233.1
ltm_slice,cell_area_um2,6447.79
ltm_slice,core_area_um2,15776.6
ltm_slice,die_area_um2,16356.2
ltm_slice,excepted_endpoints,0
ltm_slice,exceptions,2
ltm_slice,hold_slack_ns,0.007284
ltm_slice,period_ns,0.888
ltm_slice,power_mw,97.7876
ltm_slice,setup_slack_ns,0.004308
ltm_slice,synth_cells,40218
ltm_slice,timed_endpoints,27844
ltm_slice,wire_length_um,286407
