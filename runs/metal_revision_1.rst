Metal revision of the 1 GHz base: saturating status counters
============================================================

The change makes both halves of each partition's ``stat_word`` stop at
0xFFFF within a merge (specification, section Release 1.3). It was made on
the base partition's routed, filled and landed database
(runs/agg_partition_1ghz_base_1.rst) by ``make metal``, which runs
flow/metal/saturation.tcl, the stock detailed route with antenna repair
off, the final report and the GDS, and then merges the base top around the
changed partition. The patched RTL (eco/metal/agg_partition.patch) was
synthesized again for equivalence. Sign-off, with ``--record``::

  figures: ... synth_cells=16059 cell_area_um2=2950.6 wire_length_um=1.704e+05 power_mw=71.944 period_ns=1
           setup_slack_ns=0.05336 hold_slack_ns=0.004938 ...
  SIGNOFF PASS agg_partition_1ghz_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

  SIGNOFF FAIL agg_combiner_1ghz_metal (not signed off): 28 passed; failed: frozen, goals; ...

The top's run passed every check but two. Its frozen check stopped with
``frozen.start is the final layout itself``: the metal revision leaves the
top's own layout as the base's, so its DEF has the base top's content, and
the command takes such a start for a mistake; a start in the router's own
database format cannot be read by the command. Its goals of zero cells
added, removed, resized or moved then have no figures. Both stand in
signoff/pending as rows that begin with 'tool:', so the configuration gives
SIGNOFF OPEN, and ``make metal-only-check`` stands in for them (below).
Setup and hold at the top are the base's (+72.6 ps, +26.0 / +6.0 ps).

The change
----------

Synthesis folds each counter's increment into its adder, so the script does
not look for one increment net. It traces each counter's logic back from
its 16 flops, keeps the cells that serve that counter alone, and gates
every net that enters them from the payload stage's valid register. From
the change's log::

  metal: count counter takes 2 pins of _04932_ (zero while invalid) through spare_08_nand2_0 and spare_08_inv_0
  metal: drop counter takes 1 pins of _06029_ (zero while invalid) through spare_06_nand2_0 and spare_06_inv_0
  metal: drop counter takes 1 pins of _04932_ (zero while invalid) through spare_11_nand2_0 and spare_06_inv_1
  metal: 16 spare cells used, 55 nets to route again

``_04932_`` is the valid register's output made positive, and ``_06029_``
is the duplicate flag ANDed with it, which the drop counter shares with the
output valid logic. Both are low while the valid register is low, so each
is ANDed with the counter's ``not_full`` (a NAND2 and an inverter).

=============================== ======================= =========================
Spare cell                      Cell                    Centre (um)
=============================== ======================= =========================
spare_08_nor4_0, _nor4_1        NOR4xp75                15.390 16.605, 13.878 16.875
spare_11_nor4_1                 NOR4xp75                13.878 15.255
spare_09_nor4_1                 NOR4xp75                13.878 20.925
spare_08_nand4_0                NAND4xp75               13.878 16.605
spare_08_nand2_0                NAND2x1                 14.796 16.335
spare_08_inv_0                  INVx2                   13.770 16.335
spare_10_nor4_0, _nor4_1        NOR4xp75                15.390 10.665, 13.878 10.935
spare_06_nor4_0, _nor4_1        NOR4xp75                15.390 14.175, 13.878 14.445
spare_10_nand4_0                NAND4xp75               13.878 10.665
spare_06_nand2_0                NAND2x1                 14.796 13.905
spare_06_inv_0, _inv_1          INVx2                   13.770 13.905, 13.986 13.905
spare_11_nand2_0                NAND2x1                 15.282 14.715
=============================== ======================= =========================

The first six rows (seven cells) serve ``stat_count_q``, the rest (nine
cells) ``stat_drop_q``. The
full list, with every free spare, is in the integration notes.

Nets and wire
-------------

