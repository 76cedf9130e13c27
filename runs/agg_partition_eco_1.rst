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

Each condition of the change is proved on the changed layout by a check
that runs in ``make signoff``:

=================== ==========================================================
Condition           Check
=================== ==========================================================
Outline unmoved     the command's ``frozen`` check, ``keep = outline``, against
                    the frozen final DEF
Pins unmoved        the same check, ``keep = pins`` and ``pin_order``
Macros unmoved      ``make eco-macros-unmoved`` (scripts/macros_unmoved): each
                    of the 8 register files keeps its name, status, location
                    and orientation; it fails on a copy with them moved
Under 5% changed    the goal ``eco_cells_changed_pct`` on the ``frozen``
                    check's counts of added, removed, resized and moved cells
=================== ==========================================================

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
Neither that buffer nor that flop is among the changed cells. The loss is in
the flop's clock, as the next section shows. At FF the worst hold is the
frozen one, +3.3 ps. The margin is small but met; flat timing judges the real
drive from the top.

Hold at the first flop of chain 7
---------------------------------

The change hung 14 of its 17 new flops (``stat_drop_q[15:2]``) on the clock
leaf ``clknet_leaf_60_core_clk``, which already clocked 23 flops at the pin
edge, ``ing_data_q[110]`` among them. The leaf buffer (BUFx8) went from 23 to
37 loads and from 13.1 to 22.6 fF, and its wire from 19.8 to 35.1 um. The clock
at the flop now comes 9.9 ps later with a slew of 53 ps in place of 35, and the
slower edge raises the flop's hold time by 5.0 ps. The data side is unchanged
to within 0.6 ps, so the path lost 14.3 ps. The 6.4 ps of the summary compares
two different paths, because the frozen worst (``ing_data[171]``, +6.7 ps) sits
on another leaf and now has +7.5 ps.

The stages below are from an OpenROAD session on each run's netlist and SS
parasitics from sign-off, with the func constraints and the reference pin that
they choose (the register nearest the mean clock arrival). Times are in ps at
SS. Both slacks match those of sign-off.

====================================== ============== ==============
Stage of scan_in[7] to ing_data_q[110] Frozen         Late change
====================================== ============== ==============
Clock at the reference pin, early      169.37         169.89
Input delay                            20.00          20.00
Port wire                              1.08           1.11
Hold buffer (hold2755, BUFx4)          36.04          36.05
Port buffer (scan_in_7_buffer, BUFx2)  20.55          20.55
Wires to SI                            0.07           0.07
Data arrival at SI                     247.11         247.67
Clock at the leaf buffer's input       151.62         152.10
Leaf buffer delay                      56.31          64.94
Leaf buffer load, fF                   13.1 (23 pins) 22.6 (37 pins)
Leaf wire to the flop                  1.13           1.92
Clock at the flop, late                209.06         218.96
Clock slew at the flop                 35.0           53.1
Uncertainty                            8.00           8.00
Library hold time                      15.47          20.43
Slack                                  +14.59         +0.28
====================================== ============== ==============

::

  frozen       23   13.1390   34.8798   56.3057  207.9225 ^ clkbuf_leaf_60_core_clk/Y (BUFx8_ASAP7_75t_R)
  late change  37   22.5981   52.8510   64.9379  217.0397 ^ clkbuf_leaf_60_core_clk/Y (BUFx8_ASAP7_75t_R)
  frozen                             15.4676  232.5228   library hold time
  late change                        20.4267  247.3891   library hold time

The routes of ``scan_in[7]``, of the link to the port buffer and of the link to
SI are the same in both DEFs, and neither buffer, the flop nor the leaf buffer
moved. In the clock tree, only leaves 60, 61 and 62 gained pins, the 17 new
flops. The trunk above the leaves kept its wires, and 14 gated leaves kept
their pins but were routed again, none by more than 4 um. The one change in
the data's parasitics is a coupling of 0.02 fF from ``scan_in[7]`` to the wire
of the new port buffer of ``stat_word[30]``, worth 0.03 ps. The new cells
placed near the path are no other cause.

Every one of the 22 port inputs captured on that leaf lost 12.5 to 14.5 ps at
SS, and 16 of them are now below 5 ps, where none was before. At TT the path
lost 8.6 ps (+15.6 to +7.0) and at FF 5.3 ps (+14.7 to +9.4).

The router's own timing saw it too. The update step ended with a worst hold of
-1.10 ps, and the finished layout with +1.4 ps where the frozen one had +4.4 ps.
Its log shows a setup repair alone, and the change step does not stop on a
hold loss.

The change step can avoid this without touching the frozen cells. After the
update, the new flops' clock pins are moved to a leaf buffer of their own, the
BUFx8 of the other leaves, driven from ``clknet_2_0__f_core_clk`` like leaf 60
and placed among them, as the tree's post-step hook does for the register
file clocks. It costs one cell. The frozen leaf then keeps its 23 loads, and
only its rerouted wire differs. A lighter choice is to resize the leaf buffer.
The same session gave these estimates on the late change's netlist, in ps,
with the extracted wires kept (for the new leaf, the added 3.0 fF of wire as
a lumped load):

======================================= ========== ========== ==============
Clock of the new flops                  scan_in[7] Worst hold New flops'
                                                   at SS      clock, middle
======================================= ========== ========== ==============
On leaf 60, as built                    +0.28      +0.28      201 to 202
On leaf 60, its buffer BUFx10           +9.91      +7.05      195 to 196
On leaf 60, its buffer BUFx12f          +21.18     +5.67      186 to 187
On a BUFx8 leaf of their own            +15.39     +7.48      185
======================================= ========== ========== ==============

The mean clock arrival is 188.4 ps, so every case keeps the new flops, which
drive ports, within the 30 ps of the clocks check. Setup at SS stayed at
+38.4 ps in each.

The change step now takes the leaf of their own (flow/eco/clock_leaf.tcl,
sourced by the update step): the 17 new flops hang on
``eco_clock_leaf_buffer``, a BUFx8 at their middle driven from
``clknet_2_0__f_core_clk``, and the leaves that had taken them are routed
again. The step also stops when the router's worst hold after the change is
negative; without the new leaf it stopped with "worst hold -1.10 ps after the
change", and with it the router reads +4.00 ps. A run of the changed
partition's placement, frozen, routing, electrical, slack, clocks and goals
checks on the rebuilt layout gave:

=============================== ============== ============== ==============
Figure                          Frozen         Late change,   Late change,
                                               as first built own leaf
=============================== ============== ============== ==============
Hold, SS                        +6.7 ps        +0.3 ps        +3.8 ps
Hold, FF                        +3.3 ps        +3.3 ps        +2.7 ps
Setup, SS                       +33.3 ps       +38.4 ps       +38.5 ps
Cells changed or moved          \-             1.58%          1.76%
=============================== ============== ============== ==============

runs/agg_partition_eco_2.png (drawn by flow/eco/picture.tcl, as the first
picture) shows the changed cells of the rebuilt layout: the new leaf buffer
sits among the new flops at the pin edge, and the cells that it pushed aside
lie around it.

The worst hold at SS is now the frozen worst path (``ing_data[171]`` to its
port register, +3.8 ps against +6.7 ps frozen), and at FF a frozen scan link
inside the port registers (``ing_data_q[170]`` to ``ing_data_q[150]``,
+2.7 ps against +3.3 ps); both moved with the cells that the new leaf buffer
pushed aside in legalization (181 cells moved, against 148).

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
* The partition's hold margins after the fix, +3.8 ps at SS and +2.7 ps at
  FF, are met but small; the whole sign-off of the rebuilt late change is
  recorded with the release.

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

