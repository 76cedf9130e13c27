agg_partition, shared ties and macro clocks on the trunk
========================================================

Two causes of run route_1 were removed. The write mask pins of each macro now
share tie cells at the mouth of the slot, marked dont_touch so that repair
keeps them. The macro clock pins hang on the trunk of the register tree
through one buffer a pin at the slot mouth, so they are clocked ahead of the
flops that feed them. The hold margin fell from 15 to 8 ps, which left most
scan shift paths alone.

================================ =========== ===========
Figure                           route_1     route_2
================================ =========== ===========
Hold buffers after the tree      2,719       1,001
Macro inputs within 8 ps of hold 526         1
Overflow, stock cut 0.25         2,756       900
Overflow on M3 and M5            667         19
Setup slack, global routes       +8.7 ps     +12.4 ps
================================ =========== ===========

The vertical overflow at the slot mouths is gone. What is left is horizontal,
in single gcell columns of the west band that hold an M5 strap of the grid.
Each strap has a via stack to every rail of its net, and the M4 pads of the
stacks take about a fifth of the M4 tracks in that column::

  H 12 14 17.1000 18.2400 ... (capacity, usage, gcell corner in um)
  H 13 15 17.1000 16.5300
  H 12 14 27.9300 17.1000

With a cut of 0.20, 0.15, 0.10 and 0.10 on M2 to M5 the route counted 105
tracks, and detailed routing of the same placement left the band without a
fault. It did leave 928 faults, all on M4, V4 and M5 at the pin faces of the
three macros whose west edge stands 8 nm past an M5 track (x at 17.960,
55.640 and 93.320 um). Vias dropped there onto the pins ran into the macros'
own supply bars 48 nm inside the edge.

The run was not taken further. Antennas, fill and GDS were not run.
