agg_partition, other macro arrangements
=======================================

The congestion map of run route_1 put most of the overflow at the slot
mouths, which is the reason the specification gives for another arrangement.
Two were placed and routed with the tree and the changes of run route_2.

R90 rows of two
---------------

The macros stood R90 in four rows of two at the east edge, one lane a row,
with channels of 9.7 um below each row and the logic west of the rows. Row
utilization fell from 74% to 63%, and the trial route of the placement counted
419 tracks against 587 for the single row. Detailed routing could not start::

  [ERROR DRT-0073] No access point for u_bank0_lane1.u_macro/rdata_out[0] (fakeregfile_128x64). 414 pins have none

Turned R90, the M4 pins lie along the south face, and every pin that stands
in front of one of the macro's own M4 supply bars (within 48 nm of the face,
every 0.384 um) can be reached neither by an M4 stub nor by a via. This holds
for any rotated orientation of this macro, so the arrangement was dropped.

Facing pairs
------------

Bank 0 of each lane stood MY and bank 1 R0, so that the two pin faces of a
lane look at each other across one 8.4 um slot and the pairs stand back to
back. The banks share write data, write address and, in lane 0, read address,
so one wire serves both faces.

================================ =========== ===========
Figure (same cut on M2 to M5)    single row  pairs
================================ =========== ===========
Overflow, stock cut 0.25         1,520       1,873
Overflow on M3 and M5            825         287
Overflow on M2 and M4            695         1,586
================================ =========== ===========

The shared slots cleared the vertical overflow, but the lane 0 pair brings
128 read data wires down near the pin edge and the horizontal overflow of
the west band more than doubled. The single R0 row was kept. These figures
come from the tie cells of run route_1, before the ties were marked
dont_touch. Detailed routing was not run on either arrangement.
