agg_partition_1ghz, new base: pin strip and spare cells
=======================================================

The grade's partition was laid out again from synthesis on release 1.2's
outline, pins, pin order and macro row, with three changes to the flow
(``make agg_partition_1ghz-final``, settings in flow/grade_1ghz.mk):

- the port registers, the buffers and inverters between them and their
  ports, and the port buffers are placed in a region 12 um deep along the
  pin edge, and the payload register of cycle D+3 in a 6 um column halfway
  to the register files, both found from the netlist
  (flow/agg_partition/pin_strip.tcl, strip_buffers.tcl),
- 12 spare groups are packed and fixed after global placement
  (flow/agg_partition/spares.tcl, flow/spare_groups.tcl),
- the layout constraints bound every path into the status counters to
  750 ps, and the partition's 20% slew margin is gone.

Sign-off of the routed partition, with ``--record``::

  figures: ... cell_area_um2=2950.6 wire_length_um=1.702e+05 power_mw=71.942 period_ns=1
           setup_slack_ns=0.05336 hold_slack_ns=0.004939 ...
  SIGNOFF PASS agg_partition_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Cause
-----

In release 1.2 the output registers (cycle D+4) and some input registers
stood at the payload's end of the band, since nothing held them to the pins,
and their port buffers went with them. The floorplan check's port distance
section (``CHECK_PIN_STRIP=12``), run on release 1.2's routed partition,
finds::

  registers: 351 of 570 over the 12.0 um strip, 269 over 40 um (127 inputs, 142 outputs), deepest 93.960 um (ing_sender[1])
  buffers: 322 of 609 over the 12.0 um strip, 196 over 40 um (117 inputs, 79 outputs), deepest 88.182 um (ing_data[224])
  check_floorplan: FAIL (675)

With the top's load on such a wire, ``out_data[230]`` reached 0.360 ns of
slew at the top, which release 1.2 closed by having repair aim 20% under
the slew limit over the whole partition (runs/agg_combiner_1ghz_signoff_1.rst).

Attempts
--------

1. Registers alone in the strip, measured from the core edge. Global route
   failed (``GRT-0116``, 14% of the die over capacity, 1,332 nets across the
   strip's inner edge against 1,216 tracks). Each output register reaches
   its port buffer through an inverter, which global placement had put
   outside the strip, so 569 such paths crossed the edge twice. The query
   now gathers the buffers and inverters between a port and its register
   into the strip as well.
2. With those cells in the strip the partition routed clean, but the
   port distance check failed 35 registers and buffers at up to 13.07 um
   from the pin edge: the region began at the core edge, 1.08 um in. The
   strip is now measured from the pin edge.
3. The spare groups, placed at a point and left to the detailed placement,
   spread over up to 15 um where the band was full, and the two at the
   payload column were pushed 14 um west of it. Each group is now packed on
   legal sites in rows 2 um wide, fixed, and moved east of any region it
   falls on. This is the layout signed off above.

Before and after
----------------

Release 1.2 is its release run (runs/release_1_2.rst). Slack by class comes
from flow/path_classes.tcl on the routed database with the router's
extraction at SS, the slew at the partition pins from ``make
agg_combiner_1ghz-pin-slew`` on each routed top, the rest from the sign-off
runs and the final DEFs.

==================================== ======================= =======================
Figure                               Release 1.2             New base
==================================== ======================= =======================
Port registers over 12 um / 40 um    351 / 269 of 570        0 / 0 of 563
Port buffers over 12 um / 40 um      322 / 196 of 609        0 / 0 of 608
Deepest register / buffer            93.96 / 88.18 um        11.99 / 11.99 um
Worst slew at the top's partition    0.304 ns (with the      0.213 ns (no margin)
output pins, SS                      20% margin)
Setup WNS, SS                        +35.7 ps                +53.4 ps
Hold, SS / FF                        +11.6 / +2.6 ps         +13.1 / +4.9 ps
Paths into ``stat_count_q``          +82.4 ps (0/2/16)       +305.4 ps (1/4/10)
Paths into ``stat_drop_q``           +97.0 ps (0/0/16)       +312.4 ps (0/5/9)
Payload (D+3) paths                  +195.1 ps               +140.2 ps
Level-1 compare                      +26.0 ps                +35.3 ps
Standard cells (fill, taps left out) 18,629                  19,269 (204 spares and ties)
Hold buffers                         1,010                   1,064
Rows after repair                    58.2%                   59.3%
SLVT share                           1.3%                    2.0%
Drop VDD / VSS                       0.58 / 0.53%            0.58 / 0.81%
Power (workload, TT)                 71.8 mW                 71.9 mW
Wire length                          147.6 mm                170.2 mm
Global route                         no overflow             no overflow (156 gcell
                                                             edges over the adjusted
                                                             capacity, each with free
                                                             tracks)
Detailed route                       0 violations            0 violations
==================================== ======================= =======================

The cells by threshold (SLVT/LVT/RVT) follow the counters' slack. The
drop at VSS rose at the register files' clock buffers (``macro_clock_buffer_2``,
0.81% against the partition's 1.0%).

Status counters (finding M2)
----------------------------

Release 1.2's trial showed the output count class at +30.8 ps routed
(runs/agg_partition_1ghz_place_1.rst). The path starts at the payload
stage's valid register or its duplicate bit and runs through the whole
increment of ``stat_count_q``, which synthesis maps as a ripple chain of 16
AND2 gates, since the path met the clock with room to spare. Repair left
that chain in RVT (16 of 18 cells in release 1.2's routed partition), and
the counter flops stood apart at the payload's end of the band, so the
chain also carried long wires. With the 750 ps bound, repair builds the
chain from faster cells, and the flops stand together in the strip beside
their pins: both counters keep over 300 ps, the 250 ps that the metal
revision needs and some 55 ps more.

Spare cells
-----------

``make agg_partition_1ghz-spares``::

  192 spares in 12 groups and 12 tie cells, 1.00% of 19269 standard cells (at least 0.90%)
  19065 logic cells to the nearest group: worst 24.503 um (... at 73.035 1.215, group 04), 95th percentile 19.305 um (at most 30.000 um)

Finding M1 was tried before the whole run: ``signoff run --only
logic,equiv,slack`` on the first layout with all 12 spare flops, each
clocked from the nearest leaf with D, SI and SE tied, passed equivalence
(6 of 6), rtl (6 of 6) and slack (54 of 54), so the flops stay in the mix.
The whole run above confirms it. The floorplan check counts the 12 spare
flops apart from the 16 chains.

.. image:: agg_partition_1ghz_base_1.png

The picture (``make runs/agg_partition_1ghz_base_1.png``) shows the pin
strip at the west edge, the payload column and the 12 spare groups.

Not checked here
----------------

- The slack of the counters and of the other classes is the router's
  extraction, not sign-off's, which reports the worst path alone.
- The detailed placement keeps cells that are not members out of the
  regions, so the leaf clock buffers and hold buffers of the strip stand at
  its inner edge rather than in it.
- DRC over every window of the new layout is in runs/drc_cover_1ghz_base.rst.
