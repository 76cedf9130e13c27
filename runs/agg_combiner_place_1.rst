agg_combiner, placement on a placeholder partition abstract
==========================================================

The top was taken from its synthesized netlist through floorplan, partition
placement, pins, power grid, scan swap and placement. The placed partition had
no abstract or timing views yet, so each partition was a placeholder block of
113 x 81 um with the partition's ports on the west edge in the committed pin
order (M4 and M2 by turns), M6 supply straps, a clock-to-output of 420 ps and
a setup of 90 ps at SS. Every figure below that crosses a partition pin is an
estimate for that reason. The scan chains were not stitched.

Floorplan
---------

========================= ==================================
Item                      Value
========================= ==================================
Die                       280.616 x 176.040 um
Core                      276.264 x 171.720 um
Spine                     50.264 um
Channel                   9.720 um
Partitions                u_part0 MY, u_part1 R0, u_part2 MY, u_part3 R0
Standard cells            28,604 placed, 6,106 um2
Utilization               56.4% of the core less the partitions
Supply check              VDD and VSS each fully connected
========================= ==================================

Timing
------

Setup is at SS with ideal clocks, hold at FF, both from the placement report.

================== ============= ===============
Figure             Synthesis     Placement
================== ============= ===============
Setup WNS          -117.9 ps     -40.2 ps
Setup TNS          -8,074 ps     -70.9 ps
Hold WNS           not reported  +2.4 ps
================== ============= ===============

The synthesis figures are by fan-out alone, before any repair. The worst path
after placement runs from an egress buffer head to the final merge::

  Startpoint: g_side[2].u_buffer.head_key[11]$_DFFE_PP_
  Endpoint: u_merge.take_record[79]$_DFF_P_
  core_clk period_min = 1151.17 fmax = 868.68
  fab_clk period_min = 1704.17 fmax = 586.80

It is the four-way key compare of the final merge, about fifteen levels of
SLVT and LVT logic, and lies within the 55 ps allowed at this stage.

Floorplan check
---------------

The floorplan check passed every item of the top except scan: it found 0 of
the 40 top chains and 11,812 scan flops on no chain, because the stitch was
not run. It is listed as a miss until the chains are stitched. A copy of the
placed DEF with u_part1 turned to MX and moved 3 um north, and two ingress pins
swapped, failed six items, among them::

  FAIL: partition u_part1 is MX, not R0
  FAIL: channel of 12.720 um between partitions is outside 0 to 10.0 um
  FAIL: pin ing_data[1] at 121.884 is out of order after 121.936

Not checked
-----------

The clock tree, routing and the fabric and core separation of the chains were
not run or checked. The early sign-off run failed on port delays of the scan
ports in func mode and of every port in shift and capture, which the
configuration gives no budget for yet.
