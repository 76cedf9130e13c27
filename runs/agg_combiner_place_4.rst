agg_combiner, placement with the scan ports on their own clocks
===============================================================

The early sign-off run of agg_combiner_place_2 failed the mission-mode port
budgets of the test ports, which were written with a maximum of 0 ps, and
timed ``scan_in[39]`` and ``scan_out[39]`` by the crossing bound alone,
because they were referred to core_clk while their chain holds the fabric
flops. The constraints now give the test ports 100 ps (maximum) and 0 ps
(minimum) in mission mode, and refer bit 39 to fab_clk in all three modes.
The floorplan, placement and scan settings are those of
agg_combiner_place_2.

Results
-------

================== =============== ===============
Figure             place_2         place_4
================== =============== ===============
Synthesis cells    25,576          25,621
Synthesis estimate -77.9 ps        -55.1 ps
Standard cells     32,541          32,588
Cell area          6,364 um2       6,383 um2
Utilization        63.6%           63.8%
Setup WNS (SS)     -47.2 ps        +14.4 ps
Setup TNS (SS)     -79.0 ps        0 ps
Hold WNS (FF)      +2.5 ps         +2.4 ps
Trial global route 340 overflow    886 overflow
================== =============== ===============

The new constraints changed the synthesized netlist, and the 61 ps gain in
setup comes from that netlist and not from a change of the floorplan. The
worst path is still the final merge, from ``g_side[0].u_buffer.head_key[3]``
to ``u_merge.take_record[147]``, and its select gate still drives a long
wire::

      24   18.35   66.21   60.96  759.38 ^ max_length6086/Y (BUFx5_ASAP7_75t_R)
       1   14.23  227.84  164.02  927.28 ^ _34638_/Y (OA332x1_ASAP7_75t_R)
                                   14.37   slack (MET)

Setup at SS therefore moves by tens of picoseconds between netlists that
differ only in their port constraints. The margin on this path is not
settled until the clock tree is built.

In the shift and capture modes the worst hold at FF is -1.7 ps, from
``fab_rst_n`` to ``u_fab_reset_sync.stage1``, with ideal clocks.

Checks
------

The floorplan check passed: 40 chains of at most 296 flops, core_clk on bits
0 to 38 and fab_clk on bit 39, 64 partition chains passed through and no scan
flop off a chain. The placed-design check passed: 4 partitions, 65,184 supply
pins, both grids connected, and no unmatched constraint or unconstrained
endpoint.

The early sign-off run as configured stops at the sdc, constrained and
exceptions checks, because the partition has no typical view::

  error run: a macro's lib has no entry for TT, typical or typical

With a typical view written from the placed partition by the partition's view
script and TT Liberty, and named in a scratch copy of the configuration, the
same layout gave::

  PASS  sdc          30 of 30 items passed, 112 s
  PASS  constrained  26 of 26 items passed, 111 s
  PASS  exceptions   3 of 3 items passed, 111 s
  SIGNOFF PARTIAL agg_combiner (not signed off): 5 passed

Open
----

The committed configuration names no typical view of the partition, so
``make agg_combiner-early`` fails until the partition writes one and the
configuration names it. The trial global route overflows 886 tracks at the
mouths of the channels, where egress buffer flops placed along the channels
reach the spine. Clock tree, routing and scan flush were not run.
