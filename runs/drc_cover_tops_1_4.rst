DRC over the windows of release 1.4's tops
==========================================

Release 1.4 lays both tops out again: one top layout serves the frozen
design and the late change, and one serves the 1 GHz base and its metal
revision. The windows that earlier covers drew (runs/drc_cover_2.rst,
runs/drc_cover_3.rst, runs/drc_cover_1ghz_base.rst) therefore say nothing
about the new tops' own wires, and a sign-off run draws 92 of a top's 459 windows of
10 um. The partitions did not change, so their covers stand.

Method
------

As before, each run is the sign-off command's drc check alone (``--only
drc``) with a seed of its own and its own ``--out``, scripts/drc_cover reads
the windows that each run cut, every marker by rule and each run's verdict,
and ``make drc-cover`` repeats the runs with the seeds in the Makefile. Each
top must have every window that holds its own signal wires checked: 118 in
the 900 MHz top and 117 in the 1 GHz base top (115 in release 1.3's). The
layouts are those of release 1.4's sign-off run (commit d83aed7), the same
files that ``make handoff`` rebuilds from a clean checkout.

A seed draws windows weighted by the layout's signal wires, so the earlier
seeds were not kept. Each seed was previewed first: a run was started,
stopped once its windows were cut, and its windows were read with
scripts/drc_cover's own reader. From the previews the smallest set of seeds
that reaches every needed window was run in full, at 3 or 4 threads with
three to five runs side by side (1,178 to 2,314 s a run).

The late change's top has the frozen top's DEF. Previews of the nine seeds
of the 900 MHz top on the late change's top drew the same 92 windows as on
the frozen top, seed for seed, so it takes the same seeds.

Result
------

============== ============================== ================================
Top            Seeds                          Windows checked
============== ============================== ================================
900 MHz        15 20 24 59 9 202 117 14 119   118 of 118 that hold the top's
                                              own signal wires, 196 of 459
Late change    the same                       118 of 118 that hold the top's
                                              own signal wires, 196 of 459
1 GHz base     15 30 24 14 59 9 202 101 217   117 of 117 that hold the top's
                                              own signal wires, 202 of 459
============== ============================== ================================

- 900 MHz top: 9 runs, picked from 45 previews (seeds 3 to 62, 100 to 126
  and 200 to 205), every one passed (``make drc-cover-agg_combiner``)::

    covered: 196 of 459 windows
    windows with own signal wires: 118, covered 118
    markers M4.S.5: 6145
    markers V4.M5.AUX.2: 20046
    markers V7.M8.AUX.2: 99095
    ...
    drc_cover: PASS

- Late change's top: the same 9 seeds, every run passed (``make
  drc-cover-agg_combiner_eco``). They drew the same windows as on the frozen
  top, with the late change's partition in all four placements::

    covered: 196 of 459 windows
    windows with own signal wires: 118, covered 118
    markers M4.S.5: 6257
    markers V4.M5.AUX.2: 20046
    markers V7.M8.AUX.2: 99095
    ...
    drc_cover: PASS

- 1 GHz base top: 9 runs, picked from 62 previews (seeds 3 to 62, 100 to
  130 and 200 to 218), every one passed (``make
  drc-cover-agg_combiner_1ghz``). Window 17,8, in the channel between the
  two east partitions near their pin edges, with five points of the top's
  own wires, was drawn by seed 217 alone::

    covered: 202 of 459 windows
    windows with own signal wires: 117, covered 117
    markers M4.S.5: 7844
    markers V4.M5.AUX.2: 20322
    markers V7.M8.AUX.2: 106358
    ...
    drc_cover: PASS

The markers lie in the same 16 rules at every top, all rules that stock
blocks break too, which the command does not judge. No M4.W.3 marker was
found. No rule beyond them failed, so no layout script changed and no level
was laid out again.

Not checked here
----------------

The windows without the top's own signal wires lie inside the partitions.
Those of release 1.1's partition and late change partition are covered by
runs/drc_cover_1.rst to runs/drc_cover_3.rst, and those of the 1 GHz base
partition by runs/drc_cover_1ghz_base.rst, on the same partition layouts.
The metal revision's top is checked by its sign-off run's own draw alone.
The register files have no layout.
