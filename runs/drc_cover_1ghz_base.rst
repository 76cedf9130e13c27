DRC over the 1 GHz base's windows
=================================

The base's layouts are new, so the windows that release 1.2's cover drew
(runs/drc_cover_1ghz.rst) say nothing about them, and the sign-off runs' own
DRC draws 36 of the partition's 88 windows of 10 um and 92 of the top's 459.
As before, each further run is the sign-off command's drc check alone
(``--only drc``) with a seed of its own and its own ``--out``,
scripts/drc_cover reads the windows that each run cut, every marker by rule
and each run's verdict, and ``make drc-cover-1ghz`` repeats the runs with
the seeds in the Makefile. The partition must have every window checked,
and the top every window that holds its own signal wires (115 in the base's
top, two of them others than release 1.2's). The layouts are those of the
working build at 2c025a6.

A seed draws windows weighted by the layout's signal wires, so release
1.2's seeds were not kept. Each seed was previewed first: a run was
started, stopped once its windows were cut, and its windows were read with
scripts/drc_cover's own reader. The seeds that reach the windows still
unchecked were then run in full with 4 threads.

Result
------

============ ============================================ =====================
Level        Seeds                                        Windows checked
============ ============================================ =====================
Partition    2 14 98 45 128 76 75 63 21 27 169 55 113     88 of 88
             57 107
Top          15 20 30 24 9 6 27 14 3 59 31 62              115 of 115 that hold
                                                          the top's own signal
                                                          wires, 227 of 459
============ ============================================ =====================

- Partition: 15 runs, picked from 38 previews, every one passed (``make
  drc-cover-agg_partition_1ghz``, 4 to 5 minutes a run)::

    covered: 88 of 88 windows
    windows with own signal wires: 85, covered 85
    markers LIG.S.4-5: 4106
    markers M1.S.2: 4229
    markers M4.S.5: 3276
    markers V4.M5.AUX.2: 8134
    ...
    drc_cover: PASS

  The markers are all of rules that stock blocks break too, which the
  command does not judge, as in release 1.2's cover.
- Top: 12 runs, picked from 51 previews, every one passed (``make
  drc-cover-agg_combiner_1ghz``, 20 to 23 minutes a run at 4 threads beside
  other runs). Seed 15 alone draws 92 of the 115 windows with the top's own
  signal wires. The last two, 10,5 and 10,14 at the south-west
  partition's pin edge and above the north-west one's, were drawn by seeds
  31 and 62 alone among the previews::

    covered: 227 of 459 windows
    windows with own signal wires: 115, covered 115
    drc_cover: PASS

  One preview (seed 17) cut no window within its 10 minutes under load and
  was left out.

Not checked here
----------------

The top's windows without its own signal wires lie inside the partitions,
whose own runs above cover every window of the partition placed R0 (the
west placements are its mirror image). The register files have no layout.
The metal revision's layouts are checked by the sign-off runs' own draw
alone; its partition differs from the base in the wires of 106 nets.
