name,figure,value
agg_combiner,bench_cycles,4340
agg_combiner,bench_ingress_per_kcycle,1000
agg_combiner,bench_merge_per_kcycle,1000
agg_combiner,cell_area_um2,6500.93
agg_combiner,core_area_um2,8224.68
agg_combiner,die_area_um2,42613.6
agg_combiner,excepted_endpoints,1908
agg_combiner,exceptions,23
agg_combiner,hold_slack_ns,0.008902
agg_combiner,max_delays_ns,13.333
agg_combiner,period_ns,1.111
agg_combiner,power_mw,277.734
agg_combiner,setup_slack_ns,0.063946
agg_combiner,synth_cells,26946
agg_combiner,timed_endpoints,87407
agg_combiner,wire_length_um,343058
agg_combiner_1ghz,bench_cycles,4340
agg_combiner_1ghz,bench_ingress_per_kcycle,1000
agg_combiner_1ghz,bench_merge_per_kcycle,1000
agg_combiner_1ghz,cell_area_um2,6561.36
agg_combiner_1ghz,core_area_um2,8224.68
agg_combiner_1ghz,die_area_um2,42613.6
agg_combiner_1ghz,excepted_endpoints,1908
agg_combiner_1ghz,exceptions,23
agg_combiner_1ghz,hold_slack_ns,0.006979
agg_combiner_1ghz,max_delays_ns,13
agg_combiner_1ghz,period_ns,1
agg_combiner_1ghz,power_mw,297.695
agg_combiner_1ghz,setup_slack_ns,0.052767
agg_combiner_1ghz,synth_cells,25780
agg_combiner_1ghz,timed_endpoints,87407
agg_combiner_1ghz,wire_length_um,363234
agg_combiner_1ghz_metal,bench_cycles,4340
agg_combiner_1ghz_metal,bench_ingress_per_kcycle,1000
agg_combiner_1ghz_metal,bench_merge_per_kcycle,1000
agg_combiner_1ghz_metal,cell_area_um2,6561.36
agg_combiner_1ghz_metal,core_area_um2,8224.68
agg_combiner_1ghz_metal,die_area_um2,42613.6
agg_combiner_1ghz_metal,excepted_endpoints,1908
agg_combiner_1ghz_metal,exceptions,23
agg_combiner_1ghz_metal,hold_slack_ns,0.006979
agg_combiner_1ghz_metal,max_delays_ns,13
agg_combiner_1ghz_metal,period_ns,1
agg_combiner_1ghz_metal,power_mw,297.702
agg_combiner_1ghz_metal,setup_slack_ns,0.052767
agg_combiner_1ghz_metal,synth_cells,25780
agg_combiner_1ghz_metal,timed_endpoints,87407
agg_combiner_1ghz_metal,wire_length_um,363234
agg_combiner_eco,bench_cycles,4340
agg_combiner_eco,bench_ingress_per_kcycle,1000
agg_combiner_eco,bench_merge_per_kcycle,1000
agg_combiner_eco,cell_area_um2,6553.61
agg_combiner_eco,core_area_um2,8224.68
agg_combiner_eco,die_area_um2,42613.6
agg_combiner_eco,excepted_endpoints,1908
agg_combiner_eco,exceptions,23
agg_combiner_eco,hold_slack_ns,0.008902
agg_combiner_eco,max_delays_ns,13.333
agg_combiner_eco,period_ns,1.111
agg_combiner_eco,power_mw,277.811
agg_combiner_eco,setup_slack_ns,0.063946
agg_combiner_eco,synth_cells,26946
agg_combiner_eco,timed_endpoints,87407
agg_combiner_eco,wire_length_um,343058
agg_partition,bench_cycles,4340
agg_partition,bench_ingress_per_kcycle,1000
agg_partition,bench_merge_per_kcycle,1000
agg_partition,cell_area_um2,2919.18
agg_partition,core_area_um2,3748.43
agg_partition,die_area_um2,7630.08
agg_partition,excepted_endpoints,0
agg_partition,exceptions,6
agg_partition,hold_slack_ns,0.003325
agg_partition,period_ns,1.111
agg_partition,power_mw,67.1196
agg_partition,setup_slack_ns,0.033312
agg_partition,synth_cells,15909
agg_partition,timed_endpoints,27411
agg_partition,wire_length_um,146032
agg_partition_1ghz,bench_cycles,4340
agg_partition_1ghz,bench_ingress_per_kcycle,1000
agg_partition_1ghz,bench_merge_per_kcycle,1000
agg_partition_1ghz,cell_area_um2,2950.63
agg_partition_1ghz,core_area_um2,3748.43
agg_partition_1ghz,die_area_um2,7630.08
agg_partition_1ghz,excepted_endpoints,0
agg_partition_1ghz,exceptions,6
agg_partition_1ghz,hold_slack_ns,0.004939
agg_partition_1ghz,period_ns,1
agg_partition_1ghz,power_mw,71.942
agg_partition_1ghz,setup_slack_ns,0.05336
agg_partition_1ghz,synth_cells,16061
agg_partition_1ghz,timed_endpoints,27561
agg_partition_1ghz,wire_length_um,170202
agg_partition_1ghz_metal,bench_cycles,4340
agg_partition_1ghz_metal,bench_ingress_per_kcycle,1000
agg_partition_1ghz_metal,bench_merge_per_kcycle,1000
agg_partition_1ghz_metal,cell_area_um2,2950.63
agg_partition_1ghz_metal,core_area_um2,3748.43
agg_partition_1ghz_metal,die_area_um2,7630.08
agg_partition_1ghz_metal,excepted_endpoints,0
agg_partition_1ghz_metal,exceptions,6
agg_partition_1ghz_metal,hold_slack_ns,0.004938
agg_partition_1ghz_metal,period_ns,1
agg_partition_1ghz_metal,power_mw,71.9436
agg_partition_1ghz_metal,setup_slack_ns,0.05336
agg_partition_1ghz_metal,synth_cells,16059
agg_partition_1ghz_metal,timed_endpoints,27561
agg_partition_1ghz_metal,wire_length_um,170404
agg_partition_eco,bench_cycles,4340
agg_partition_eco,bench_ingress_per_kcycle,1000
agg_partition_eco,bench_merge_per_kcycle,1000
agg_partition_eco,cell_area_um2,2931.99
agg_partition_eco,core_area_um2,3748.43
agg_partition_eco,die_area_um2,7630.08
agg_partition_eco,eco_cells_changed_pct,1.7634
agg_partition_eco,excepted_endpoints,0
agg_partition_eco,exceptions,6
agg_partition_eco,hold_slack_ns,0.002696
agg_partition_eco,period_ns,1.111
agg_partition_eco,power_mw,67.1481
agg_partition_eco,setup_slack_ns,0.038459
agg_partition_eco,synth_cells,16013
agg_partition_eco,timed_endpoints,27561
agg_partition_eco,wire_length_um,147084
