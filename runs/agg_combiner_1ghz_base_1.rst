agg_combiner_1ghz, new base: spare cells and the new partition
==============================================================

The grade's top was laid out again from synthesis, around the new base
partition's views (runs/agg_partition_1ghz_base_1.rst), with 20 spare
groups on a grid of two columns and ten rows along the spine
(flow/agg_combiner/spares.tcl, ``make agg_combiner_1ghz-final``). Its
floorplan, grid and settings are otherwise release 1.2's. Sign-off, with
``--record``::

  figures: ... synth_cells=25671 cell_area_um2=6561.4 wire_length_um=3.7294e+05 power_mw=297.7 period_ns=1
           setup_slack_ns=0.072568 hold_slack_ns=0.005968 ...
  SIGNOFF PASS agg_combiner_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Spares
------

A first layout with 14 groups (two columns, seven rows) gave 224 spares,
0.69% of the top's 32,104 standard cells, since hold and repair buffers
make the top's count larger than the plan's 17,000. ``make
agg_combiner_1ghz-spares`` on the layout signed off::

  320 spares in 20 groups and 20 tie cells, 0.98% of 32767 standard cells (at least 0.90%)
  32427 logic cells to the nearest group: worst 21.641 um (rebuffer1424 at 105.165 81.675, group 05), 95th percentile 17.226 um (at most 40.000 um)

The 20 spare flops are clocked by ``core_clk`` from the nearest leaf, and
timing's constraint check passes in every mode (finding M1). The scan flush
counts them apart from the 104 chains.

Slew at the partition pins
--------------------------

With the port registers and buffers at the partition's pin edge, no slew
margin is needed inside the partition. The sign-off's electrical check
finds no pin over 0.32 ns in any mode and corner; the top's worst pin is a
partition input driven by the top (``u_part3/test_mode``, 0.274 ns at SS),
against a top register's D pin at 0.300 ns in release 1.2. ``make
agg_combiner_1ghz-pin-slew``, with the router's extraction at SS, gives the
worst partition output pin at 0.213 ns (``u_part2/stat_word[2]``), against
0.304 ns in release 1.2 with the partition's 20% margin.

Before and after
----------------

Release 1.2 is its release run. Flat timing is ``make flat-timing`` on the
two levels' sign-off outputs, the drop sum ``make ir-sum``.

==================================== ======================= =======================
Figure                               Release 1.2             New base
==================================== ======================= =======================
Top setup WNS, SS                    +61.9 ps                +72.6 ps
Top hold, SS / FF                    +26.5 / +8.1 ps         +26.0 / +6.0 ps
Flat setup WNS, SS                   +35.0 ps                +51.8 ps
Flat hold, SS / FF                   +26.3 / +2.6 ps         +23.4 / +4.9 ps
Worst slew in the top, SS            0.300 ns                0.274 ns
Standard cells (fill, taps left out) 32,554                  32,767 (340 spares and ties)
Hold buffers                         2,666                   3,144
SLVT share                           2.3%                    3.7%
Drop VDD / VSS, top                  1.42 / 1.83%            1.42 / 1.84%
Drop summed, VDD / VSS               2.00 / 2.36%            2.00 / 2.65%
Power, whole block (workload, TT)    297.6 mW                297.7 mW
Wire length                          358.5 mm                372.9 mm
==================================== ======================= =======================

The top takes 478 more hold buffers. The partition's input registers now
stand at its pins, so the paths from the top's launching registers into
the partitions are shorter and need more delay to meet the 20 ps minimum
input delay of the partition's budget. The summed VSS drop rose with the
partition's own (0.81% against 0.53%), and stays under 3%.

Checks
------

Flat timing passes in every mode and corner, the scan flush passes on all
104 chains (longest 296), the floorplan checks pass at both levels, the
register files stand where the late change has them (``scripts/macros_unmoved``),
the landing check passes on the partition (5,632 V4 cuts on 704 pins before
and after), and the four-state reset check passes on the grade's RTL.

Not checked here
----------------

- The drop and power figures take each register file at 8 mW and rest on
  its typical-only view, so they are estimates.
- DRC over every window of the top with its own signal wires is in
  runs/drc_cover_1ghz_base.rst.
