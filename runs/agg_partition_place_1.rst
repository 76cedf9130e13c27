agg_partition, first placement
==============================

The partition RTL was synthesized and taken through floorplan, macros, taps,
power grid, scan swap, global placement, scan stitching, repair and detailed
placement. All figures are at placement with ideal clocks, and every path
through a macro rests on its typical-only view, so they are estimates.

Outline
-------

Synthesis gave 15,735 cells, 4,083 of them flops, and 2,637 um2 of standard
cells once every flop is counted as SDFHx1. At 53% and 1.4:1 that is a core of
100.6 x 71.8 um, which is narrower than the 106.9 um macro row. The outline
script keeps the utilization and widens the core to the row, so the core is
106.92 x 67.77 um (1.58:1) and the die 109.08 x 69.93 um::

  [WARNING FLW-0901] core width 100.6 um is short of the macro row, widened
  outline: 4083 flops, 2637 um2 of cells after the scan swap, 2247 um2 of macros
  outline: core 106.920 x 67.770 um, die 0.000 0.000 109.080 69.930

The logic band south of the macros is 33 um high, so the rows there are about
80% full at a utilization of 53% by the specification's measure, because the
pin slots count as free area but hold no rows.

Congestion
----------

The pins were spread over the whole west edge. A trial global route of the
placed partition on M2 to M5 overflowed, and the router put the worst gcell at
246% of what detailed routing can fill, at the mouth of the first pin slot
(6.8, 35.3 um), with 14% of the die over 100%::

  M3              184570         92563           50.15%             0 /  6 / 849
  M4              141772         90969           64.17%             6 /  0 / 984
  M5              177683         64890           36.52%             0 /  5 / 1028
  Total           625703        301772           48.23%            13 / 11 / 3631

The northern half of the pin edge lies beside the macro row, where M1 to M4
are blocked, so about 300 pin nets had to turn south through the 5 um slot of
macro u_bank0_lane0, which also carries that macro's own 210 pins.

Timing
------

============== ============
Figure         Placement
============== ============
Setup WNS (SS) +14.3 ps
Setup TNS (SS) 0 ps
Hold WNS (FF)  +2.9 ps
Cells          18,180
============== ============

The worst setup path runs from a leaf's head key to the winner key of its
level-1 node (``g_leaf[5].g_used.u_leaf.head_key[2]`` to
``g_node[1].u_node.winner_key[4]``).

Not checked
-----------

The clock tree, detailed routing and DRC were not run. The overflow figure is
from a trial global route of the placed partition, outside the flow's stages.
