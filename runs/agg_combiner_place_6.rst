agg_combiner, placement for the clock tree and routing
======================================================

This is the placement that the clock tree and routing runs start from. Three
things changed from agg_combiner_place_5.

The partition views now carry the partition's own clock tree. They were
written from the partition's clock tree database with propagated clocks, so
the clock pin has a clock tree path of 247 to 300 ps at SS and 154 to 177 ps
at FF, which the top's tree balances against. Their arcs include that
latency, so they are only right with a built tree at the top, and synthesis
was run again with them (25,734 cells, 11,784 registers).

The spine was widened from 50.166 um to 51.894 um, because the global routes
of the first tree runs overflowed the spine's vertical layers by a track at
the ends of the partitions' pin groups::

  outline: partition 102.762 x 74.250 um, spine 51.894 um, channel 9.990 um
  outline: die 0.000 0.000 261.738 162.810, core 2.160 2.160 259.578 160.650

The 1 um strip that leaves M2 to M5 open along each partition's pin edge now
runs beside the pin group only (2 to 38 um above the partition's south edge)
and not along the whole edge. Open along the whole edge, it drew wires from
the channel mouths up the side of the partition::

  partition u_part0 pin strip from 87.964 to 124.460 um
  partition u_part2 pin strip from 3.724 to 40.220 um

================== =============== ===============
Figure             place_5         place_6
================== =============== ===============
Die (um)           260.010 x       261.738 x
                   162.810         162.810
Standard cells     30,493          30,565
Cell area          6,182 um2       6,180 um2
Utilization        61.8%           60.1%
Setup WNS (SS)     +46.4 ps        +51.0 ps
Hold WNS (FF)      +2.4 ps         +2.3 ps
Trial global route 20 overflow     4 overflow
================== =============== ===============

Timing is with ideal clocks. The die is 2.2% wider than the 256 um of the
plan and the spine 1.9 um wider than 50 um, both within the floorplan check's
tolerances. The floorplan check, the placed-design check and an early
sign-off run (with the scratch configuration described in
agg_combiner_place_4) passed.
