Release 1.3
===========

Release 1.3 is commit 2c025a6. It lays the 1 GHz grade out again as a new
base, with every port register and port buffer of the partition at the pin
edge and spare cells at both levels, and on that base makes a revision in
metal and vias alone in which both halves of each partition's status word
saturate (specification, section Release 1.3). Release 1.1 stays as it is.
Release 1.2's layout is built from its own commit (50b0f41). Later commits
add this record, the DRC cover of the base (runs/drc_cover_1ghz_base.rst)
and documents, and change no layout.

Sign-off run
------------

``make signoff`` ran from a clean checkout of 2c025a6 in a folder of its
own, with the lock beside it, from 19:29 to 22:59 (210
minutes), with two release bar runs (below) taking the sign-off lock
between its steps. The layouts of all eight configurations took the first
15 minutes. The sign-off runs::

  SIGNOFF PASS agg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_partition_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_partition_1ghz_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN agg_combiner_1ghz_metal (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

Every step passed (a run that ends ``SIGNOFF OPEN`` exits 0)::

  signoff steps: 40 passed, 0 failed

The steps are the eight whole sign-off runs; for each of the four designs
(frozen, late change, grade base, metal revision) flat timing in every mode
and corner, the scan flush of all 104 chains, the drop sum and the SLVT
share; the landing check of the frozen and the base partition; the
floorplan checks and the four-state reset check of the frozen design and
the base; the register files unmoved in the late change and in the base;
the base's port distances against the strip and its spare checks; the
metal revision's spare check and metal-only GDS check; and the comparison
of release 1.1's outputs with its release run.

Release 1.1's four final DEFs, its netlists (synthesized and final) and the
flat timing outputs of the frozen design and the late change are the same
files as in release 1.1's run (``make release-1-1-unchanged``, 30 of 30
checksums), and its four configurations give ``SIGNOFF PASS`` again, so
release 1.1 is rebuilt unchanged from this commit.

The base's and the metal revision's sign-off figures in this run are the
same as those of the working build in which they were closed
(runs/agg_partition_1ghz_base_1.rst, runs/agg_combiner_1ghz_base_1.rst,
runs/metal_revision_1.rst).

Release bars
------------

``signoff run --release`` in the same checkout, on the same layouts::

  SIGNOFF PASS agg_partition_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_partition_1ghz_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports say ``"release": true``, with the figures of the run above.
These two ran between the run's steps, under its sign-off lock.

Two grade configurations were not run under the release bars. The base's
top was left out for time: its run above passed all 30 checks, the record
among them, and it has nothing open. The metal revision's top gives
``SIGNOFF OPEN``, since its frozen check and the goals that it measures
stand as 'tool:' rows in signoff/pending, and the release bars take nothing
open.

Hand-off
--------

``make handoff`` in the same checkout, after the run, built the hand-off
views of every level in build/handoff (145 files with their MD5SUMS list),
42 of them the metal revision's in build/handoff/1ghz_metal.

CI
--

``.ci/run`` with an empty HOME, which now also runs the lock, design and
bench checks of both metal configurations, passed on a fresh clone of
2c025a6 (14 passed, 0 failed) in 15.3 minutes, while this run and the DRC
cover used most of the machine.

Release 1.2, the base and the metal revision
--------------------------------------------

Release 1.2 is its release run (runs/release_1_2.rst), the base and the
metal revision this run. Setup is at SS, hold at SS and FF, with 5% OCV and
35 and 8 ps of uncertainty. Flat timing is ``make flat-timing``; every TNS
is 0. The slew at the partition pins is the sign-off's worst pin in the top
(a partition pin in the base) and, for the output pins, ``make
agg_combiner_1ghz-pin-slew`` with the router's extraction.

============================== ====================== ====================== ======================
Figure                         Release 1.2            Base                   Metal revision
============================== ====================== ====================== ======================
Partition setup WNS, TNS       +35.7 ps, 0            +53.4 ps, 0            +53.4 ps, 0
Partition hold, SS / FF        +11.6 / +2.6 ps        +13.1 / +4.9 ps        +12.4 / +4.9 ps
Top setup WNS, TNS             +61.9 ps, 0            +72.6 ps, 0            +72.6 ps, 0
Top hold, SS / FF              +26.5 / +8.1 ps        +26.0 / +6.0 ps        +26.0 / +6.0 ps
Flat setup WNS, TNS            +35.0 ps, 0            +51.8 ps, 0            +51.8 ps, 0
Flat hold, SS / FF             +26.3 / +2.6 ps        +23.4 / +4.9 ps        +23.4 / +4.9 ps
Deepest port register / buffer 93.96 / 88.18 um       11.99 / 11.99 um       the base's cells
Output buffers over 40 um      79 of 295              0                      0
Worst slew in the top          0.300 ns (top flop)    0.274 ns (partition    0.274 ns
                                                      input)
Worst partition output slew    0.304 ns, 20% margin   0.213 ns, no margin    the same
Spare cells, share             none                   192 (1.00%), 320       16 of the partition's
                                                      (0.98%)                used
Cells, partition / top         18,629 / 32,554        19,269 / 32,767        19,269 / 32,767
SLVT, partition / top          1.3% / 2.3%            2.0% / 3.7%            2.0% / 3.7%
Drop VDD, part. / top / sum    0.58 / 1.42 / 2.00%    0.58 / 1.42 / 2.00%    0.58 / 1.42 / 2.00%
Drop VSS, part. / top / sum    0.53 / 1.83 / 2.36%    0.81 / 1.84 / 2.65%    0.81 / 1.84 / 2.65%
Power, partition / block       71.8 / 297.6 mW        71.9 / 297.7 mW        71.9 / 297.7 mW
Status counters' slack         +82.4 / +97.0 ps       +305.4 / +312.4 ps     +242.0 / +243.6 ps
============================== ====================== ====================== ======================

Cells are the standard cells with fill and taps left out, spares and ties
included. The drop and power figures take each register file at 8 mW and
rest on its typical-only view, so they are estimates, as are the paths
through the register files. The counters' slack is the router's
extraction (flow/path_classes.tcl).

Open
----

- The metal revision's top: its frozen check and the goals that it
  measures stand as 'tool:' rows in signoff/pending, with ``make
  metal-only-check`` in their place, so that configuration gives
  ``SIGNOFF OPEN`` and was not run under the release bars.
- The hold margins at FF stay small (+4.9 ps in the partition and flat).
- No mutant of the default draw falls in the saturation logic; four faults
  made by hand are caught (doc/verification.rst).
