agg_partition, first global route after the clock tree
======================================================

The placed partition of run place_4 was given a clock tree and hold repair
and then routed globally with the stock capacity cut of 0.25 on M2 to M5. The
route overflowed 2,756 tracks, four times the trial route of the placement::

  M2              119630         57466           48.04%             5 /  0 / 796
  M3              185295         94732           51.12%             0 /  4 / 388
  M4              140922         95333           67.65%             4 /  0 / 1293
  M5              179859         67528           37.54%             0 /  3 / 279
  Total           625706        315059           50.35%             9 /  7 / 2756
  [INFO GRT-9011] Tightest area (17.1, 33.1) (19.4, 35.3) um: 123% of what detailed routing can fill; 18.8% of the die is above 100%.

The picture (agg_partition_route_1.png) shows the congestion markers over the
layout. They fall in three places.

* The mouths of the pin slots, on M3 and M5. A 4.2 um slot has about 150
  vertical tracks after the cut, and each macro brings 147 signal wires down
  it. The floorplan gives each of the 512 write mask pins a tie cell of its
  own, and the placement repair splits any shared tie again (RSZ-9912, 504
  ties added), so 64 more wires climbed every slot.
* The strip between the macro row and the north die edge, where the ideal
  clock and the shared address and enable nets ran from macro to macro.
* The west half of the logic band, on M2 and M4. Every port net, both 256 bit
  record buses and the hold buffers of the input ports cross it.

Hold repair after the tree inserted 2,719 buffers and took the rows of the
band to 82%. Half of them padded macro inputs. The macro clock pins hung
beside the nearest leaf of the register tree, and the 35 um wire up the slot
to the clock pins at the top of the macro added about 50 ps at FF, so the
macro clock came 20 to 40 ps after the flops that feed it, against 50 ps of
hold on every input.

============================ ===============
Figure                       Value
============================ ===============
Hold buffers after the tree  2,719
Row utilization after repair 82.0%
Overflow (stock cut 0.25)    2,756
Setup slack, global routes   +8.7 ps
============================ ===============

Detailed routing was not run on this placement.
