agg_partition, 53% and 1.4:1 with 4.2 um pin slots
===================================================

The specification asks for a starting utilization of 53% and an aspect of
1.4:1. With 2,637 um2 of cells after the scan swap and 2,247 um2 of macros the
core is then 100.6 x 72.1 um. A row of eight macros with 5 um pin slots needs
107 um, so the previous run kept 1.4:1 at 44.5%. Here the slots are cut to
4.2 um, which fits the row into the 100.6 um core and holds both figures::

  outline: 4083 flops, 2637 um2 of cells after the scan swap, 2247 um2 of macros
  outline: core 100.602 x 72.090 um, die 0.000 0.000 102.762 74.250, utilization 52.7%

=================== =============== ===============
Figure              5 um slots      4.2 um slots
=================== =============== ===============
Core (um)           106.92 x 76.41  100.60 x 72.09
Start utilization   44.5%           52.7%
After placement     47.2%           56.0%
Setup WNS (SS)      +38.0 ps        +14.4 ps
Hold WNS (FF)       +0.5 ps         +3.1 ps
Trial global route  135             587
=================== =============== ===============

The worst setup path runs from a level-1 winner register,
``g_node[1].u_node.winner_key[2]``, through the root compare to
``u_root.refill_address[3]``: the pop loop, as expected.

Two other arrangements were placed and routed globally to read the congestion
map, and neither was kept. Turning the macros MX brings their clock, enable
and mask pins next to the logic band but moves 12% of the die above the
router's capacity (695 overflow). Lowering the macro row 1.62 um to open
horizontal tracks above it crowds the band further (1,673 overflow, 12.7%).

What stays open: the trial global route overflows 587 tracks, at most 8 on one
gcell edge. The tightest area is the 1 um strip between the macro row and the
die's north edge (119% of capacity), where the nets to the pins at the top of
each macro (clock, enables and the tied write masks) run between slots. The
clock tree and routing stages have to remove it before detailed routing.
