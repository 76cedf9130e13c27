agg_partition, outline at 1.4:1
===============================

The outline script now keeps the 1.4:1 aspect where the macro row sets the
width, and lets the utilization fall. The RTL had changed since the first run,
and synthesis now gives 15,917 cells, 4,083 of them flops, with 11 ps to spare
by its own estimate. The core is 106.92 x 76.41 um and the
die 109.08 x 78.57 um::

  [WARNING FLW-0901] core width 100.6 um is short of the macro row, widened
  outline: 4083 flops, 2637 um2 of cells after the scan swap, 2247 um2 of macros
  outline: core 106.920 x 76.410 um, die 0.000 0.000 109.080 78.570, utilization 44.5%

Utilization is 44.5% of the core less the macros before placement and 47.2%
after it, against 53% in the specification. The logic band south of the macros
grows from 33 um to 42 um, and its rows are about 63% full instead of 80%. The
pins stay beside the band, now from 2 um to 41.9 um.

A trial global route on M2 to M5 overflows 135 tracks, at most 3 on one gcell
edge. The fullest gcell, at (4.6, 41.0 um), asks 107% of what detailed routing
can fill, and 0.9% of the die is over 100%::

  M4              166056         91073           54.84%             2 /  0 / 70
  Total           731318        270217           36.95%             3 /  3 / 135

The same outline with the pins spread over the whole edge, so that the clock
pin stands at the middle of the edge, overflowed 2,346 tracks, up to 234% at
the mouth of the first pin slot (6.8, 44.5 um). That arrangement was not kept.

=================== =============== =============== ===============
Figure              53%, pins       1.4:1, pins     1.4:1, pins
                    beside band     beside band     on whole edge
=================== =============== =============== ===============
Core (um)           106.92 x 67.77  106.92 x 76.41  106.92 x 76.41
Utilization         56.0%           47.2%           47.2%
Overflow            731             135             2,346
Setup WNS (SS)      +17.9 ps        +38.0 ps        +50.8 ps
Setup TNS (SS)      0 ps            0 ps            0 ps
Hold WNS (FF)       +2.4 ps         +0.5 ps         +4.4 ps
Cells               18,187          18,321          18,351
=================== =============== =============== ===============

Utilization is after placement, with taps and repair buffers. Timing is in
func mode with ideal clocks, 35 ps of setup and 8 ps of hold uncertainty and
5% derates (10% on the macros). Shift and capture have over 8.9 ns of setup
slack and the same hold figures.

Worst paths
-----------

Setup, +38.0 ps at SS: the four-way key compare of a level-1 node, from
``g_leaf[6].g_used.u_leaf.head_key[5]`` to ``g_node[1].u_node.winner_key[12]``.
It runs through 32 cells, most of them SLVT AO, OA and AOI gates of the 64-bit
compares, then a select buffered to 29 loads and the winner key mux. The next
endpoints are the other winner key bits of nodes 1 and 2, within 4 ps.

Hold, +0.5 ps at FF: ``write_address[4]`` to the write address of
``u_bank1_lane3.u_macro``, which asks 50 ps of hold. The next hold endpoints
are macro inputs too (+3.9 ps), and they will need hold buffers once the tree
is built.

Checks
------

The placed netlist is equivalent to the RTL (scan_en held at 0, scan outputs
removed), and the early sign-off run on the placed DEF passed lock, placement
(taps), constrained, exceptions and sdc. The 16 chains hold 256 flops each,
243 in the last, and every scan port has its own buffer.

Not checked
-----------

The clock tree, detailed routing and DRC were not run, and the overflow comes
from a trial global route of the placed partition, outside the flow's stages.
The floorplan check fails three items on this layout. The clock pin is 17.3 um
south of the middle of the edge. The check also reads the core from the rows,
which stop at the macro row, so it finds an aspect of 2.57:1 and a
utilization of 62.9%.
