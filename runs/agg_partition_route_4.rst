agg_partition, routed through fill and GDS
==========================================

This is the layout that went to sign-off. The macro row of run place_4 is
kept. The changes against run route_2 are all in the floorplan, the grid and
the route settings.

* Each macro's west edge stands midway between two M5 tracks and off the M3
  tracks, which moves some macros by 48 nm. The three macros of route_2 whose
  edge stood 8 nm past an M5 track had all the faults at the pin faces.
* The M5 track along each pin face is blocked, so pins are reached by M4
  stubs. The write mask pins of a macro share four tie cells in turn (pin n
  on tie n mod 4). On one shared net the router joined neighbouring pins
  along the macro edge, against the macro's own supply bars.
* Soft blockages keep cells out of the 4 um of band under each slot mouth.
  Without them, detailed routing stopped with 358 faults at the mouths and
  in the band ("more nets than tracks" at 30.2, 34.7 um, over AO32 cells).
* The M5 straps of the band stand single, VDD and VSS half a macro pitch
  (6.28 um) apart, and run up under the macros. With pairs at 5.4 um, two
  straps fell in one gcell and walled off a fifth of M4. One pair climbs the
  first slot beside the die edge to feed the band's west end and to join the
  M6 straps of the band with those over the macros. The M6 straps moved up
  2.2 um so that the highest pair over the band lies 1.8 um under its edge.
* The macro clock pins hang on the trunk through a branch of their own
  (one BUFx16f, then one BUFx8 a pin at the slot mouth). Hung directly on a
  first-level net, the 16 long wires slowed that branch of the register tree
  by 40 ps and hold repair grew from 1,000 to 1,800 buffers.
* The repair after the tree aims at 25 ps of setup and 8 ps of hold. Timing
  repair on the global routes is skipped, since it added 400 to 500 hold
  buffers for a few ps and overflowed the route again at the pin edge. Slews
  are still mended on the global routes (3 found, 6 buffers).
* The global route cuts M2 to M5 by 0.05, 0.10, 0.05 and 0.10.

Results::

  [INFO CTS-0901]  Latency 185.9 - 205.0 ps, skew 19.1 ps, largest slew at a register 37.9 ps, wire 8188 um
  [INFO RSZ-0032] Inserted 1223 hold buffers.
  Total           756576        254106           33.59%             0 /  0 /  0
  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  [INFO DRT-0199]   Number of violations = 0.

==================================== =========== ===========
Figure                               route_2     route_4
==================================== =========== ===========
Hold buffers after the tree          1,001       1,223
Row utilization after repair         78.2%       78.3%
Global route overflow                105 (1)     0, then 1
Detailed route faults                928         0
Clock tree latency (CTS estimate)    175-193 ps  186-205 ps
Clock skew (CTS estimate)            18.5 ps     19.1 ps
==================================== =========== ===========

(1) with the cut of 0.20, 0.15, 0.10 and 0.10.

The picture agg_partition_route_4.png shows the routed and filled partition,
supplies hidden. Detailed routing closed after nine rounds (3,402 faults in
the first). Fill placed 12,663 cells and kept the 280 taps. check_antennas
found nothing, as ASAP7 has no antenna rules.

agg_partition_route_4_congestion.png is the congestion map of the final
global route, drawn from its report: eight gcell edges at or next to full
use, all in the west half of the logic band, and detailed routing closed
with no fault there.

What is left open
-----------------

The whole global route ends without overflow, but the incremental route
around the six slew buffers leaves one track over at one gcell edge (12.5,
35.3 um, capacity 12, usage 12). The router's own estimate still puts 19.5%
of the die above what detailed routing can fill; the zero overflow rests on
the reduced cuts above, which detailed routing has borne out on this and
four earlier placements. Small changes to the placement move the count
between 0 and 4 tracks at the same kind of gcell, so the margin is thin.
Setup on the global routes reads -12.2 ps (TNS -44.4 ps) at SS without repair, and +33.3 ps after extraction at sign-off.
