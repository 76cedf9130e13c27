agg_partition, whole sign-off after the record
==============================================

The layout of run route_4 was signed off again once its main figures were
recorded in runs/signoff.csv and the pending list was emptied. Nothing in the
layout, constraints or RTL changed since run 5 of the previous record::

  PASS  slack        54 of 54 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  record       17 of 17 items passed
  SIGNOFF PASS agg_partition: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

================================ ===========================================
Figure                           Value
================================ ===========================================
Setup slack, func (SS)           +33.3 ps
Hold slack (FF)                  +3.3 ps
Cells, cell area                 15,909 synthesized, 2,919 um2 placed
Power, IR drop                   67.1 mW, 0.88%
Router and DRC faults            0, 0
================================ ===========================================

Not judged by this run: flat timing with the top (the project's own
flat-timing check), and the DRC deck ran on 36 of the die's 88 windows as the
sign-off command samples a die of this size. ASAP7 has no antenna rules.
