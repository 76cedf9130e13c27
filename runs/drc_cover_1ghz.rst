DRC over the 1 GHz grade's windows
==================================

The grade's layouts are new, so the sign-off runs' own DRC, which draws 36 of
the partition's 88 windows of 10 um and 92 of the top's 459, does not cover
them. As for release 1.0 (runs/drc_cover_2.rst), each further run is the
sign-off command's drc check alone (``--only drc``) with a seed of its own
and its own ``--out``, scripts/drc_cover reads the windows that each run cut,
every marker by rule and each run's verdict, and ``make drc-cover-1ghz``
repeats the runs (the seeds are in the Makefile). The partition must have
every window checked, and the top every window that holds its own signal
wires. The layouts are those of release 1.2's run: the grade's DEFs in the
working build, on which the runs were made, have the same content as the
clean release build's.

The seeds were picked from probes. A run was started with each seed,
stopped once its windows were cut, and its windows were read from the cut
GDS files with scripts/drc_cover's own reader. The seeds that reach the
windows still unchecked were then run in full, each with 4 threads, two at
a time beside other runs.

Result
------

============ ============================================ =====================
Level        Seeds                                        Windows checked
============ ============================================ =====================
Partition    1 2 3 4 5 6 45 63 76 21 128 27 55 125 75     88 of 88
             169 107 113 98 57
Top          8 3 15 24 6 9 30 14 55 5 59 69               115 of 115 that hold
                                                          the top's own signal
                                                          wires, 212 of 459
============ ============================================ =====================

- Partition: 20 runs, every one passed. Windows at the east end of the
  macro row (10,5 among them) hold few signal wires and are drawn rarely,
  so the last six runs added one or two windows each. The markers that the
  runs list (LIG.S.4-5, M1.S.2, M4.S.5, V4.M5.AUX.2 and others) are all of
  rules that stock blocks break too, which the command does not judge.
- Top: 12 runs, every one passed. The first (seed 8) covered 83 of the 115
  windows with the top's own signal wires. The last three windows
  (10,13 and 16,14 beside the pin edges of the north partitions, with 29 and
  1 wire points, and 16,4 beside the south-east partition's) needed seeds 5,
  59 and 69, found among 49 probes. Each run took 19 to 25 minutes at 4
  threads beside other runs.

One window of the grade's top (4,12, in the north-west partition under the
top's M7 and grid wires) stopped the cover script at first: only 79.8% of
its cut's small shapes lay within 1 um of the window, against the 80% that
the reader asks, because the cut keeps whole top-level shapes that reach
further. The reader now takes the deck's reach and a small shape's size
(2.1 um) as its margin, which places that window with 84% of its shapes, and
still fails on a whole die given as one window.

Not checked here
----------------

The top's windows without its own signal wires lie inside the partitions,
whose own runs above cover every window of the partition placed R0 (the west
placements are its mirror image). The register files have no layout,
so the runs check the partitions' metal over them against their LEF pins
only, as every sign-off run does.
