Release 1.0
===========

Release 1.0 is commit c41f7e9. ``make signoff`` ran once from a clean
checkout of it, rebuilding both levels and the late change from the sources
to GDS and running every step, in 93 minutes (15:31 to 17:05 at six
threads):

::

  SIGNOFF PASS agg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN agg_combiner (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF OPEN agg_combiner_eco (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults
  signoff steps: 18 passed, 0 failed

Steps of make signoff
---------------------

=================================== ========= =================================================
Step                                Outcome   Figures
=================================== ========= =================================================
layouts (both levels, late change)  built     partition, top and late change to GDS
sign-off, agg_partition             PASS      29 checks; setup +33.3 ps, hold +6.7 / +3.3 ps
                                              (SS / FF), drop 0.88%
sign-off, agg_combiner              OPEN      29 passed, drc open on the 'tool:' row; setup
                                              +82.9 ps, hold +30.1 / +7.2 ps, drop 1.71%
flat timing                         pass      setup +32.6 ps, hold +20.3 / +3.3 ps, every mode
scan flush                          pass      104 chains, longest 296
DRC stand-in                        pass      1,276 M4.W.3 markers, each on a register file pin
IR drop, both levels                pass      VDD 1.90%, VSS 2.60% (limit 3%)
SLVT share                          pass      partition 5.3%, top 1.2%
floorplan, partition                pass      610 pins west, in order; 16 chains, longest 256
floorplan, top                      pass      channels 9.99 um; 40 chains, longest 296
four-state reset                    pass      no control output unknown after reset
sign-off, agg_partition_eco         PASS      30 checks; setup +38.5 ps, hold +3.8 / +2.7 ps;
                                              1.76% of cells changed
sign-off, agg_combiner_eco          OPEN      29 passed, drc open on the same row
flat timing, late change            pass      setup +36.4 ps, hold +17.2 / +2.6 ps, every mode
scan flush, late change             pass      104 chains, longest 296
DRC stand-in, late change           pass      1,276 markers, each on a register file pin
IR drop, late change                pass      VDD 1.90%, VSS 2.60%
macros unmoved, late change         pass      8 register files unmoved
SLVT share, late change             pass      partition 5.3%, top 1.2%
=================================== ========= =================================================

Every recorded figure came out within 2% of runs/signoff.csv (the record
check passed at each level). The DEFs are the same, byte for byte, as those
of the clean build of c8b2de5 for the frozen design and as those of the
record run for the late change.

The top's sign-off stays open on one row of signoff/pending, whose reason
starts with 'tool:':

::

  agg_combiner:drc:rule/M4.W.3      tool: all 1,276 markers lie inside register file outlines ...
  agg_combiner_eco:drc:rule/M4.W.3  the same for the late change's top

The command draws a register file's pins only where the register file stands
in the top's own netlist, so inside a partition it judges the partition's M4
via landings alone. The partition's own run draws them and passes. This run
tried the row again, with signoff 1.6d, and found the same 1,276 markers.
scripts/nested_pin_markers stands in: every marker lies on a register file
pin.

Hand-off
--------

``make handoff`` in the same checkout, after the run, gathered 63 files in
build/handoff (25 s, the views being built already): for the partition, the
top and each of them in the late change, the GDS, DEF, database, LEF,
Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode with the
port budgets, the pin order with each partition, the two patches of the late
change, and MD5SUMS. doc/integration.rst lists each file.

Release bars
------------

``signoff run --release`` was run on the frozen partition and on the late
change's partition, in a clean checkout of b8de384 built by its own
``make signoff`` and then brought to c41f7e9, which changes only
runs/signoff.csv and the DRC cover's seeds (the layouts are the same, DEF for
DEF):

::

  SIGNOFF PASS agg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both runs' report.json say ``"release": true``. They took 17 and 18 minutes
at four threads beside the release run.

The top's release bar cannot pass while the 'tool:' row above stands, since a
release allows no open item; it was not run.

The run before
--------------

The same ``make signoff`` from a clean checkout of b8de384 (97 minutes) gave
16 steps passed and 2 failed: the late change's partition failed its record
check on ``eco_cells_changed_pct`` (1.7634 against the 1.5834 recorded before
the clock-leaf fix), and the late change's top failed ``levels`` on it. The
record was written again by a whole run with ``--record`` on the same layout
(SIGNOFF PASS, 29 checks), and that is the only change to c41f7e9 that
``make signoff`` reads. An earlier start from 2bc0752 was stopped in its second
step: the first had failed its lock check, because the locked limits that
the check compared with, beside that checkout, were an older copy. CI's bench step failed
on 2bc0752 (the top's outline goal needs the layout), which b8de384 mended.

DRC over the whole die
----------------------

runs/drc_cover_1.rst: all 88 windows of the frozen partition (19 seeds, every
run passed), all 38 windows of the late change's partition that differ from
the frozen one (3 seeds, every run passed), and 197 of the top's 459 windows,
112 of the 116 that hold the top's own wires (9 seeds, each open only on the
'tool:' row with every marker on a register file pin). Four top windows at
the ends of the north partitions' pin fields stay unchecked.

Completed after the release, on the same layouts (runs/drc_cover_2.rst):
all 88 windows of the late change's partition (17 seeds, every run passed)
and all 116 of the top's own-wire windows, 369 of its 459 (39 seeds, each
open only on the 'tool:' row, the stand-in passing).

CI
--

``.ci/run`` with an empty HOME in a fresh clone of c41f7e9: "12 passed, 0
failed" in 9 minutes 13 seconds, beside the release run. The same passed on
b8de384 in 8 minutes 48 seconds.

Open
----

* The top's drc row M4.W.3, for the frozen top and the late change's top, a
  fault of the sign-off command; the stand-in passes. The top is therefore
  not signed off (SIGNOFF OPEN), and its release bar was not run.
* Four of the top's own-wire windows were never drawn by the DRC seeds at
  the release; later runs on the same layouts drew and passed them
  (runs/drc_cover_2.rst).
* The locked partition limit macro_mw = 3.0 adds to the register file's
  Liberty power (8 mW a macro where the requirement takes 3 mW); the drop
  passes even so.
* Hold margins are small: +3.3 ps at FF in the frozen partition, +2.7 ps at
  FF in the late change's partition, +2.6 ps flat at FF for the late change.
* Timing, power and drop through the register files rest on their
  typical-only view and are estimates.
