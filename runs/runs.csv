run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,record
agg_combiner_place_1,agg_combiner,place,-40.2,-70.9,2.4,0.0995 (placement),not run,6106,runs/agg_combiner_place_1.rst
agg_partition_place_1,agg_partition,place,14.3,0.0,2.9,3631 (trial global route),not run,2792,runs/agg_partition_place_1.rst
agg_partition_place_2,agg_partition,place,17.9,0.0,2.4,731 (trial global route),not run,2798,runs/agg_partition_place_2.rst
agg_partition_place_3,agg_partition,place,38.0,0.0,0.5,135 (trial global route),not run,2797,runs/agg_partition_place_3.rst
agg_partition_place_4,agg_partition,place,14.4,0.0,3.1,587 (trial global route),not run,2804,runs/agg_partition_place_4.rst
agg_combiner_place_2,agg_combiner,place,-47.2,-79.0,2.5,340 (trial global route),not run,6364,runs/agg_combiner_place_2.rst
agg_combiner_place_3,agg_combiner,place,-66.3,-182.6,not run,4051 (trial global route),not run,6418,runs/agg_combiner_place_3.rst
agg_combiner_place_4,agg_combiner,place,14.4,0.0,2.4,886 (trial global route),not run,6383,runs/agg_combiner_place_4.rst
agg_combiner_place_5,agg_combiner,place,46.4,0.0,2.4,20 (trial global route),not run,6182,runs/agg_combiner_place_5.rst
agg_combiner_place_6,agg_combiner,place,51.0,0.0,2.3,4 (trial global route),not run,6180,runs/agg_combiner_place_6.rst
agg_combiner_cts_1,agg_combiner,cts,30.6,0.0,8.3,not run,not run,6293,runs/agg_combiner_cts_1.rst
agg_combiner_cts_2,agg_combiner,cts,54.6,0.0,5.0,not run,not run,6321,runs/agg_combiner_cts_2.rst
agg_combiner_grt_1,agg_combiner,global route,52.1,0.0,4.9,235 (global route),not run,7369,runs/agg_combiner_grt_1.rst
agg_combiner_grt_2,agg_combiner,global route,32.9,0.0,6.9,0 (global route),not run,6562,runs/agg_combiner_grt_2.rst
agg_combiner_route_1,agg_combiner,route,32.1,0.0,5.8,0 (global route),0 (detailed route),6561,runs/agg_combiner_route_1.rst
agg_partition_route_1,agg_partition,global route,8.7,0.0,not run,2756 (global route),not run,3181,runs/agg_partition_route_1.rst
agg_partition_route_2,agg_partition,global route,12.4,0.0,not run,900 (global route),928 (detailed route),2993,runs/agg_partition_route_2.rst
agg_partition_route_3,agg_partition,global route,18.4,0.0,not run,1873 (global route),not run,2997,runs/agg_partition_route_3.rst
agg_partition_route_4,agg_partition,route,-12.2,-44.4,not run,0 (global route),0 (detailed route),2919,runs/agg_partition_route_4.rst
agg_partition_signoff_1,agg_partition,sign-off,33.3,0.0,3.3,0 (global route),0 (drc),2919,runs/agg_partition_signoff_1.rst
agg_partition_signoff_2,agg_partition,sign-off,33.3,0.0,3.3,0,0,2919,runs/agg_partition_signoff_2.rst
agg_combiner_route_2,agg_combiner,route,88.9,0.0,7.9,0 (global route),0 (detailed route),6533,runs/agg_combiner_route_2.rst
agg_combiner_route_3,agg_combiner,route,62.0,0.0,7.0,0 (global route),0 (detailed route),6597,runs/agg_combiner_route_3.rst
agg_combiner_signoff_1,agg_combiner,sign-off,82.9,0.0,7.2,0 (global route),1276 (drc),6554,runs/agg_combiner_signoff_1.rst
agg_combiner_signoff_2,agg_combiner,sign-off,82.9,0.0,7.2,0 (global route),1276 (drc; tool row),6554,runs/agg_combiner_signoff_2.rst
agg_partition_eco_1,agg_partition_eco,sign-off,38.4,0.0,0.3,0 (detailed route),0 (drc),2932,runs/agg_partition_eco_1.rst
agg_combiner_eco_1,agg_combiner_eco,sign-off,82.9,0.0,7.2,0 (detailed route),1276 (drc; tool row),6554,runs/agg_partition_eco_1.rst
agg_partition_eco_2,agg_partition_eco,sign-off,38.5,0.0,2.7,0 (detailed route),0 (drc),2932,runs/agg_partition_eco_1.rst
drc_cover_1,agg_partition,drc,,,,,0 (88 of 88 windows),,runs/drc_cover_1.rst
drc_cover_1,agg_partition_eco,drc,,,,,0 (38 of 38 changed windows),,runs/drc_cover_1.rst
drc_cover_1,agg_combiner,drc,,,,,7487 (tool row; 197 of 459 windows),,runs/drc_cover_1.rst
release_1_0,agg_partition,sign-off,33.3,0.0,3.3,0 (detailed route),0 (drc),2919,runs/release_1_0.rst
release_1_0,agg_combiner,sign-off,82.9,0.0,7.2,0 (detailed route),1276 (drc; tool row),6554,runs/release_1_0.rst
release_1_0,agg_partition_eco,sign-off,38.5,0.0,2.7,0 (detailed route),0 (drc),2932,runs/release_1_0.rst
release_1_0,agg_combiner_eco,sign-off,82.9,0.0,7.2,0 (detailed route),1276 (drc; tool row),6554,runs/release_1_0.rst
drc_cover_2,agg_partition_eco,drc,,,,,0 (88 of 88 windows),,runs/drc_cover_2.rst
drc_cover_2,agg_combiner,drc,,,,,17678 (tool row; 369 of 459 windows; 116 of 116 own-wire windows),,runs/drc_cover_2.rst
agg_partition_landings_1,agg_partition,landing stage,33.3,0.0,3.3,0 (detailed route),0 (drc; top M4.W.3 1276 to 0),2919,runs/agg_partition_landings_1.rst
release_1_1,agg_partition,sign-off,33.3,0.0,3.3,0 (detailed route),0 (drc),2919,runs/release_1_1.rst
release_1_1,agg_combiner,sign-off,82.9,0.0,7.2,0 (detailed route),0 (drc),6554,runs/release_1_1.rst
release_1_1,agg_partition_eco,sign-off,38.5,0.0,2.7,0 (detailed route),0 (drc),2932,runs/release_1_1.rst
release_1_1,agg_combiner_eco,sign-off,82.9,0.0,7.2,0 (detailed route),0 (drc),6554,runs/release_1_1.rst
drc_cover_3,agg_partition,drc,,,,,0 (44 of 44 register file windows; 88 of 88 windows),,runs/drc_cover_3.rst
drc_cover_3,agg_partition_eco,drc,,,,,0 (44 of 44 register file windows; 88 of 88 windows),,runs/drc_cover_3.rst
drc_cover_3,agg_combiner_eco,drc,,,,,0 (1276 of 1276 earlier M4.W.3 markers rechecked),,runs/drc_cover_3.rst
drc_cover_3,agg_combiner,drc,,,,,0 (17678 of 17678 earlier M4.W.3 markers rechecked; 36 of 36 seeds),,runs/drc_cover_3.rst
agg_partition_1ghz_place_1,agg_partition_1ghz,place,37.7,0.0,4.8,2 (global route of the same run),0 (detailed route of the same run),2775,runs/agg_partition_1ghz_place_1.rst
agg_combiner_1ghz_place_1,agg_combiner_1ghz,place,81.2,0.0,2.4,0 (global route of the same run),0 (detailed route of the same run),6266,runs/agg_combiner_1ghz_place_1.rst
agg_partition_1ghz_signoff_1,agg_partition_1ghz,sign-off,29.0,0.0,4.8,0 (detailed route),0 (drc),2897.8,runs/agg_partition_1ghz_signoff_1.rst
agg_partition_1ghz_signoff_1,agg_partition_1ghz,sign-off,33.3,0.0,5.4,0 (detailed route),0 (drc),2900.6,runs/agg_partition_1ghz_signoff_1.rst
agg_partition_1ghz_signoff_1,agg_partition_1ghz,sign-off,35.7,0.0,2.6,0 (detailed route),0 (drc),2895.2,runs/agg_partition_1ghz_signoff_1.rst
agg_combiner_1ghz_signoff_1,agg_combiner_1ghz,sign-off,48.4,0.0,8.9,0 (detailed route),0 (drc),6531.5,runs/agg_combiner_1ghz_signoff_1.rst
agg_combiner_1ghz_signoff_1,agg_combiner_1ghz,sign-off,61.9,0.0,8.1,0 (detailed route),0 (drc),6548.9,runs/agg_combiner_1ghz_signoff_1.rst
agg_combiner_1ghz_signoff_1,agg_combiner_1ghz,route (top slew margin not kept),24.6,0.0,,not read,not read,,runs/agg_combiner_1ghz_signoff_1.rst
release_1_2,agg_partition_1ghz,sign-off,35.7,0.0,2.6,0 (detailed route),0 (drc),2895.2,runs/release_1_2.rst
release_1_2,agg_combiner_1ghz,sign-off,61.9,0.0,8.1,0 (detailed route),0 (drc),6548.9,runs/release_1_2.rst
drc_cover_1ghz,agg_partition_1ghz,drc,,,,,0 (88 of 88 windows; 20 runs),,runs/drc_cover_1ghz.rst
drc_cover_1ghz,agg_combiner_1ghz,drc,,,,,0 (115 of 115 own-wire windows; 212 of 459; 12 runs),,runs/drc_cover_1ghz.rst
agg_partition_1ghz_base_0,agg_partition_1ghz,global route (registers alone in the strip),,,,14% of the die over (GRT-0116),not run,,runs/agg_partition_1ghz_base_1.rst
agg_partition_1ghz_base_1,agg_partition_1ghz,sign-off,53.4,0.0,4.9,0 (detailed route),0 (drc),2950.6,runs/agg_partition_1ghz_base_1.rst
agg_combiner_1ghz_base_1,agg_combiner_1ghz,sign-off,72.6,0.0,6.0,0 (detailed route),0 (drc),6561.4,runs/agg_combiner_1ghz_base_1.rst
metal_revision_1,agg_partition_1ghz_metal,sign-off,53.4,0.0,4.9,0 (detailed route),0 (drc),2950.6,runs/metal_revision_1.rst
metal_revision_1,agg_combiner_1ghz_metal,sign-off (frozen and its goals open: tool),72.6,0.0,6.0,0 (detailed route),0 (drc),6561.4,runs/metal_revision_1.rst
drc_cover_1ghz_base,agg_partition_1ghz,drc,,,,,0 (88 of 88 windows; 15 runs),,runs/drc_cover_1ghz_base.rst
drc_cover_1ghz_base,agg_combiner_1ghz,drc,,,,,0 (115 of 115 own-wire windows; 227 of 459; 12 runs),,runs/drc_cover_1ghz_base.rst
release_1_3,agg_partition_1ghz,sign-off,53.4,0.0,4.9,0 (detailed route),0 (drc),2950.6,runs/release_1_3.rst
release_1_3,agg_combiner_1ghz,sign-off,72.6,0.0,6.0,0 (detailed route),0 (drc),6561.4,runs/release_1_3.rst
release_1_3,agg_partition_1ghz_metal,sign-off,53.4,0.0,4.9,0 (detailed route),0 (drc),2950.6,runs/release_1_3.rst
release_1_3,agg_combiner_1ghz_metal,sign-off (frozen and its goals open: tool),72.6,0.0,6.0,0 (detailed route),0 (drc),6561.4,runs/release_1_3.rst
release_1_4,agg_partition,sign-off,33.3,0.0,3.3,0 (detailed route),0 (drc),2919,runs/release_1_4.rst
release_1_4,agg_combiner,sign-off,63.9,0.0,8.9,0 (detailed route),0 (drc),6501,runs/release_1_4.rst
release_1_4,agg_partition_eco,sign-off,38.5,0.0,2.7,0 (detailed route),0 (drc),2932,runs/release_1_4.rst
release_1_4,agg_combiner_eco,sign-off,63.9,0.0,8.9,0 (detailed route),0 (drc),6501,runs/release_1_4.rst
release_1_4,agg_partition_1ghz,sign-off,53.4,0.0,4.9,0 (detailed route),0 (drc),2950.6,runs/release_1_4.rst
release_1_4,agg_combiner_1ghz,sign-off,52.8,0.0,7.0,0 (detailed route),0 (drc),6532.5,runs/release_1_4.rst
release_1_4,agg_partition_1ghz_metal,sign-off,53.4,0.0,4.9,0 (detailed route),0 (drc),2950.6,runs/release_1_4.rst
release_1_4,agg_combiner_1ghz_metal,sign-off (frozen and its goals open: tool),52.8,0.0,7.0,0 (detailed route),0 (drc),6532.5,runs/release_1_4.rst
drc_cover_tops_1_4,agg_combiner,drc,,,,,0 (118 of 118 own-wire windows; 196 of 459; 9 runs),,runs/drc_cover_tops_1_4.rst
drc_cover_tops_1_4,agg_combiner_1ghz,drc,,,,,0 (117 of 117 own-wire windows; 202 of 459; 9 runs),,runs/drc_cover_tops_1_4.rst
drc_cover_tops_1_4,agg_combiner_eco,drc,,,,,0 (118 of 118 own-wire windows; 196 of 459; 9 runs),,runs/drc_cover_tops_1_4.rst
