Release 1.4
===========

Release 1.4 is commit d83aed7. It mends the STATUS snapshot in the top
(interface, section STATUS) and lays the top out again, once for the frozen
design and the late change, which share one top layout, and once for the
1 GHz base and its metal revision. No partition changes. Later commits add
this record and documents and change no layout.

Cause and mend
--------------

The core's start register ``pending`` clears one cycle after the start is
accepted on an idle core, and one cycle after the merge before it ends,
through ``launch = pending && !merge_running``. In that cycle ``pending`` is
1 and ``running`` is 0, and a snapshot captured then showed PENDING without
RUNNING until the next snapshot. BUSY was right throughout and no start was
lost. The snapshot now takes ``pending && running`` as PENDING and
``running || pending`` as RUNNING (commit 3b957f0). BUSY, which is XFER,
PENDING or RUNNING, keeps its value in every cycle, since ``launch`` sets the
merge running at the edge at which ``pending`` clears. Synthesis gives 14
more cells at the 900 MHz top (26,932 to 26,946) and 109 more at the 1 GHz
top (25,671 to 25,780).

The top bench's ``registers_status`` run polls STATUS back to back around
120 starts pending behind a merge whose final aggregate is held and released
0 to 12 cycles into the reads, and around 200 starts on an idle core with
``fab_clk`` at 1.8 core periods. On the RTL before the mend it fails::

  BENCH FAIL STATUS read 9 of 30 reads 80000005, PENDING without RUNNING
  (test registers_status, start behind a merge, repetition 36, seed 1,
  11718.605 ns, core cycle 10548)

With the first part taken out, the idle-core part alone fails with a read of
0x80000007. Both pass on the mended RTL, in the late change's patched bench
as well. The run joins the register test and the new checks, since the
sign-off command allows a bench twelve runs.

Layouts
-------

Both tops were laid out again by the committed flow from the mended
netlist, with no setting changed. The layouts of all eight configurations
took 7 minutes. The partitions' final DEFs and netlists are the same files
as before: release 1.1's partition and the late change's partition match the
checksums of release 1.1's run (``make release-1-1-partitions``). In each
grade the top's outline, 842 pins and four partition placements are the
same as in release 1.3's top (those tops rebuilt from 2c025a6, with 33,318
and 32,767 cells as recorded and the 900 MHz DEF matching release 1.1's
checksum, and the DEFs compared).

The new placements differ in their repair. The 900 MHz top has 32,615 cells
against 33,318, with about 1,000 fewer BUFx3, BUFx4 and BUFx12f and 552 scan
flops sized up to SDFHx2. The 1 GHz top has 32,459 against 32,767, and 1.5%
SLVT against 3.7%.

Sign-off run
------------

``make signoff`` ran in a build folder that started empty, from 06:00 to
10:25 (265 minutes), while the figure
records below, a CI run and two rebuilds of release 1.3's tops shared the
machine. It began at commit 4bc9a9c. The whole sign-off runs judge each
level's figures against runs/signoff.csv, and the figures of the late
change's top and of both 1 GHz tops were recorded there (``signoff run
--only slack,size,routing,design,constrained --record``, commit d83aed7)
before those runs started. The 900 MHz top's figures came from a whole run
with ``--record`` on the same layout; its power figure was kept, because
that run had no partition run beside it and counted no partition power. A
first record run of the 1 GHz top stopped in ``size`` and ``design``,
because the layout step of ``make signoff`` was writing the top's copy of
the partition views at that moment, and those two were run again. The
sign-off runs::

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

The metal revision's top stops in ``frozen`` as in release 1.3, tried again
with the same result (``frozen.start is the final layout itself``), so the
two 'tool:' rows stay in signoff/pending and ``make metal-only-check``
stands in: the top's outline, 842 pins and 47,915 components equal the
base's, and only M2 to M5 and V1 to V4 differ in its GDS.

Release bars
------------

``signoff run --release`` on the layouts of this run, one at a time after
it::

  SIGNOFF PASS agg_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_combiner_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_combiner_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report says ``"release": true``. Their figures equal the run's: setup
+63.9 ps and hold +8.9 ps at the 900 MHz tops, +52.8 ps and +7.0 ps at the
1 GHz base top. The partitions are release 1.1's and release 1.3's, which
passed the bars on the same layouts (runs/release_1_1.rst,
runs/release_1_3.rst). The metal revision's top was not run under the bars,
since its two 'tool:' rows are open and the bars take nothing open.

DRC cover
---------

The sign-off command's DRC alone, with further seeds, over every window of
both new tops that holds the top's own signal wires (``make drc-cover``,
runs/drc_cover_tops_1_4.rst). Every run passes, with markers only in the 16
rules that stock blocks break too, which the command does not judge:

