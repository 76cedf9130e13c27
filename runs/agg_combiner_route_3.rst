agg_combiner, supply grid and partition merge after the first sign-off run
==========================================================================

The first whole sign-off run of the top (agg_combiner_signoff_1) failed ir,
lvs and drc on the layout of agg_combiner_route_2. All three came from the
top's own layout and are mended here.

Short in the merged GDS
-----------------------

The layout-versus-database check found one short::

  fail shorts: 1 shorts: VDD to VSS to _00010_ to _00041_ (the database has no metal on M4 at 153.852 150.900 um)

The partition's DEF and the top's DEF both define a via named
``VIA45_1_2_58_58``, with an M4 enclosure of 0.12 x 0.096 um in the partition
and 0.104 x 0.024 um at the top. The GDS merge joins cells by name, so the
top's via cell took the partition's M4 as well, and that M4 reached the
signal wires beside the M2 to M5 supply stacks of the spine. The same cell
gave the drc markers on M4 (bends, spacing and width, 16,596 markers in the
spine). The top now merges a copy of the partition's GDS whose via cells
carry the partition's name (``flow/agg_combiner/partition_gds.py``, made with
the copy of the views). After the change the top's via cell holds its own
shapes alone, and lvs passed.

Supply stacks
-------------

The M5 to M8 stacks in the spine had M6 landings as tall as the M8 strap and
one V7 row more than V6, which broke two rules::

  fail rule/M6.W.2: 130 of 'Max. vertical width of M6 : 640nm'
  fail rule/V7.M7.EN.1: 30 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'

The stacks are now held to eight rows of cuts.

Static drop
-----------

With the bumps as sources (21 points on VDD and 24 on VSS, from
``scripts/bump_sources``), the drop at the partitions was several times the
top's share of 2.0%::

  fail drop/VDD: 11.544 % (at most 2), 80.8 mV at u_part3 (208.197, 38.737)
  fail drop/VSS: 8.7589 % (at most 2), 61.3 mV at u_part3 (208.197, 38.353)

Of the 277 mW of the workload, 268 mW is drawn by the four partitions through
their M6 pins, and each bump lands on one M9 strap. A drop estimate of the
grid alone, with the partitions' power and the same layer resistances, was
most sensitive to M9, then to M8 and the M7 straps over the partitions. M8
and M9 now carry 2 um straps at a 6 um pitch, the densest that the deck
allows, and the M7 straps over the partitions stand at 5.4 um in place of
10.8 um.

========================== ============ ============
Figure                     route_2      route_3
========================== ============ ============
M8 and M9 straps           1.6 / 20 um  2.0 / 6 um
M7 straps, partitions      10.8 um      5.4 um
Drop, VDD                  11.54%       2.30%
Drop, VSS                  8.76%        2.65%
lvs shorts                 1            0
Setup WNS, func (SS)       +88.9 ps     +62.0 ps
Hold WNS, every mode (FF)  +7.9 ps      +7.0 ps
Standard cells             34,062       34,803
Cell area                  6,533 um2    6,597 um2
Overflow, global route     0            0
Detailed route             0            0 violations
========================== ============ ============

Setup at SS came out 27 ps lower, on the final merge's key compare from
``g_side[2].u_buffer.head_key[1]`` to ``u_merge.take_record[67]``. A trial
with the same straps and full stacks gave +99.1 ps at SS and +8.3 ps of hold
at FF, so the spread is that of placement and repair, not of the grid.

In the picture (agg_combiner_route_3.png) the M8 and M9 straps now cover
nearly the whole die.

Open
----

* The drop remains over the 2.0% share. Nearly all of the current is the
  partitions' own run power of 67.1 mW each, in which every register file
  counts at the 8 mW of its Liberty view and not at the 3 mW that the
  specification takes. A scratch run of power and ir on this layout, with
  each partition at 27.3 mW (its own run less 8 x 5 mW of register file),
  read 1.18% on VDD and 1.09% on VSS.
* drc on this layout, on 92 of the die's 459 windows, kept one rule::

    fail rule/M4.W.3: 1276 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (182.12, 52.90) in agg_combiner

  Every marker lies inside a register file's outline within a partition, on
  the partition's M4 via landings over the register file's M4 supply pins.
  The partition's own run takes the register file by its LEF pins and passes
  them (see agg_combiner_signoff_1).
