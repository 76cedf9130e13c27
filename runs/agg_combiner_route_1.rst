agg_combiner, detailed route, filler cells and GDS
==================================================

The global route of agg_combiner_grt_2 was taken through the detailed route,
filler cells, the final report and the GDS. The detailed route closed in
five passes::

  [INFO DRT-0199]   Number of violations = 0.
  Total wire length = 352285 um.
  Total number of vias = 418531.
  [INFO DPL-0001] Placed 13708 filler instances.

The final report first stopped on the drop analysis, because the platform
gives M8 and M9 no resistance. They now take the extraction rules' values
ahead of the report.

Results
-------

Timing is from the extracted wires, one corner a session, with propagated
clocks and the port budgets against the built tree.

===================== =========== =========== ===========
Figure                func        shift       capture
===================== =========== =========== ===========
Setup WNS (SS)        +32.1 ps    +5,250 ps   +5,250 ps
Setup TNS (SS)        0 ps        0 ps        0 ps
Hold WNS (SS)         +20.8 ps    +20.8 ps    +20.8 ps
Hold WNS (FF)         +5.8 ps     +5.8 ps     +5.8 ps
===================== =========== =========== ===========

========================== ==================================
Figure                     Value
========================== ==================================
Die                        261.738 x 162.810 um
Spine, channel             51.894 um, 9.990 um
Standard cells             33,912, of which 6,744 buffers
Cell area                  6,561 um2 (fillers not counted)
Utilization                63.8% of the core less the partitions
core_clk registers (SS)    371 to 409 ps
Partition clock pins (SS)  142 to 145 ps
Detailed route             0 violations
Worst drop, flow estimate  VDD 12.3 mV, VSS 16.6 mV at 0.63 V
========================== ==================================

The worst setup path is the reducer's sum, from ``u_reducer.aggregate[23]``
to ``u_reducer.aggregate[95]``. The worst hold at FF is the fabric chain's
scan input, ``scan_in[39]`` to ``u_control_crossing.transfer_mask[32]``.

In the test modes the reset ports reached the reset synchronizers' own flops
with a hold of -31.6 ps, which the flow never repairs because it times the
mission mode only. The tester drives the resets through the synchronizers'
bypass, so the shift and capture constraints now leave hold out on those
paths. The early sign-off run passed sdc, constrained and exceptions with
them.

The GDS holds the top alone. The partition has no GDS yet, so its cell is
left empty in the merge.

Sign-off's slack, clocks and electrical checks were run on the final DEF,
with a scratch copy of the configuration that names a typical view of the
partition (see agg_combiner_place_4)::

  PASS  electrical   19 of 19 items passed, 148 s
  PASS  slack        63 of 63 items passed, 149 s
  PASS  clocks       24 of 24 items passed, 638 s
  figures: period_ns=1.111 setup_slack_ns=0.04104 hold_slack_ns=0.006124

It reads a clock skew of 38.5 ps, a port skew of 29.8 ps and a clock slew of
29 ps. The port skew lies just under 30 ps, the tighter of the two bounds
that the clocks check names for ASAP7, so it has almost no room left.

Checks
------

The floorplan check passed on the final DEF: 0 signal nets above M7, 0 nets
on M2 to M6 over a partition, 40 chains of at most 296 flops. It was seen to
fail on a copy with one M4 segment over u_part2 and one M8 segment added.
The placed-design check passed on the final DEF.

Open
----

* The timing report lists 10 unconstrained endpoints in mission mode, the
  unused AHB inputs (``ahb_haddr[1:0]``, ``ahb_hburst``, ``ahb_hprot``,
  ``ahb_htrans[0]``), which drive nothing. The placed-design check, which
  times with ideal clocks, does not list them.
* The flow's drop estimate, with its own sources and without the partitions'
  power, is 2.0% on VDD and 2.6% on VSS at 0.63 V, against the top's share of
  2.0%. The sign-off drop analysis with the bumps was not run.
* The scan flush was not run on the reordered chains, and the routed
  netlist was not checked for equivalence.
* Flat timing with the routed partition was not run. The partition views
  used here were written from the partition's clock tree database, not from
  its routed layout.
