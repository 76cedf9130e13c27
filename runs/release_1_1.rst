Release 1.1
===========

Release 1.1 is commit b816cdd. It adds one metal-only stage to the routed
partition, which redraws the V4 joins onto the register files' supply pins
so that they are legal without the register files' own metal
(runs/agg_partition_landings_1.rst). The RTL, the constraints and every
layout step before the routed partition are those of release 1.0 (commit
c41f7e9, which stays buildable). ``make signoff`` ran once from a clean
checkout of b816cdd, rebuilding both levels and the late change from the
sources to GDS and running every step, in 152 minutes (01:04 to 03:36 at
six threads, taking turns with the release bars' runs below and beside the
DRC cover's runs):

::

  SIGNOFF PASS agg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff steps: 17 passed, 0 failed

Steps of make signoff
---------------------

=================================== ========= =================================================
Step                                Outcome   Figures
=================================== ========= =================================================
layouts (both levels, late change)  built     partition, top and late change to GDS; the
                                              landing stage moved 2,816 vias
sign-off, agg_partition             PASS      29 checks; setup +33.3 ps, hold +6.7 / +3.3 ps
                                              (SS / FF), drop 0.88%
sign-off, agg_combiner              PASS      30 checks; setup +82.9 ps, hold +30.1 / +7.2 ps,
                                              drop 1.71%; DRC 0 markers judged (92 windows)
flat timing                         pass      setup +32.6 ps, hold +20.3 / +3.3 ps, every mode
scan flush                          pass      104 chains, longest 296
landing check                       pass      only V4 and M4 differ, inside the register files;
                                              8 cuts a pin before and after; landings 24 nm
IR drop, both levels                pass      VDD 1.90%, VSS 2.60% (limit 3%)
SLVT share                          pass      partition 5.3%, top 1.2%
floorplan, partition                pass      610 pins west, in order; 16 chains, longest 256
floorplan, top                      pass      channels 9.99 um; 40 chains, longest 296
four-state reset                    pass      no control output unknown after reset
sign-off, agg_partition_eco         PASS      30 checks; setup +38.5 ps, hold +3.8 / +2.7 ps;
                                              1.76% of cells changed
sign-off, agg_combiner_eco          PASS      30 checks; DRC 0 markers judged
flat timing, late change            pass      setup +36.4 ps, hold +17.2 / +2.6 ps, every mode
scan flush, late change             pass      104 chains, longest 296
IR drop, late change                pass      VDD 1.90%, VSS 2.60%
macros unmoved, late change         pass      8 register files unmoved
SLVT share, late change             pass      partition 5.3%, top 1.2%
=================================== ========= =================================================

Every recorded figure came out within 2% of runs/signoff.csv (the record
check passed at each level), so the record was not written again. No timing
figure moved: the netlists, the abstracts and the timing views are the same
files as release 1.0's, the partition's SPEF differs in two coupling
capacitances in the sixth digit, and flat timing's outputs
(``clock_arrival.txt``, ``clock_slack.txt``, ``port_slack.txt``) are the same
files as in release 1.0's run. The DEFs of this run are the same, byte for
byte, as those of the build in which the release bars were run.

Release bars
------------

``signoff run --release`` was run on all four configurations in the working
checkout, whose sources, layout scripts and sign-off configuration were those
of b816cdd, on layouts whose DEFs are the same as this run's:

::

  SIGNOFF PASS agg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each report.json says ``"release": true``. The runs took turns with this
run's own sign-off runs, one at a time at six threads, between 00:37 and
02:50.

Before and after
----------------

=========================================== ======================== ========================
Figure                                      Release 1.0 (c41f7e9)    Release 1.1 (b816cdd)
=========================================== ======================== ========================
Top DRC, M4.W.3 markers (default draw)      1,276, open ('tool:')    0
Top sign-off, frozen / late change          OPEN / OPEN              PASS / PASS
Release bars passed                         2 of 4 (partitions)      4 of 4
M4 landing on a register file pin           0.12 x 0.096 um          0.12 x 0.024 um
V4 cuts per pin (all 704 pins)              8                        8
Partition drop, VDD / VSS                   0.576% / 0.884%          0.576% / 0.884%
Drop of both levels, VDD / VSS              1.90% / 2.60%            1.90% / 2.60%
Landing check (exclusive-or of the streams) none                     pass: V4 and M4 differ
                                                                     inside the register files
                                                                     only
signoff/pending rows                        2 ('tool:')              0
=========================================== ======================== ========================

Hand-off
--------

``make handoff`` in the same checkout, after the run, gathered the same 63
files as in release 1.0, in 31 seconds. Comparing the MD5SUMS lists of both
releases, ten files differ: the partition's GDS, DEF, database and SPEF, the
same four of the late change's partition, and the GDS of both tops. The
netlists, abstracts, timing views, SDC files and the pin order are the same
files. doc/integration.rst says so.

CI
--

``.ci/run`` with an empty HOME, on a fresh clone of b816cdd: 12 passed,
0 failed, in 9 minutes (beside the runs above).

Repeat on a later commit
------------------------

``make signoff`` ran again from a clean checkout of 054b576, which adds the
records, the DRC cover's last runs and the landing check's comparison of the
DEF sections to b816cdd. It took 88 minutes, the layout steps under four of
them, since their inputs had not changed:

::

  SIGNOFF PASS agg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff steps: 17 passed, 0 failed

The four final DEFs and flat timing's outputs are the same files as in the
run of b816cdd, and the landing check found the DIEAREA, COMPONENTS (32,009)
and PINS (612) sections of both DEFs the same.

What stays open
---------------

Nothing that the requirements set stays open. The DRC runs again over the
windows that the landing stage changed were made after the release commit, on
the layouts of this run, and all pass (runs/drc_cover_3.rst): the 44 register
file windows of each partition, the 1,276 markers of the late change's top and
all 17,678 markers of the frozen top's 1.0 runs, none of them found again.

The locked limit ``macro_mw`` (3.0) still adds to the register file's Liberty
view (5 mW), so each is taken at 8 mW against the requirement's 3 mW, and the
drop passes anyway. The hold margins at FF stay small (+2.7 ps in the late
change's partition, +2.6 ps flat for the late change), and figures through
the register files rest on their typical-only view and are estimates.
