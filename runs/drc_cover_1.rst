DRC over the whole die
======================

The sign-off command's drc check cuts the die into windows of about 10 um
and runs the flow's KLayout deck on a sample of them: 36 of the partition's
88 windows and 92 of the top's 459 in each run. The draw depends on the
run's seed and favours windows with many signal wires, so a window over the
register-file row, where the partition has few signal wires, comes up in
about one seed in a hundred or fewer. ``make drc-cover`` runs the check alone
(``--only drc``) with further seeds on the frozen partition, the late
change's partition and the top, and scripts/drc_cover reads the windows that
each run cut, every marker by rule and each run's verdict.

The seeds were chosen from probes: a run was started with each seed, stopped
once its windows were cut (before the deck ran), and its windows were read
from the cut GDS. Seeds 2 to 210 were probed on the partition, and 24 seeds
(1 to 7, 10, 11 and 27 to 41) on the top; the seeds in the Makefile were
picked greedily, most new windows first. Only whole runs count below.

Partition
---------

All 88 windows were checked by 19 runs on the frozen partition, whose DEF is
the same in the clean builds of c8b2de5 and of the release. Every run passed,
with markers only in the 8 rules that stock blocks break too:

::

  run build/drc-cover/agg_partition/seed0: drc pass, 36 windows, 36 new, 36 of 88 so far
  run build/drc-cover/agg_partition/seed1: drc pass, 36 windows, 11 new, 47 of 88 so far
  run build/drc-cover/agg_partition/seed11: drc pass, 36 windows, 10 new, 57 of 88 so far
  ...
  run build/drc-cover/agg_partition/seed98: drc pass, 36 windows, 1 new, 87 of 88 so far
  run build/drc-cover/agg_partition/seed169: drc pass, 36 windows, 1 new, 88 of 88 so far
  covered: 88 of 88 windows
  drc_cover: PASS

============ ================================= =====================
Level        Seeds                             Windows checked
============ ================================= =====================
Partition    0 1 11 107 27 50 74 21 30 55 89   88 of 88
             103 17 34 52 53 62 98 169
Late change  0 101 106                         53 of 88, and all 38
                                               that differ from the
                                               frozen partition
Top          0 3 6 10 11 34 38 1 32            197 of 459, and 112 of
                                               the 116 that hold the
                                               top's own signal wires
============ ================================= =====================

Window 10,5, over the east end of the register-file row, holds no signal
wire of the partition; of the 209 seeds probed only 169 drew it.

Distinct markers over all runs, by rule. The command judges none of them
but M4.W.3, the top's pending 'tool:' row; the others lie in rules that stock
blocks break too.

============== ========== ============ ========
Rule           Partition  Late change  Top
============== ========== ============ ========
GATE.S.1       \-         \-           11
LIG.LISD.S.7   192        80           456
LIG.S.4-5      4,063      4,047        16,055
LIG.SDT.S.8    \-         \-           4
M1.S.2         4,126      4,116        16,206
M4.S.3         \-         \-           29
M4.S.4         \-         \-           25
M4.S.5         2,062      2,002        6,199
M4.W.3         \-         \-           7,487
M5.S.5         \-         \-           1,330
V0.S.1         84         56           192
V1.S.4         \-         \-           8
V2.M3.AUX.2    1,251      1,236        6,924
V4.M5.AUX.2    8,134      3,420        21,258
V5.M6.AUX.2    1,044      368          26,626
V6.M7.AUX.2    \-         \-           3,431
V7.M8.AUX.2    \-         \-           103,559
============== ========== ============ ========

Late change
-----------

The late change's partition differs from the frozen one in 38 windows: those
within 1.1 um (the deck's reach, the cut margin and half a micron) of a shape
that the exclusive-or of the two GDS files shows, on any layer. They lie in
the logic band, where the router's update moved wires. Seeds 0, 101 and 106
drew all 38 (53 windows in all), and each run passed. The other 50 windows
hold the same shapes as the frozen partition's and are covered by its runs.

Top
---

Nine runs checked 197 of the top's 459 windows, and 112 of the 116 windows
in which the top's own DEF routes signal wires (the spine, the channels and
the pin fields). Seed 0 is the drc check of the whole sign-off run of the
clean build of c8b2de5, whose DEF equals the release's; the other eight are
runs of ``make drc-cover``. Each run ended open on the pending rule M4.W.3
alone, and in each run every one of its markers (693 to 1,276 a run) lay on a
register file's M4 pin, by scripts/nested_pin_markers, as in make signoff.

::

  run build/drc-cover/agg_combiner/seed0: drc open, 92 windows, 92 new, 92 of 459 so far; pending rule/M4.W.3
  run build/drc-cover/agg_combiner/seed3: drc open, 92 windows, 25 new, 117 of 459 so far; pending rule/M4.W.3
  ...
  run build/drc-cover/agg_combiner/seed32: drc open, 92 windows, 9 new, 197 of 459 so far; pending rule/M4.W.3
  covered: 197 of 459 windows
  windows with own signal wires: 116, covered 112
  drc_cover: FAIL: 4 needed windows were never checked

Unchecked
---------

The top's cover is not whole. A run of the top's deck takes 15 to 25
minutes, and its draw of 92 windows favours the spine, so the windows below
came up in none of the 24 seeds probed. They hold a few of the top's wires
at the east and west ends of the north partitions' pin fields:

=========== ============================== ==================
Window      Box, um                        Own wire points
=========== ============================== ==================
10,13       (96.94 124.50) (106.63 134.08) 24
10,14       (96.94 134.08) (106.63 143.66) 20
16,13       (155.10 124.50) (164.80 134.08) 14
16,14       (155.10 134.08) (164.80 143.66) 3
=========== ============================== ==================

The other 258 unchecked windows of the top hold none of its signal wires:
they lie over the partitions, whose own shapes the partition's cover checks,
with the top's grid and its vias to the partitions' M6 pins above them. Those
vias (V6 and V7) are judged only in the top's runs, which saw them in 197
windows with markers in the stock rules alone. ``make drc-cover`` for the top
therefore still ends with ``drc_cover: FAIL``; that is a listed miss.