============== ====== =========================== ==================
Top            Runs   Windows with own wires      Windows in all
============== ====== =========================== ==================
900 MHz        9      118 of 118                  196 of 459
Late change    9      118 of 118                  196 of 459
1 GHz base     9      117 of 117                  202 of 459
============== ====== =========================== ==================

The windows left unchecked lie inside the partitions, which did not change
and whose covers stand. The metal revision's top is checked by its sign-off
run's own draw alone.

Hand-off
--------

``make handoff`` in a clean checkout of d83aed7 with an empty build folder
(17 minutes, 6 threads) built the hand-off views of every level: 145 files
with their MD5SUMS list, 42 of them the metal revision's. Its eight final
DEFs are the files that the sign-off runs judged (same checksums), and its
GDS files equal them shape for shape (KLayout's layout comparison; only the
GDS header dates differ).

CI
--

``.ci/run`` with an empty HOME passed on a fresh clone of d83aed7 (14
passed, 0 failed) in 23.7 minutes, beside this run.

Figures
-------

Setup is at SS, hold at SS and FF, with 5% OCV and 35 and 8 ps of
uncertainty. Flat timing is ``make flat-timing``; every TNS is 0. "Before"
is release 1.1's run for the 900 MHz design and release 1.3's for the
grade, both reproduced by release 1.3's run.

=============================== ============ ============ ============ ============ ============
Figure                          900 MHz,     900 MHz,     1 GHz base,  1 GHz base,  Metal
                                before       release 1.4  before       release 1.4  revision,
                                                                                    release 1.4
=============================== ============ ============ ============ ============ ============
Top setup WNS, TNS              +82.9 ps, 0  +63.9 ps, 0  +72.6 ps, 0  +52.8 ps, 0  +52.8 ps, 0
Top hold, SS / FF               +30.1 / +7.2 +29.3 / +8.9 +26.0 / +6.0 +24.6 / +7.0 +24.6 / +7.0
Flat setup WNS, TNS             +32.6 ps, 0  +32.6 ps, 0  +51.8 ps, 0  +51.0 ps, 0  +51.0 ps, 0
Flat hold, SS / FF              +20.3 / +3.3 +20.3 / +3.3 +23.4 / +4.9 +23.4 / +4.9 +23.4 / +4.9
Late change flat, setup / hold  +36.4 /      +36.4 /
                                +17.2 / +2.6 +17.1 / +2.6
Flat fabric setup, hold SS / FF +302.5,      +335.0,      +129.1,      +201.4,      +201.7,
                                +33.6 / +9.1 +33.3 / +9.2 +26.0 / +5.9 +24.6 / +7.0 +24.6 / +7.0
Worst ingress setup             +252.5 ps    +248.1 ps    +126.8 ps    +185.2 ps    +185.6 ps
Worst egress setup              +87.1 ps     +60.8 ps     +78.5 ps     +61.4 ps     +61.7 ps
Worst slew at partition pins    not recorded 0.306 ns     0.274 ns     0.264 ns     0.264 ns
Top cells (SLVT share)          33,318       32,615       32,767       32,459       32,459
                                (1.2%)       (0.9%)       (3.7%)       (1.5%)       (1.5%)
Synthesized top cells           26,932       26,946       25,671       25,780       25,780
Top cell area                   6,553.6 um2  6,500.9 um2  6,561.4 um2  6,532.5 um2  6,532.5 um2
Top wire                        348,018 um   343,058 um   372,940 um   363,234 um   363,234 um
Drop VDD, top / sum             1.33 / 1.90% 1.32 / 1.90% 1.42 / 2.00% 1.42 / 2.00% 1.42 / 2.00%
Drop VSS, top / sum             1.71 / 2.60% 1.71 / 2.60% 1.84 / 2.65% 1.84 / 2.65% 1.84 / 2.65%
Power, whole block              277.7 mW     277.4 mW     297.7 mW     297.5 mW     297.5 mW
Top spares (share)              none         none         320 (0.98%)  320 (0.99%)  the base's
=============================== ============ ============ ============ ============ ============

Cells are the standard cells of the final DEF, fill and taps left out. The
drop and power figures take each register file at 8 mW and rest on its
typical-only view, so they are estimates, as are the paths through the
register files.

Open
----

- The metal revision's top: its frozen check and the goals that it
  measures stay as 'tool:' rows in signoff/pending, with ``make
  metal-only-check`` in their place, so that configuration gives ``SIGNOFF
  OPEN``. They were tried again in this run and once more after the DRC
  cover (``--only frozen,goals``), each time with the same ``frozen.start
  is the final layout itself``.
- The hold margins at FF stay small: +2.6 ps flat in the late change, +3.3
  ps flat in the frozen design, +4.9 ps flat in the grade.
- The sign-off run shared the machine, so its time is no measure of the
  flow's.
