DRC cover 3: where the landing stage changed the layout
=======================================================

The landing stage (runs/agg_partition_landings_1.rst) changes V4 and M4
inside the register files' outlines and nothing else, so the DRC runs of
release 1.0 (runs/drc_cover_2.rst) still stand for every other window. This
cover runs the sign-off command's DRC again where the stage reaches:

- in the frozen partition and in the late change's partition, every window
  over a register file;
- in the frozen top, every window in which a release 1.0 run found an M4.W.3
  marker, that is, every marker of the 39 runs of runs/drc_cover_2.rst;
- in the late change's top, every window in which its release 1.0 run found
  one (the release run, with the default draw of seed 0).

``make drc-cover`` makes the runs, one seed each (``signoff run ... --only
drc --seed N``), and holds them to that need with ``scripts/drc_cover``:

- ``--need macros`` asks for every window that overlaps a register file, from
  the DEF and the register file's LEF size. For the frozen partition it also
  counts the windows within the deck's reach of a shape that differs from the
  stage's input stream (``--against``).
- ``--need rechecked`` reads the release 1.0 runs of the same seeds
  (``--rerun``). Each seed must draw the same windows on both layouts (the
  draw is weighted by the level's own signal wires, which the stage does not
  touch), and every M4.W.3 marker that any 1.0 run found must lie in a window
  that one of the new runs draws again. Every marker is counted once, by its
  coordinates.

Each new run fails on any rule that is not a stock block's, since
signoff/pending no longer holds M4.W.3.

Results
-------

======================= ===== ==================================== ================================
Level                   Seeds Need                                 Result
======================= ===== ==================================== ================================
frozen partition        16    44 register file windows             44 of 44; 88 of 88 windows; pass
late change's partition 15    44 register file windows             44 of 44; 88 of 88 windows; pass
frozen top              36    17,678 markers of the 39 runs of 1.0 17,678 of 17,678; pass
late change's top       1     1,276 markers of its 1.0 release run 1,276 of 1,276; pass
======================= ===== ==================================== ================================

Every run made passed: no rule fails beyond the stock blocks' classes, and no
run found an M4.W.3 marker.

Both needs were seen to fail on an incomplete cover: the frozen partition
with two seeds (``31 needed windows were never checked``), and the frozen top
with seed 0 alone (``16402 earlier M4.W.3 markers lie in no window drawn
again``).

Frozen partition
~~~~~~~~~~~~~~~~

The 16 seeds draw all 88 windows. The 44 windows over a register file are the
same 44 windows whose shapes differ from the stage's input, and every run
passed:

::

  windows that differ from build/agg_partition/results/asap7/agg_partition/landings_before/6_final.gds: 44, covered 44
  windows over a fakeregfile_128x64: 44, covered 44
  drc_cover: PASS

Late change's top
~~~~~~~~~~~~~~~~~

Seed 0 draws the same 92 windows as the release 1.0 run, which found 1,276
M4.W.3 markers there; the new run finds none, and no rule fails:

::

  M4.W.3 markers found by the 1 runs in build/drc-cover-1_0/agg_combiner_eco: 1276; in windows drawn again: 1276; found now: 0
  drc_cover: PASS

Frozen top
~~~~~~~~~~

The 36 seeds of ``make drc-cover`` were chosen greedily over the markers:
together their 1.0 runs found all 17,678 distinct M4.W.3 markers, and the
other three seeds of runs/drc_cover_2.rst (6, 28 and 36) add none. Each top
run took about 20 minutes at four threads, three side by side. All 36 were
made, in the order of the markers that each adds: seeds 42 71 65 54 3 56 61 49
32 70 40 38 45 47 1 55 27 57 33 34 0 35 53 68 31 10 64 39 29 60 59 11 50 48 43
62. The folder of seed 0 holds a DRC run of the new layout with the default
draw, made before this cover; the check finds that it draws the same windows
as 1.0's seed 0. Each drew the same windows as its 1.0 run, found no M4.W.3
marker and passed:

::

  M4.W.3 markers found by the 39 runs in build/drc-cover-1_0/agg_combiner: 17678; in windows drawn again: 17678; found now: 0
  drc_cover: PASS

Every one of the 17,678 markers lies in a window drawn again, in 362 of the
die's 459 windows.

Late change's partition
~~~~~~~~~~~~~~~~~~~~~~~

The 15 seeds draw all 88 windows, the 44 over a register file among them, and
every run passed:

::

  windows over a fakeregfile_128x64: 44, covered 44
  drc_cover: PASS
