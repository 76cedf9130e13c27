agg_combiner, clock tree with chains reordered by clock leaf
============================================================

Three changes from agg_combiner_cts_1 cut the hold buffers from 6,180 to
1,701:

* The hold margin of the top is 5 ps. A margin of 15 ps asked for buffers on
  some 7,300 scan links that already held. The margin that flat timing needs
  inside the partition is kept by the partition.
* The tree's skew is bounded at 40 ps, so that it is not spent on setup and
  the registers on port paths stay near the mean arrival.
* After the tree is built, each top chain is put in a new order, flops of one
  clock leaf in a row and the leaves by distance. The chains keep their
  flops, their ports and their first and last flops::

    scan: chains reordered by clock leaf, links between leaves 9030 before and 1537 after, 0 buffers removed

================== =========== =========== ===========
Figure             cts_1       margin 5    cts_2
================== =========== =========== ===========
Spine              50.166 um   50.166 um   51.894 um
Chains reordered   no          no          yes
Hold buffers       6,180       3,392       1,701
Setup WNS (SS)     +30.6 ps    +14.4 ps    +54.6 ps
Hold WNS (FF)      +8.3 ps     +6.1 ps     +5.0 ps
Cell area          6,293 um2   not read    6,321 um2
================== =========== =========== ===========

Figures are with placement parasitics and propagated clocks. The middle
column is the run with the 5 ps margin and the skew bound on the cts_1
placement. The skew bound made no difference of its own (6,214 hold buffers
at 15 ps). On the floorplan of agg_combiner_place_6 the reordered chains took
the hold buffers from 4,275 to 1,504 on the first try, with everything else
equal.

The routed registers of core_clk lie between 371 and 409 ps at SS and the
partitions' pins at 142 to 145 ps, which with the views' 247 to 300 ps of
clock tree path puts the partitions' flops at about 390 to 445 ps. fab_clk
has a tree of 13 buffers to its 298 registers, with 2 ps of skew.

The floorplan check passed on the reordered chains. The scan flush was not
run on the new order.
