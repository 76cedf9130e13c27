run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
agg_combiner_place_1,agg_combiner,place,-40.2,-70.9,2.4,0.0995 (placement),not run,6106,runs/agg_combiner_place_1.rst
