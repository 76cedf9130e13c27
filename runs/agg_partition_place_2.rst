agg_partition, pins beside the logic band
=========================================

The pins were moved from the whole west edge to the part of it beside the
logic band, below the macro row, in the same order and with the clock at the
middle of the group. They take the M4 tracks and the M2 tracks one row apart,
spread evenly, so about one pin in six is on M2. The outline stays
106.92 x 67.77 um, and the pins now span 2 um to 33.2 um.

Two small changes followed in the same arrangement, and the figures below are
from the run after them. An M4 track level with an M2 track is no longer used,
because twelve pairs of pins stood at one height and their order could not be
read from the abstract. Each scan port got a buffer of its own, because the
chains are stitched after the flow has buffered the ports. The first run of
this arrangement read +37.6 ps and 779 tracks of overflow.

A trial global route on M2 to M5 overflows 731 tracks, against 3,631 before,
and the router leaves no gcell edge short of tracks::

  M2              121651         51010           41.93%             3 /  0 / 220
  M4              141772         89140           62.88%             2 /  0 / 483
  Total           625676        270020           43.16%             5 /  2 / 731

What remains is horizontal, on M2 and M4, in the first 40 um of the band,
where the pin nets and the input and output registers meet. The rows of the
band are still about 80% full.

=================== =============== ===============
Figure              Pins on the     Pins beside the
                    whole edge      band
=================== =============== ===============
Global route        3,631           731
overflow
Worst gcell         246%            111%
Setup WNS (SS)      +14.3 ps        +17.9 ps
Setup TNS (SS)      0 ps            0 ps
Hold WNS (FF)       +2.9 ps         +2.4 ps
Cells               18,180          18,187
Cell area           2,792 um2       2,798 um2
=================== =============== ===============

Timing is at SS in func mode with ideal clocks, the 35 ps setup uncertainty
and 5% derates (10% on the macros). The worst path is the four-way compare of
a level-1 node, from
``g_leaf[9].g_used.u_leaf.head_key[0]`` to ``g_node[2].u_node.winner_key[7]``:
a chain of about 30 AO and OA cells (mostly SLVT) for the 64-bit compares,
then a select that fans out to 33 loads and the winner key mux. Shift and
capture have over 8.9 ns of setup slack.

Not checked
-----------

The clock tree, detailed routing and DRC were not run. The overflow figure is
from a trial global route of the placed partition, outside the flow's stages.
The pins no longer cover the whole edge, so the clock pin is at the middle of
the pin group and not at the middle of the edge.
