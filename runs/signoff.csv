name,figure,value
ltm_slice,bench_imbalance_drop_percent,9.115
ltm_slice,bench_imbalance_updates_per_clock,3.6354
ltm_slice,bench_slice_updates_per_clock,4
ltm_slice,bench_workload_end_ns,16217.1
ltm_slice,bench_workload_start_ns,233.1
ltm_slice,cell_area_um2,6545.25
ltm_slice,core_area_um2,15776.6
ltm_slice,die_area_um2,16356.2
ltm_slice,excepted_endpoints,0
ltm_slice,exceptions,2
ltm_slice,hold_slack_ns,0.007971
ltm_slice,period_ns,0.888
ltm_slice,power_mw,98.7462
ltm_slice,setup_slack_ns,0.006751
ltm_slice,synth_cells,40272
ltm_slice,timed_endpoints,28020
ltm_slice,wire_length_um,299665
ltm_slice_eco,bench_imbalance_drop_percent,9.115
ltm_slice_eco,bench_imbalance_updates_per_clock,3.6354
ltm_slice_eco,bench_slice_updates_per_clock,4
ltm_slice_eco,bench_workload_end_ns,16217.1
ltm_slice_eco,bench_workload_start_ns,233.1
ltm_slice_eco,cell_area_um2,6645.59
ltm_slice_eco,core_area_um2,15776.6
ltm_slice_eco,die_area_um2,16356.2
ltm_slice_eco,eco_changed_pct,2.00762
ltm_slice_eco,excepted_endpoints,0
ltm_slice_eco,exceptions,2
ltm_slice_eco,hold_slack_ns,0.008298
ltm_slice_eco,period_ns,0.888
ltm_slice_eco,power_mw,98.9501
ltm_slice_eco,setup_slack_ns,0.005465
ltm_slice_eco,synth_cells,40502
ltm_slice_eco,timed_endpoints,28152
ltm_slice_eco,wire_length_um,309538
ltm_top,bench_postcard_latency_cycles,11
ltm_top,bench_slice_updates_per_clock,4
ltm_top,bench_workload_end_ns,15917.8
ltm_top,bench_workload_start_ns,1368.9
ltm_top,cell_area_um2,3706.72
ltm_top,core_area_um2,152734
ltm_top,die_area_um2,154818
ltm_top,excepted_endpoints,348
ltm_top,exceptions,12
ltm_top,hold_slack_ns,0.005295
ltm_top,max_delays_ns,0.888
ltm_top,period_ns,0.888
ltm_top,power_mw,804.39
ltm_top,setup_slack_ns,0.003674
ltm_top,synth_cells,13473
ltm_top,timed_endpoints,22986
ltm_top,wire_length_um,286340
ltm_top_eco,bench_postcard_latency_cycles,11
ltm_top_eco,bench_slice_updates_per_clock,4
ltm_top_eco,bench_workload_end_ns,15917.8
ltm_top_eco,bench_workload_start_ns,1368.9
ltm_top_eco,cell_area_um2,3586.16
ltm_top_eco,core_area_um2,152734
ltm_top_eco,die_area_um2,154818
ltm_top_eco,eco_changed_pct,0.0147558
ltm_top_eco,excepted_endpoints,348
ltm_top_eco,exceptions,12
ltm_top_eco,hold_slack_ns,0.001482
ltm_top_eco,max_delays_ns,0.888
ltm_top_eco,period_ns,0.888
ltm_top_eco,power_mw,805.811
ltm_top_eco,setup_slack_ns,0.008389
ltm_top_eco,synth_cells,13473
ltm_top_eco,timed_endpoints,22986
ltm_top_eco,wire_length_um,285493
