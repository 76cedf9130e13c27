agg_combiner, placement with the channels kept free of cells
============================================================

The trial global route of agg_combiner_place_4 overflowed 886 tracks, nearly
all of them horizontal, where the channels between the partitions open onto
the spine. Over the partitions only M7 is open, and M7 runs north to south, so
a cell in a channel reaches the spine by the channel's own horizontal tracks
alone. About 250 cells stood along each channel, most of them egress buffer
flops pushed out of the spine, some as far as 100 um from it.

The macro placement hook now cuts the rows in both channels back to the
spine, so that no cell is placed there::

  channels: 37 rows cut back to the spine

A placement blockage over the channels was tried first and stopped detailed
placement, because the taps and end caps of the channel rows lay under it.

================== =============== ===============
Figure             place_4         place_5
================== =============== ===============
Standard cells     32,588          30,493
Buffers            5,401           3,429
Cell area          6,383 um2       6,182 um2
Setup WNS (SS)     +14.4 ps        +46.4 ps
Setup TNS (SS)     0 ps            0 ps
Hold WNS (FF)      +2.4 ps         +2.4 ps
Trial global route 886 overflow    20 overflow
================== =============== ===============

The netlist and all other settings are those of agg_combiner_place_4. The
spine now holds every cell of the top, at 78% of its area. Without the long
wires into the channels, repair needed 1,972 fewer buffers. The 20 remaining
overflows are single tracks in the spine near the ends of the partitions' pin
groups.

The floorplan and placed-design checks passed.
