DRC over the whole die, completed
=================================

This record completes runs/drc_cover_1.rst, whose method it keeps: each run
is the sign-off command's drc check alone (``--only drc``) with its own seed
and its own ``--out``, scripts/drc_cover reads the windows that each run cut,
every marker by rule and each run's verdict, and ``make drc-cover`` repeats
the runs (the seeds are in the Makefile). The layouts are those of release
1.0 (commit c41f7e9): the three DEFs checked here have the same content as
those of the clean release build, and the three GDS files hold the same
shapes on every layer as the release build's (exclusive-or of each pair,
none left). All runs used signoff 1.6d: 6 or 7 threads for the top, two
top runs side by side for the last 26, and 4 to 6 threads for the
partitions.

Result
------

============ ================================= =====================
Level        Seeds                             Windows checked
============ ================================= =====================
Partition    0 1 11 107 27 50 74 21 30 55 89   88 of 88
             103 17 34 52 53 62 98 169
Late change  0 101 106 11 107 7 50 49 128 52   88 of 88, among them
             75 97 147 9 53 56 169             all 38 that differ
                                               from the frozen
                                               partition
Top          0 3 6 10 11 34 38 1 32 59 62 60   369 of 459, and all
             68 45 50 40 42 53 43 49 48 54 57  116 that hold the
             27 29 33 36 55 56 61 65 71 70 28  top's own signal wires
             31 35 39 47 64
============ ================================= =====================

- Partition: unchanged from runs/drc_cover_1.rst (19 runs, every one
  passed).
- Late change's partition: 14 further runs (11 to 169 above) took its cover
  from 53 to 88 of 88 windows. Every one of its 17 runs passed, each in 177
  to 258 s.
- Top: 4 further runs (59, 62, 60, 68) drew the 4 own-wire windows that had
  stayed unchecked (10,13; 10,14; 16,13; 16,14), which completed the cover
  that the requirement asks of the top (116 of 116, 230 of 459). 26 more
  runs (45 to 64 above), picked for the windows at the partitions' edges
  and in the channels, took the top to 369 of 459. Each of the 39 runs ended
  open on the pending rule M4.W.3 alone; the 30 new runs took 667 to 794 s
  each.
- No rule beyond M4.W.3 failed at any level, so no layout script changed and
  no level was rebuilt.

The seeds come from probes, as before: a run was started with each seed,
stopped once its windows were cut, and its windows were read from the cut
GDS; the seeds were then picked greedily, most new windows first. On the late
change's partition seeds 1 to 210 were probed. Its upper rows (4 to 7, the
register-file row and above) hold few of its signal wires and come up rarely,
and window 10,5, at the east end of that row, with no signal wire, was drawn
by seed 169 alone, as on the frozen partition. On the top, seeds 42 to 71
were probed beyond the 24 of the first record; the probes of 58 and 67 were
stopped while their last window was being cut and could not be read. The 43
top seeds probed draw 372 of its 459 windows between them.

Excerpt of ``make drc-cover`` (build/drc-cover/agg_partition_eco.txt,
build/drc-cover/agg_combiner.txt):

::

  run build/drc-cover/agg_partition_eco/seed0: drc pass, 36 windows, 36 new, 36 of 88 so far
  run build/drc-cover/agg_partition_eco/seed101: drc pass, 36 windows, 16 new, 52 of 88 so far
  ...
  run build/drc-cover/agg_partition_eco/seed56: drc pass, 36 windows, 1 new, 87 of 88 so far
  run build/drc-cover/agg_partition_eco/seed169: drc pass, 36 windows, 1 new, 88 of 88 so far
  covered: 88 of 88 windows
  windows with own signal wires: 86, covered 86
  windows that differ from build/agg_partition/final/agg_partition.gds: 38, covered 38
  drc_cover: PASS

  run build/drc-cover/agg_combiner/seed32: drc open, 92 windows, 9 new, 197 of 459 so far; pending rule/M4.W.3
  run build/drc-cover/agg_combiner/seed59: drc open, 92 windows, 7 new, 204 of 459 so far; pending rule/M4.W.3
  run build/drc-cover/agg_combiner/seed62: drc open, 92 windows, 8 new, 212 of 459 so far; pending rule/M4.W.3
  run build/drc-cover/agg_combiner/seed60: drc open, 92 windows, 8 new, 220 of 459 so far; pending rule/M4.W.3
  run build/drc-cover/agg_combiner/seed68: drc open, 92 windows, 10 new, 230 of 459 so far; pending rule/M4.W.3
  run build/drc-cover/agg_combiner/seed45: drc open, 92 windows, 11 new, 241 of 459 so far; pending rule/M4.W.3
  ...
  run build/drc-cover/agg_combiner/seed47: drc open, 92 windows, 3 new, 367 of 459 so far; pending rule/M4.W.3
  run build/drc-cover/agg_combiner/seed64: drc open, 92 windows, 2 new, 369 of 459 so far; pending rule/M4.W.3
  covered: 369 of 459 windows
  windows with own signal wires: 116, covered 116
  drc_cover: PASS