The script rerouted 55 nets: the 32 counter flops' QN nets, which gain a
NOR4 load each, the ten detect nets, the gated nets and their middle nets,
the two entering nets, and the tie nets whose pins were taken off. The
sign-off's frozen check counts 106 nets whose wires differ from the base,
since the detailed router also moved some neighbours. Between the two
DEFs, 95 nets have a different wire length, 16 of them new, and they take
940.7 um more wire (4,250.8 um against 3,310.1 um). The longest new wires
are QN nets of counter bits at the far ends of the strip, up to 100 um on
a detour through the crowded strip.

Cells and layers
----------------

The frozen check of the metal configurations against the base partition
finds 0 cells added, removed, resized or moved, fill included, and the
base layers, pins, pin order and outline unchanged; the four goals of zero
pass. ``make metal-only-check``::

  DEF outline: the same (1)
  DEF pins: the same (612)
  DEF components: the same (30131)
  layer M2        (20/0): 2.5297 um2 in 1570 shapes differ, labels 0 and 0: differs, routing
  ...
  layer M5        (50/0): 0.6300 um2 in 89 shapes differ, labels 0 and 0: differs, routing
  8 fakeregfile_128x64 outlines, 704 M4 supply pins
  V4 cuts on the pins: 5632 before, 5632 after; per pin 8 to 8 before, 8 to 8 after; 0 pins lost cuts
  metal_only_diff: PASS, the revision changes M2 V1 V2 M3 V3 M4 V4 M5

Every other layer, V0 and the cells' own layers among them, is the same in
both streams. At the top, the same check finds the top's DEF unchanged
(46,746 components) and only M2 to M5 and V1 to V4 changed, in all four
placements of the partition. The check fails on a stream with one shape
added on ``active`` or V0, on a DEF with one cell moved, and, at the
partition, on a stream with one V4 cut taken off a register file's supply
pin.

Timing
------

Slack by class with the router's extraction at SS (flow/path_classes.tcl):

======================== =================== ===================
Class                    Base                Metal revision
======================== =================== ===================
``stat_count_q``         +305.4 ps           +242.0 ps
``stat_drop_q``          +312.4 ps           +243.6 ps
worst of the partition   +34.3 ps            +34.3 ps
======================== =================== ===================

The change took 63 and 69 ps of the 250 ps that the base kept, less than
the 170 ps estimated, since the detect starts at the counters' own flops
and overlaps the adder's carry. Sign-off gives the same worst setup as the
base (+53.4 ps) and hold of +12.4 / +4.9 ps at SS / FF (base +13.1 /
+4.9 ps).

Bench and equivalence
---------------------

The metal configurations run the patched bench (eco/metal/bench.patch,
doc/verification.rst). The partition's run: bench 15 of 15, coverage lines
199 of 199 and branches 49 of 49, mutants 28 of 30 and 19 of 20 in control
logic, with the survivors of the grade's draw; gate simulation passes every
run on the synthesized and the final netlist, ``duplicates`` among them.
Equivalence proves 4,100 of 4,100 registers' next states, 295 outputs and
1,168 register file inputs equal to the patched RTL's new netlist. Against
the base function the patched bench fails in ``duplicates``::

  BENCH FAIL PART0_STATUS at the end of the saturating merge: read of 030 returned 00040000, expected ffffffff

Across the levels
-----------------

``make flat-timing`` on the metal levels' sign-off outputs passes in every
mode and corner::

  mode     corner   setup_ps    hold_ps  pin_setup   pin_hold result
  func     slow         51.8       23.4       93.2       55.4 PASS
  func     fast        244.9        4.9      429.6       12.5 PASS

The scan flush passes on all 104 chains (longest 296, with 12 spare flops
in each partition and 20 at the top off the chains), the summed drop is
2.00% at VDD and 2.65% at VSS, the SLVT share 2.0% and 3.7%, the spare
check lists the 16 spares used and 176 free, and the landing joins are
checked by ``make metal-only-check`` as above.

.. image:: metal_revision_1.png

The picture (``make runs/metal_revision_1.png``) shows the base partition
with the 16 spare cells that the change uses.

Not checked here
----------------

- The counters' slack by class comes from the router's extraction.
- No mutant of the default draw falls in the saturation logic.
