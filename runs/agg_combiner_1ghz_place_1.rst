agg_combiner_1ghz, trial at 1000 ps
===================================

The grade's top was synthesized and placed with release 1.1's settings,
floorplan and hooks, with the core clock at 1000 ps and the fabric clock at
2000 ps as the only differences in the constraints (``make
agg_combiner_1ghz-place agg_combiner_1ghz-timing``). The first placement took
the late change's released partition views, so that the top could start
before the grade's partition existed. The second took the routed views of the
grade's own partition (runs/agg_partition_1ghz_place_1.rst) and was taken on
through the clock tree, routing and GDS (``make agg_combiner_1ghz-final``).

With the grade's views, placement gives 31,826 cells (3,598 of them buffers)
and 11,784 flops, 6,266 um2 of cells and 61.0% of the core free of the
partitions, against 30,565 cells and 60.1% in release 1.1's placed top. Hold at FF is +2.4 ps
before the tree.

Paths by class
--------------

flow/path_classes.tcl gives the worst setup path of each class at SS in func
mode, with the cells along it by threshold voltage (start flop included).
Placed paths use ideal clocks and estimated wires, routed ones the built tree
and the router's extraction. Release 1.1's routed top at 1111 ps is timed the
same way for comparison.

=========================== ============ ============ ============ ============
Class                       Placed, 1.1  Placed,      Routed       Release 1.1,
                            views        grade views               1111 ps
=========================== ============ ============ ============ ============
reducer (``u_reducer``)     +49.3 ps     +82.3 ps     +92.4 ps     +94.5 ps
                            0 / 18 / 6   10 / 13 / 1  20 / 1 / 3   1 / 19 / 3
final merge (``u_merge``)   +86.5 ps     +81.2 ps     +110.9 ps    +62.0 ps
                            18 / 6 / 2   24 / 4 / 2   18 / 5 / 2   16 / 4 / 7
egress (``u_egress``)       +145.0 ps    +110.5 ps    +104.3 ps    +84.9 ps
                            3 / 4 / 1    4 / 5 / 0    9 / 0 / 1    0 / 4 / 5
buffer heads (``g_side``)   +143.2 ps    +119.1 ps    +137.1 ps
credit ports (445 ps)       +174.2 ps                 +137.2 ps
=========================== ============ ============ ============ ============

Cells are given as SLVT / LVT / RVT. The worst routed path is the reducer's
sum, from ``u_merge.take_record[72]`` to ``u_reducer.aggregate[127]``; the
final merge's compare follows 18 ps behind. The egress path starts at
``egr_ready`` with its 500 ps input budget.

Against release 1.1
-------------------

The plan scaled release 1.1's routed slacks to 1000 ps and expected the final
merge near -49 ps, the reducer near -22 ps and egress near -28 ps. As in the
partition, synthesis and repair aimed at 1000 ps build faster paths than
those of 1111 ps, and every class meets with more than 90 ps. The reducer's
sum took SLVT cells where release 1.1 had LVT (20 against 1 on the worst
path), yet the whole routed top has 1,622 SLVT cells of 33,168 (4.9%).

Decision
--------

The top needs no RTL change and no placement bound, and keeps release 1.1's
settings. The grade's sign-off run decides (runs/agg_combiner_1ghz_signoff_1.rst).

Not checked here
----------------

The routed figures are the router's, not sign-off's. Flat timing across both
levels and the drop were not run in this trial.