The top's 'tool:' row
---------------------

The 30 new top runs are also further tries of the pending row M4.W.3 with
signoff 1.6d. It failed again in each, with 102 to 1,487 markers a run
(982, 895, 799 and 861 in seeds 59, 62, 60 and 68), and
scripts/nested_pin_markers placed every one of them on an M4 pin of a
register file inside a partition (9,536 such pin shapes, 8 register files in
each of the 4 partitions), as for the 9 earlier runs. The row stays open;
the stand-in passes in all 39 top runs.

The register file's LEF draws each M4 supply pin 96 nm tall, an even
multiple of the 24 nm minimum that the rule bars. The partition's grid joins
those pins from its M5 straps with the via VIA45_1_2_58_58, whose M4 landing
is 96 nm tall as well (2,816 such vias in the partition's GDS, read for this
record). The partition's run takes the register file as a black box and does
not judge those landings; the top's run reads the register file inside the
partition's GDS, where it has no layout, and judges the landings alone. A
grid via onto the register file pins with an M4 landing of an odd multiple
of 24 nm and the same cuts was not built: it would change the partition's
layout and need a new sign-off of every level, with the IR check watching
the pins' supply. A run of the grid step alone on the partition's floorplan
database, outside the flow, showed what the grid generator offers there:
with ``-max_columns 1`` on the M4 to M5 join it draws the single-cut VIA45,
whose landing is 24 nm tall, at half the cuts (one at each crossing instead
of two); ``-max_rows 1`` and ``-split_cuts`` on M4 or M5 left
VIA45_1_2_58_58 as it was.

Markers
-------

Distinct markers over all runs of each level, by rule. The command judges
none of them but M4.W.3; the others lie in rules that stock blocks break too.
The partition's column is that of runs/drc_cover_1.rst.

============== ========== ============ ========
Rule           Partition  Late change  Top
============== ========== ============ ========
GATE.S.1       \-         \-           11
LIG.LISD.S.7   192        128          688
LIG.S.4-5      4,063      4,080        24,031
LIG.SDT.S.8    \-         \-           4
M1.S.2         4,126      4,143        24,305
M4.S.3         \-         \-           29
M4.S.4         \-         \-           25
M4.S.5         2,062      2,102        10,063
M4.W.3         \-         \-           17,678
M5.S.5         \-         \-           1,330
V0.S.1         84         68           337
V1.S.4         \-         \-           8
V2.M3.AUX.2    1,251      1,251        9,217
V4.M5.AUX.2    8,134      8,134        36,024
V5.M6.AUX.2    1,044      1,044        28,817
V6.M7.AUX.2    \-         \-           9,062
V7.M8.AUX.2    \-         \-           271,239
============== ========== ============ ========

Unchecked
---------

Both partitions are covered whole. The top's cover is whole for the windows
that hold its own signal wires, which is what the requirement asks of a top
whose full cover costs too much run time: a run takes 11 to 13 minutes, and
the last runs added two or three windows each. 90 of the top's 459 windows
stayed unchecked. None of them holds a signal wire of the top:

============================== ======= ======= ==========================
Kind of window                 All     Checked Unchecked
============================== ======= ======= ==========================
Wholly over a partition        216     144     72
Partly over a partition        136     120     16: 0,5; 0,7; 0,11; 0,13;
                                               0,16; 3,9; 3,16; 5,7;
                                               16,16; 17,9; 18,7; 21,9;
                                               24,0; 25,7; 26,1; 26,13
Channels, spine and margin     107     105     2: 0,8; 22,8
============================== ======= ======= ==========================

- Over a partition, the partition's own shapes are covered by the
  partition's runs; what only the top adds there is its grid (M7 to M9) and
  its vias to the partitions' M6 pins. The top's runs saw them in 144 of the
  216 windows that lie wholly over a partition, with markers there only in
  stock rules and in the pending M4.W.3 on register file pins.
- The 16 windows partly over a partition lie on the die's west and east
  margins and along the partitions' edges; 120 windows of that kind were
  checked, with no marker beyond the stock rules and the pending row.
- The 2 unchecked channel windows lie in the horizontal channel between the
  south and north partitions, at the die's west end (0,8) and east of the
  spine (22,8); 105 of the 107 windows outside the partitions were checked.

``make drc-cover`` ends with ``drc_cover: PASS`` at every level: the
partitions with every window, the top with every own-wire window.
