agg_combiner, first clock tree
==============================

The first tree was built on the placement of the netlist synthesized with the
partition's clock tree views (spine 50.166 um, setup +32.2 ps with ideal
clocks). Timing was repaired after the tree, with the port budgets set again
against it, at a setup margin of 5 ps and a hold margin of 15 ps::

  [INFO CTS-0901]  Latency 133.4 - 357.4 ps, skew 224.0 ps, largest slew at a register 46.3 ps, wire 24731 um
  [INFO RSZ-0046] Found 7527 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 6180 hold buffers.
  [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 6180 buffers

The latency range includes the partitions' clock tree paths. At FF the top's
registers lay between 203 and 228 ps and the partitions' pins at 78 to 86 ps,
which puts the partitions' flops 30 to 40 ps after the top's.

================== ===============
Figure             After the tree
================== ===============
Setup WNS (SS)     +30.6 ps
Hold WNS (FF)      +8.3 ps
Hold buffers       6,180
Cell area          6,293 um2
================== ===============

Figures are with placement parasitics and propagated clocks.

Before repair, the hold slacks at FF were:

============================ ======== ==========
Slack                        Scan in  Data in
============================ ======== ==========
below 0 ps                   335      782
0 to 5 ps                    1,678    585
5 to 10 ps                   3,361    515
10 to 15 ps                  2,293    486
============================ ======== ==========

Most of the work was the scan links, where QN drives the next SI with no gate
between. Such a link holds by the clock-to-output time less the skew and the
derated part of the two clock paths that they do not share. Three in four
links of the chains as stitched after global placement joined flops on
different clock leaves (8,963 of 11,780). The 256 ingress bits failed by up
to 44 ps, because their budget counts from the mean arrival with early
derates on the reference and late ones at the register.

The hold margin, the skew limit and the chain order were changed in
agg_combiner_cts_2.
