Late change, whole sign-off of both levels
==========================================

The duplicate drop was made as an ECO on the frozen partition of commit
35491de (the layout that agg_combiner_signoff_2 signed), by ``make eco``:
the RTL patch in eco/ on a copy of the sources, synthesis of the changed
partition (16,021 cells, 17 registers more), the frozen layout's 16 scan
chains given to the new netlist, and the router's update step on the
routed database (tools/eco.tcl), followed by the stock detailed route, fill,
final report and GDS. The whole change took under half a minute. The router
kept 19,182 of the 19,346 cells without fill in their places and 19,215 of
19,593 nets with their wires; 105 cells came and 20 went. The router's own
messages are kept in tools/eco_log.rst.

Detailed routing closed in five rounds with no fault. The 17 new flops (the
drop count and the end-of-part flag) joined chain 14 behind the status
counter, which now holds 273 flops.

A first try gave the changed netlist without scan: the router then turned all
4,083 scan flops into plain flops. Given the frozen chains, it kept every one.

runs/agg_partition_eco_1.png shows the changed cells: nearly all stand at the
pin edge beside the output stage and the status counter, with a few resized
or moved cells elsewhere.

Partition
---------

::

  SIGNOFF PASS agg_partition_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  figures: ... synth_cells=16013 cell_area_um2=2931.8 power_mw=67.143 setup_slack_ns=0.038443 hold_slack_ns=0.000282 ... eco_cells_changed_pct=1.5834

=============================== ============== ==============
Figure                          Frozen         Late change
=============================== ============== ==============
Setup, SS                       +33.3 ps       +38.4 ps
Hold, SS                        +6.7 ps        +0.3 ps (scan_in[7] port)
Hold, FF                        +3.3 ps        +3.3 ps
Cell area                       2,919 um2      2,932 um2
Drop, VDD / VSS                 0.58% / 0.88%  0.58% / 0.88%
Coverage, lines and branches    100%, 100%     100%, 100%
Mutants, all and control        28/30, 19/20   28/30, 19/20
Cells added, removed            \-             121, 20
Cells resized, moved            \-             10, 148
Changed share of 18,883 cells   \-             1.58% (limit 5%)
Pins, pin order, outline        \-             unchanged
=============================== ============== ==============

Three runs led there.

* The first whole run stopped in coverage and mutants: the bench opened the
  new case files under the project's own tests/cases/, where only the
  patched copy has them. The bench now takes the folder as ``+cases``.
* The second passed (29 checks, 1.48% of the cells changed), but the top
  around it failed its slew limit on 51 pins at SS, the worst 0.366 ns
  against 0.32 ns, on the top's wires from ``stat_word[31:16]`` to the
  snapshot registers. The frozen layout had tied those outputs low, so the
  change drove them straight from INVx1 cells, where every other output has
  the BUFx2 that the flow puts at each pin. The change step now puts a BUFx2
  on each of the 16 outputs after the router's update (16 cells more), and
  the top's electrical check passed 19 of 19 on it.
* The third is the one above.

The worst hold of the partition is now a scan input's port budget at SS:
+0.3 ps from ``scan_in[7]`` through its port buffer to the first flop of
chain 7, where the frozen run's worst at SS was +6.7 ps (``ing_data[171]``).
Neither that buffer nor that flop is among the changed cells, and the cause
was not traced. At FF the worst hold is the frozen one, +3.3 ps. The margin
is small but met; flat timing judges the real drive from the top.

Top
---

The top's RTL, netlist and DEF are the frozen ones; only its GDS was merged
again with the changed partition's. Its configuration first held the DEF to
the frozen one under [frozen], which the command refuses for a file equal to
its start ("frozen.start is the final layout itself"), so that table was taken
out. The run on the third partition run::

  SIGNOFF OPEN agg_combiner_eco (not signed off): 28 passed; open: drc; not applicable: frozen, antenna, rebuilt, faults, record
  figures: ... power_mw=277.81 period_ns=1.111 setup_slack_ns=0.082943 hold_slack_ns=0.007195 ...

drc is open on the same 'tool:' row as the frozen top (1,276 markers of
M4.W.3 on the register file pins inside the partitions), and levels passed on
the partition's PASS. The first top run, on the second partition run, failed
the slew limit as described above and was stopped.

Checks across the levels
------------------------

======================== =============================== =====================
Check                    Late change                     Frozen
======================== =============================== =====================
Flat timing, setup       +36.4 ps (func, slow)           +32.6 ps
Flat timing, hold        +3.3 ps (fast), +19.9 ps (slow) +3.3 ps, +20.3 ps
Scan flush               104 chains, longest 296         the same
DRC stand-in             every M4.W.3 marker on a pin    the same
Drop, both levels        1.90% (VDD), 2.60% (VSS)        1.90%, 2.60%
SLVT share               partition 5.3%, top 1.2%        5.3%, 1.2%
======================== =============================== =====================

Flat timing first failed on eight nets "without parasitics": the open CON
or SN outputs of two full adders that the change placed in each partition.
The script counted a driver pin with no net as loaded; it now passes over
such a pin, and it was seen to fail again on a partition SPEF with the net of
``stat_word[20]``'s new buffer taken out (four loaded nets without
parasitics, one in each partition).

Open
----

* The top's drc item, a fault of the command.
* The partition's worst hold at SS is +0.3 ps on a scan input's budget; flat
  timing gives that input +19.9 ps at the slow corner.

Clean checkout
--------------

``make signoff`` from a clean checkout of commit c8b2de5 rebuilt the frozen
design and the late change to GDS and ran every step::

  SIGNOFF PASS agg_partition: 28 passed; ...
  SIGNOFF OPEN agg_combiner (not signed off): 29 passed; open: drc; ...
  SIGNOFF PASS agg_partition_eco: 30 passed; ...
  SIGNOFF OPEN agg_combiner_eco (not signed off): 29 passed; open: drc; ...
  signoff steps: 17 passed, 0 failed

Every figure came out within 2% of the record, and flat timing gave the
figures above.

