Partition landing stage 1
=========================

Release 1.0 left the top's sign-off open on DRC rule M4.W.3 ("M4 vertical
width may not be an even integer multiple of its minimum width"), frozen and
late change alike: 1,276 markers in the default draw of windows, every one on
a partition V4 landing over a register file's M4 supply pin. The grid
generator joins the macro grid's M5 straps to those pins with a two-cut via
(``VIA45_1_2_58_58``) whose M4 landing is the whole crossing, 0.12 x 0.096 um.
Inside the partition the register file's LEF pin merges with it and the
partition's own check passes; the top's check reads the register file with no
layout, so the landing stands alone and is 0.096 um tall, four times the
minimum width.

Fix
---

``flow/agg_partition/landings.tcl`` runs on the routed partition
(``5_3_fillcell.odb``) and writes the database that the final steps read
(``5_route.odb``). It finds each register file's M4 supply pins from the
placed macros, then every M4-M5 via of the supply nets whose origin lies
inside one of them, and replaces it by ``VIA45_1_2_58_58_landing``: the same
two cuts and M5, with the M4 landing cut to 0.12 x 0.024 um. The pin's centre
lies 0.012 um below an M4 track, so the new via is placed on that track and
its landing lies inside the pin with its edges on the 0.024 um grid. The
choice is derived in the specification (Physical plan, Register file supply
joins). The stage touches nothing else: the DEF that the final steps write
differs from release 1.0's only in the 2,816 via lines and the one new via
definition, and the netlist, the abstract and the three timing views are the
same files byte for byte. Of the SPEF's values, two coupling capacitances
differ in the sixth digit.

::

  landings: 2816 vias on register file pins, V4 cuts 5632 before and 5632 after

.. image:: agg_partition_landings_1.png

The picture (``make runs/agg_partition_landings_1.png``) shows the same two
M5 straps over the foot of the west-most register file in the stage's input
and output streams. The register file has no layout, so its pins are drawn
from its LEF as outlines.

Check
-----

``make agg_partition-landings-check`` streams the stage's input and output
databases as the final GDS is streamed and compares them layer by layer
(``scripts/metal_only_diff``). Every layer is the same but M4 and V4, whose
differences all lie inside the eight register files' outlines. M5 is the same
after merging, because the vias' M5 lies inside the straps. The DEFs written
from the two databases hold the same outline, the same 32,009 components
(every cell, register file, tap and filler, with master, place and
orientation) and the same 612 pins.

::

  DEF outline: the same
  DEF components: the same (32009)
  DEF pins: the same (612)

  layer M4      (40/0): 5632 differing shapes, 0 outside the outlines, 0 labels: differs inside the outlines only
  layer V4      (45/0): 11264 differing shapes, 0 outside the outlines, 0 labels: differs inside the outlines only
  layer M5      (50/0): 0 differing shapes, 0 outside the outlines, 0 labels: same
  V4 cuts on the pins: 5632 before, 5632 after; per pin 8 to 8 before, 8 to 8 after; 0 pins lost cuts
  M4 landings on the pins after, by height: 2816 of 24 nm
  metal_only_diff: PASS

The check was seen to fail once on a bad input, the late change's partition
GDS given as the stage's output, whose changed cells differ on the front-end
layers and M1 to M3 outside the register files:

::

  layer gcut    (10/0): 540 differing shapes, 540 outside the outlines, 0 labels: differs outside the outlines
  layer active  (11/0): 1772 differing shapes, 1772 outside the outlines, 0 labels: differs outside the outlines
  metal_only_diff: FAIL: the streams differ where a metal-only change of the supply joins may not reach

Given the late change's DEF as the stage's output, it stops at the
components:

::

  metal_only_diff: FAIL: the DEFs' components differ

Figures
-------

================================ ======================= =======================
Figure                           Release 1.0             After the stage
================================ ======================= =======================
M4 landing on a pin              0.12 x 0.096 um         0.12 x 0.024 um
V4 cuts per pin                  8 (5,632 in all)        8 (5,632 in all)
Top, M4.W.3 markers, seed 0      1,276                   0
Top, other rules' markers        86,630 in 16 stock      the same, rule by rule
                                 rules
Partition drop, VDD / VSS        0.576% / 0.884%         0.576% / 0.884%
Partition DRC, seed 0            pass                    pass
================================ ======================= =======================

The top's figures come from a DRC run of the top with the default draw
(seed 0) on the new layout, against the 1.0 run of the same seed: the same 92
windows, no M4.W.3 marker, and each of the 16 stock rules with the same count
(they are not judged). The drop figures come from the whole sign-off runs of
release 1.0 and of the partition after the stage; they agree to five digits,
since the worst points lie in the logic band. The DRC cover of the windows
that the stage changed is in runs/drc_cover_3.rst.
