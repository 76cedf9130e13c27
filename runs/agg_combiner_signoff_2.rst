agg_combiner, whole sign-off after the reset fix of the checks and the bump pads
=================================================================================

Both levels were rebuilt from the sources of commit 35491de by ``make
layouts``. The partition's netlist, GDS and views came out byte for byte as
before, and so did the top's DEF and netlist. The partition was then run
whole (SIGNOFF PASS, 28 checks, the same figures as
agg_partition_signoff_2) and the top whole with ``--record``.

::

  SIGNOFF OPEN agg_combiner (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=277.73 period_ns=1.111 setup_slack_ns=0.082943 hold_slack_ns=0.007195 ...

Gate simulation
---------------

From the random starts seed1 and seed3 every run had stopped at 1 ns on the
partition assertions ``ring_overflow`` and ``credit_overflow``. At power-up
the top's ``part_rst_n`` register and the partition's reset register hold
random values, so the assertions judged state that no reset had yet
cleared. They now hold from the first reset that reaches the partition. The
flag that arms them is simulation only, and the partition's netlist kept its
checksum. All 24 runs pass from every start::

  PASS  gatesim      24 of 24 items passed

Static drop
-----------

Each bump of the 40 um array was a single feed point on the nearest M9
strap. A bump pad of 16 um covers two to three M9 straps of its rail, which
is now modelled by feed points 2 um apart along every such strap under the
pad (399 points on VDD, 448 on VSS, in signoff/agg_combiner.bumps.toml from
``make agg_combiner-bumps``). The layout is unchanged, and the partitions
still count at their own run's 67.1 mW each.

========== ================= ================= ======
Rail       One point a bump  16 um pad         Limit
========== ================= ================= ======
VDD        2.30%             1.33% (9.3 mV)    2.0%
VSS        2.65%             1.71% (12.0 mV)   2.0%
VDD, sum   2.87%             1.90%             3.0%
VSS, sum   3.54%             2.60%             3.0%
========== ================= ================= ======

The sums add the partition's own drop (0.58% and 0.88%), from ``make
ir-sum``.

DRC
---

The one open rule is unchanged: 1,276 markers of M4.W.3, each on the
partition's M4 via landing over a register file's 0.096 um supply pin. The
top's deck run draws the pins of the register files only where they stand
in the top's own netlist, so inside a partition the landings are judged
alone. The partition's run draws those pins and passes. It stays in
signoff/pending as a 'tool:' row. ``scripts/nested_pin_markers`` stands in:
it maps every register file pin through the partition's and the top's
placements and holds each marker of the rule to one of them::

  M4.W.3: 1276 markers, 9536 M4 pin shapes of 8 fakeregfile_128x64 in each of 4 agg_partition
  nested_pin_markers: PASS: every M4.W.3 marker lies on a fakeregfile_128x64 M4 pin

It was seen to fail on a marker moved off the pins, on an unreadable line,
on a missing file and on a layer with no pins.

Checks across the levels
------------------------

======================== ====================================================
Check                    Result
======================== ====================================================
Flat timing, every mode  setup +32.6 ps (func, slow), hold +3.3 ps (fast)
Scan flush               104 chains, longest 296, 328 shift cycles
Drop, both levels        1.90% (VDD), 2.60% (VSS) against 3%
SLVT share               partition 5.3%, top 1.2%
Floorplan, both levels   pass (partition 55.4% placed, 1.396:1)
Four-state reset check   pass (592 core and 292 fabric cycles)
======================== ====================================================

Open
----

* The top's drc item, a fault of the command, as above.
* The deck ran on 92 of the die's 459 windows.
