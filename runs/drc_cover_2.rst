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
none left). All runs
used signoff 1.6d, 6 threads for the top, 4 to 6 for the partitions.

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
Top          0 3 6 10 11 34 38 1 32 59 62 60   230 of 459, and all
             68                                116 that hold the
                                               top's own signal wires
============ ================================= =====================

- Partition: unchanged from runs/drc_cover_1.rst (19 runs, every one
  passed).
- Late change's partition: 14 further runs (11 to 169 above) took its cover
  from 53 to 88 of 88 windows. Every one of its 17 runs passed, each in 177
  to 258 s.
- Top: 4 further runs (59, 62, 60, 68) drew the 4 own-wire windows that had
  stayed unchecked (10,13; 10,14; 16,13; 16,14). Each of the 13 runs ended
  open on the pending rule M4.W.3 alone; the 4 new runs took 775 to 794 s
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
stopped while their last window was being cut and could not be read.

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
  covered: 230 of 459 windows
  windows with own signal wires: 116, covered 116
  drc_cover: PASS

The top's 'tool:' row
---------------------

The four new top runs are also a further try of the pending row M4.W.3 with
signoff 1.6d. It failed again in each, with 982, 895, 799 and 861 markers
(seeds 59, 62, 60, 68), and scripts/nested_pin_markers placed every one of
them on an M4 pin of a register file inside a partition (9,536 such pin
shapes, 8 register files in each of the 4 partitions), as for the 9 earlier
runs. The row stays open; the stand-in passes in all 13 runs.

Markers
-------

Distinct markers over all runs of each level, by rule. The command judges
none of them but M4.W.3; the others lie in rules that stock blocks break too.
The partition's column is that of runs/drc_cover_1.rst.

============== ========== ============ ========
Rule           Partition  Late change  Top
============== ========== ============ ========
GATE.S.1       \-         \-           11
LIG.LISD.S.7   192        128          512
LIG.S.4-5      4,063      4,080        17,327
LIG.SDT.S.8    \-         \-           4
M1.S.2         4,126      4,143        17,482
M4.S.3         \-         \-           29
M4.S.4         \-         \-           25
M4.S.5         2,062      2,102        6,814
M4.W.3         \-         \-           9,655
M5.S.5         \-         \-           1,330
V0.S.1         84         68           218
V1.S.4         \-         \-           8
V2.M3.AUX.2    1,251      1,251        7,276
V4.M5.AUX.2    8,134      8,134        24,084
V5.M6.AUX.2    1,044      1,044        27,031
V6.M7.AUX.2    \-         \-           4,465
V7.M8.AUX.2    \-         \-           134,610
============== ========== ============ ========

Unchecked
---------

Both partitions are covered whole. The top's cover is whole for the windows
that hold its own signal wires, which is what the requirement asks of a top
whose full cover costs too much run time: the 43 seeds probed on the top
draw 372 of its 459 windows between them, and a run takes 13 to 18 minutes,
so a whole cover would need many more runs than the 13 made. 229 of the
top's windows stayed unchecked. None of them holds a signal wire of the top:

- 143 lie wholly over a partition. The partition's own shapes there are
  covered by the partition's runs; what only the top adds there is its grid
  (M7 to M9) and its vias to the partitions' M6 pins, which the top's runs
  saw in 73 of the 216 windows that lie wholly over a partition, with
  markers there only in stock rules and in the pending M4.W.3 on register
  file pins.
- 74 lie partly over a partition and partly in the channels or the outer
  margin, with no top signal wire.
- 12 lie in the horizontal channel between the south and north partitions,
  away from the spine (windows 0,8; 1,8; 3,8 to 7,8; 17,8; 19,8; 22,8; 24,8;
  25,8), with no top signal wire.

``make drc-cover`` now ends with ``drc_cover: PASS`` at every level: the
partitions with every window needed, the top with every own-wire window.
