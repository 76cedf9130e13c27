agg_partition_1ghz, trial at 1000 ps
====================================

The grade's partition was synthesized and placed with release 1.1's
settings, floorplan and hooks, with the core period of the constraints at
1000 ps as the only difference (``make agg_partition_1ghz-place
agg_partition_1ghz-timing``). The function is the late change's, built in
from synthesis, and the outline is the released one, given to the floorplan
instead of being worked out from the cell area.

Synthesis gives 16,120 cells, 4,100 of them flops, and meets 1000 ps with
2 ps to spare by its own estimate, against 16,021 cells for the late change at
1111 ps. The released core then holds the cells at 52.6% before placement and
55.4% after it (the first line is from the floorplan's log of this run, whose
outline script then also reported the utilization)::

  outline: released core 100.602 x 72.090 um, utilization 52.6%
  figures: 18019 cells, 4100 flops, 2775 um2 of cells, core 100.60 x 72.09 um, utilization 55.4%

Paths by class
--------------

flow/path_classes.tcl gives the worst setup path of each class of endpoints
at SS in func mode, with the cells along it by threshold voltage (the start
flop included). At placement the clocks are ideal and the wires estimated.
The same run was taken on through the clock tree, routing and the landing
stage (``make agg_partition_1ghz-final``), and the routed column is timed on
the built tree and the router's extraction.

================================= ============= ============== ============= ==============
Class (endpoints)                 Placed slack  Cells S/L/R    Routed slack  Cells S/L/R
================================= ============= ============== ============= ==============
level-1 compare (``g_node``)      +37.7 ps      9 / 11 / 6     +16.4 ps      16 / 7 / 4
leaf refill and fill (``g_leaf``) +38.2 ps      15 / 6 / 7     +39.4 ps      15 / 7 / 7
root pop (``u_root``)             +41.0 ps      13 / 9 / 5     +60.4 ps      13 / 7 / 3
credit sender (``crd_sender_q``)  +49.0 ps      12 / 5 / 7     +40.3 ps      12 / 8 / 4
drop counter (``stat_drop_q``)    +97.2 ps      0 / 3 / 18     +64.8 ps      1 / 2 / 18
output count (``stat_count_q``)   +183.1 ps     0 / 15 / 7     +30.8 ps      0 / 5 / 18
payload (``u_payload``)           +337.6 ps     0 / 0 / 10     +241.6 ps     0 / 0 / 10
output ports (300 ps budget)      +388.2 ps     0 / 0 / 3      +255.9 ps     0 / 0 / 3
================================= ============= ============== ============= ==============

The worst placed path is the four-way key compare of a level-1 node, from
``g_leaf[4].g_used.u_leaf.head_key[1]`` to ``g_node[1].u_node.winner_key[11]``.
It runs through 26 cells, the start flop included: the 64-bit compares, then the select, buffered to
28 and 43 loads, and the winner key mux::

  g_node[1].u_node.winner_key[11]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  922.78  885.04   37.74 (MET)
  g_leaf[14].g_used.u_leaf.fill[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  924.13  885.91   38.22 (MET)
  u_root.refill_address[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  924.18  883.18   41.00 (MET)

Hold at FF is +4.8 ps at placement, on a register file input. Shift and
capture have over 8.9 ns of setup slack.

Against release 1.1
-------------------

The plan scaled release 1.1's routed slack of the pop loop (+33.3 ps at
1111 ps) to about -78 ps at 1000 ps. That scaling holds the path's delay
fixed. Synthesis and repair aimed at 1000 ps build a faster loop instead: the
late change's routed partition at 1111 ps, timed the same way, has the level-1
compare at +25.5 ps on a path of 29 SLVT, 3 LVT and 2 RVT cells, so the path
takes about 1086 ps of required time. The grade's takes about 984 ps on 16
SLVT, 7 LVT and 4 RVT cells. The gain comes from the structure that synthesis
picks for the tighter clock, not from the threshold, and the path still has
11 cells that are not SLVT. The whole partition has 286 SLVT cells of 18,770
(1.5%) after routing.

Decision
--------

The layout alone reaches 1000 ps with release 1.1's settings, so the pop loop
keeps its RTL and the grade's RTL is the late change's. No placement bound
and no threshold plan beyond the release's are needed. The grade's own
sign-off run decides (runs/agg_partition_1ghz_signoff_1.rst).

Not checked here
----------------

The routed figures come from the router's own extraction, not from sign-off.
Flat timing with the top and the drop were not run in this trial.
