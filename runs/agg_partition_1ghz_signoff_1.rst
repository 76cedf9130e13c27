agg_partition_1ghz, sign-off and the register files' clock buffers
=================================================================

The grade's partition from its trial (runs/agg_partition_1ghz_place_1.rst)
went through the whole sign-off run at 1000 ps. It passed 28 checks,
timing among them, and failed only on the static drop of VSS (and on the
record, which had no row yet)::

  FAIL  ir           1 of 2 items passed, 541 s
          fail drop/VSS: 1.0341 % (at most 1), 7.24 mV at hold2585 (51.975, 37.8)
  figures: ... setup_slack_ns=0.028968 hold_slack_ns=0.004752 ...

Cause
-----

The drop map of the run has one VSS rail, at y = 37.80 um, at 3 to 7 mV all
along the band, while every other rail stays near 1 mV. Its M1 and M2
segments carry up to 25 and 41 uA, ten times those of the rails around it.
The rail has the same vias to the M5 straps as the others, so the load is
the cause. The tree hook sets the macros' clock buffers 2 um below each
macro's lower edge and the branch buffer 2 um below the row's middle, so all
seventeen (BUFx8 and BUFx16f, about 18 and 21 uW each at 1 GHz) stood in the
two rows that share that rail, and the drop peaked between two VSS straps
beside the branch buffer. Release 1.1's late change has its worst drop on
the same rail (6.2 mV, 0.884%), so the grade's 11% more switching took it
over the partition's 1.0% share.

Fix
---

The tree hook takes a stagger (PARTITION_MACRO_CLOCK_STAGGER, 0 in release
1.1, 0.54 um in the grade). Each macro's second clock buffer stands two rows
below its first, and the branch buffer four rows below, so the buffers share
out three VSS rails (37.80, 37.26 and 36.72 um) and as many VDD rails. The
grid is not changed. Release 1.1's layouts are unchanged, since the stagger
is 0 there.

Second run
----------

The partition was taken again from the tree on, with the same synthesis
and placement, and signed off whole with ``--record``::

  PASS  slack        54 of 54 items passed, 134 s
  PASS  drc          3 of 3 items passed, 597 s
  PASS  ir           2 of 2 items passed, 615 s
  figures: ... power_mw=71.749 period_ns=1 setup_slack_ns=0.033304 hold_slack_ns=0.005444 ...
  SIGNOFF PASS agg_partition_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

================== ================ ================
Figure             First run        Second run
================== ================ ================
Setup WNS (SS)     +29.0 ps         +33.3 ps
Hold WNS           +4.8 ps          +5.4 ps
VDD drop           under 1.0%       0.64%
VSS drop           1.034%           0.61%
Power              71.75 mW         71.75 mW
Verdict            FAIL (ir)        PASS
================== ================ ================

Third run
---------

The top's first sign-off run then failed on the slew at the partitions'
``out_data[230]`` pins (runs/agg_combiner_1ghz_signoff_1.rst). The cause lies
in the partition, whose repair now aims 20% under the slew limit
(``SLEW_MARGIN`` of the grade's settings). The partition was taken again
from placement and signed off whole with ``--record``::

  figures: ... cell_area_um2=2895.2 ... power_mw=71.816 period_ns=1 setup_slack_ns=0.035672 hold_slack_ns=0.002647 ...
  SIGNOFF PASS agg_partition_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +35.7 ps and hold +2.6 ps (at FF), and the drop 0.58% on VDD and
0.53% on VSS. The hold margin is as small as release 1.1's late change had
(+2.7 ps).

The drop figures rest on the register files' Liberty power and the locked
3 mW each, and on their typical-only view, so they are estimates.

Not checked here
----------------

The DRC of the run covers 36 of the 88 windows of 10 um, drawn by the
default seed. The other windows are checked by make drc-cover-1ghz
(runs/drc_cover_1ghz.rst). Flat timing and the summed drop are judged with
the top.
