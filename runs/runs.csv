run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
agg_combiner_place_1,agg_combiner,place,-40.2,-70.9,2.4,0.0995 (placement),not run,6106,runs/agg_combiner_place_1.rst
agg_partition_place_1,agg_partition,place,14.3,0.0,2.9,3631 (trial global route),not run,2792,runs/agg_partition_place_1.rst
agg_partition_place_2,agg_partition,place,17.9,0.0,2.4,731 (trial global route),not run,2798,runs/agg_partition_place_2.rst
agg_partition_place_3,agg_partition,place,38.0,0.0,0.5,135 (trial global route),not run,2797,runs/agg_partition_place_3.rst
agg_partition_place_4,agg_partition,place,14.4,0.0,3.1,587 (trial global route),not run,2804,runs/agg_partition_place_4.rst
