name,figure,value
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
