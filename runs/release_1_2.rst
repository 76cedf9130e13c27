Release 1.2
===========

Release 1.2 is commit 50b0f41. It adds the 1 GHz grade of the combiner
(specification, section Speed grade 1 GHz): the late change's function,
built in from synthesis, closed at a 1000 ps core clock on release 1.1's
outline, pins, pin order and macro row. Release 1.1 stays as it is and stays
signed off. Later commits add this record, the DRC cover of the grade
(runs/drc_cover_1ghz.rst) and the documents, and change no layout.

Sign-off run
------------

``make signoff`` ran from a clean checkout of 50b0f41 in a folder of its own,
with the lock beside it, from 13:20 to 15:47 (146 minutes). The layouts of
all six configurations took the first 6 minutes. Every step passed::

  SIGNOFF PASS agg_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_partition_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS agg_partition_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  signoff steps: 29 passed, 0 failed

The 29 steps are the six whole sign-off runs, and for each of the three
designs (frozen, late change, grade) flat timing in every mode and corner,
the scan flush of all 104 chains, the drop sum and the SLVT share; the
landing check of the frozen and the grade's partition; the floorplan checks
and the four-state reset check of the frozen design and the grade; the
register files unmoved in the late change and in the grade; and the
comparison of release 1.1's outputs with its release run.

Release 1.1's four final DEFs, its netlists (synthesized and final) and the
flat timing outputs of the frozen design and the late change are the same
files as in release 1.1's run (``make release-1-1-unchanged``, 30 of 30
checksums), so release 1.1 is rebuilt unchanged from this commit.

The grade's DEFs, sign-off figures and flat timing outputs in this run are
the same as those of the working build in which the grade was closed
(runs/agg_partition_1ghz_signoff_1.rst, runs/agg_combiner_1ghz_signoff_1.rst).

Release bars
------------

``signoff run --release`` on both grade configurations, in the same
checkout after the run, on the same layouts::

  SIGNOFF PASS agg_partition_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF PASS agg_combiner_1ghz: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both reports say ``"release": true``, with the same figures as the run
above (setup +35.7 and +61.9 ps, hold +2.6 and +8.1 ps).

CI
--

``.ci/run`` with an empty HOME, which now also runs the lock, design and
bench checks of both grade configurations, passed on fresh clones of 50b0f41
(13 passed, 0 failed, 11.4 minutes), of e3a35c3 before it (10.6 minutes) and
of be74dd0, the last commit that changes a build rule (11.6 minutes).

The late change and the grade
-----------------------------

Release 1.1's late change at 1111 ps (its release run) against the grade at
1000 ps (this run). Both carry the late change's function. Setup is at SS,
hold at SS and FF, with 5% OCV and 35 and 8 ps of uncertainty. The flat
figures are scripts/flat_timing on the sign-off outputs of both levels, func
mode. TNS is 0 at every level and corner of both.

========================== ======================= =======================
Figure                     Late change, 1111 ps    Grade, 1000 ps
========================== ======================= =======================
Partition setup WNS        +38.5 ps                +35.7 ps
Partition hold, SS / FF    +3.8 / +2.7 ps          +11.6 / +2.6 ps
Top setup WNS              +82.9 ps                +61.9 ps
Top hold, SS / FF          +30.1 / +7.2 ps         +26.5 / +8.1 ps
Flat setup WNS             +36.4 ps                +35.0 ps
Flat hold, SS / FF         +17.2 / +2.6 ps         +26.3 / +2.6 ps
SLVT, partition / top      5.3% / 1.2%             1.3% / 2.3%
Cells placed, partition    18,884                  18,629
Cells placed, top          33,318                  32,554
Hold buffers, partition    1,223                   1,010
Hold buffers, top          2,535                   2,666
Rows after repair, part.   58.6%                   57.8%
Rows after repair, top     63.8%                   63.7%
Drop VDD, part. / top      0.58% / 1.33%           0.58% / 1.42%
Drop VSS, part. / top      0.88% / 1.72%           0.53% / 1.83%
Drop summed, VDD / VSS     1.90% / 2.60%           2.00% / 2.36%
Power, partition           67.1 mW                 71.8 mW
Power, whole block         277.8 mW                297.6 mW
========================== ======================= =======================

Rows after repair is the standard cells (filler, decap and taps left out)
over the core less the register files (5,005 um2) or the partitions
(10,278 um2). Power is the sign-off command's figure for the top's workload
run at the level's period; the whole block's counts the four partitions.
The drop and power figures take each register file at 8 mW and rest on its
typical-only view, so they are estimates, as are the paths through the
register files.

What stays open
---------------

No target of the grade stays open. Noted, not open:

- The hold margins at FF stay small: +2.6 ps in the grade's partition and
  flat, as in release 1.1's late change.
- The grade's partition starts at 52.6% utilization on release 1.1's core,
  against the 53% of the requirements, since the outline is held.
- The register file figures rest on the typical-only view and are
  estimates, and the locked ``macro_mw`` of 3.0 adds to the Liberty view's
  5 mW (8 mW a macro against the requirement's 3 mW).
- The bench is held as it is for the grade, so the mutant survivors of the
  late change's default draws get no new test (doc/verification.rst).
