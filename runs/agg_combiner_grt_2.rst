agg_combiner, global route without overflow
===========================================

This global route is the one that went on to the detailed route. It runs on
the placement of agg_combiner_place_6 and the tree of agg_combiner_cts_2,
without the crosstalk cures of agg_combiner_grt_1.

With the cures off, 4 to 45 edges were still a track over the reserve, in
two kinds of place:

* vertical, in the spine where the partitions' pin groups end (near y = 39 um
  and y = 88 um), where the north to south wires of the top pass the wires
  that turn into the lowest and highest pins;
* horizontal on M6 under the M8 straps, where the M5 to M8 supply stacks
  close the M6 tracks over their whole width.

Four changes took the overflow to zero: the wider spine and the shorter pin
strips of agg_combiner_place_6, and a reserve of 0.15 on M3 and M5 and none
on M6 and M7. No cell or partition has a pin on M6 or M7, and M7 is the only
layer over the partitions. Narrowing the supply stacks to two rows of cuts
also cleared M6, but in one drop analysis of the same layout it raised the
worst drop on VDD from 9.4 to 16.5 mV, so the stacks stay full.

===================== =============== ===============
Figure                grt_1           grt_2
===================== =============== ===============
Overflow, first route 45 edges        0
Overflow, final       235 edges       0
Repair buffers        8,491           1
Hold buffers          710             1,225
Setup WNS (SS)        +52.1 ps        +32.9 ps
Hold WNS (FF)         +4.9 ps         +6.9 ps
Cell area             7,369 um2       6,562 um2
===================== =============== ===============

The hold repair after the route still pads paths that hold by 0 to 5 ps.
Its 1,225 buffers left one edge a track over after the first incremental
route, which the last incremental pass cleared::

  [INFO GRT-0752] Incremental routing of 0 nets left an overflow of 1. Rerouting them with the nets around the congestion, in up to 3 passes.
  [WARNING GRT-1279] This global route stored no congestion markers.

The route reports no antenna violation. Timing was nearly met and the route
had no overflow, so the detailed route was started.
