agg_partition, sign-off of the routed partition
===============================================

The layout of run route_4 went through the whole sign-off five times. Each of
the first three found faults in the layout or the configuration, which were
mended before the next. The fourth passed every check that has anything to
judge but the record of figures. The fifth, on the same layout with that item
listed in signoff/pending, reads::

  OPEN  record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for agg_partition: run once with --record, and commit it
  SIGNOFF OPEN agg_partition (not signed off): 27 passed; open: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Runs
----

===== ======================================= ==========================================
Run   Failing items                           Cause and fix
===== ======================================= ==========================================
1     rtl, equiv, structure, crossings,       The shared tie cells and the macro clock
      power, ir, gatesim (final), parasitics  buffers had the names of their nets, which
      (49 nets)                               Verilog forbids ("Failed to detect width
                                              for identifier \\wmask_tie_0"). The nets
                                              were renamed.
2     structure: stat_word[31:16] constant,   Both are in the specification. They are
      test_mode unread                        listed under [[allow]] with their reasons.
2     ir drop/VDD 1.097% (7.68 mV at          The west end of the band had no M5 strap.
      3.78, 38.07 um)                         A strap pair now climbs the first slot.
2     gatesim: synthesized netlist from a     Not in the partition's layout. It passed
      random start (held_limit assertion      in runs 3 to 5 on the same netlist.
      in agg_ingress)
3     electrical: slew at SS, hold2098/Y      Timing repair on the global routes is off,
      0.390 ns (at most 0.32)                 so slews were no longer mended there. A
                                              post-route hook now mends them.
3     ir drop/VSS 1.140% (7.98 mV at          The highest M6 pair stood 4 um under the
      51.95, 37.80 um)                        band's upper edge. The M6 straps moved up
                                              2.2 um.
4, 5  record                                  Open, see signoff/pending.
===== ======================================= ==========================================

Figures of runs 4 and 5
-----------------------

================================ ===========================================
Figure                           Value
================================ ===========================================
Setup slack, func (SS, TT, FF)   +33.3, +326.2, +476.0 ps
Setup slack, shift and capture   +8,922 ps at SS
Hold slack, every mode (SS/TT/FF) +6.7, +11.1, +3.3 ps
Clock latency (SS), skew         188 ps, 25.1 ps
Clock slew at TT                 28.4 ps
Port register skew               15.1 ps
Cells, cell area                 18,782 placed, 2,919 um2
Power, IR drop                   67.1 mW, 0.88% (6.19 mV)
Router and DRC faults            0, 0 (10,679 stock markers not judged)
Wire length                      146,032 um
================================ ===========================================

The bench, coverage, mutant and gate simulation checks ran on the top
testbench and passed in runs 3 to 5. The record check is open until
runs/signoff.csv holds the partition's row. The DRC deck ran on 36 of the 88
windows of the die. The core area and utilization that sign-off prints
(3,748 um2, 138%) count the rows only, not the pin slots and the macro row.
