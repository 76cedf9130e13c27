agg_combiner_1ghz, sign-off and the slew of the partitions' output pins
======================================================================

The grade's top, taken through routing on the views of the grade's signed-off
partition (runs/agg_partition_1ghz_signoff_1.rst, second run), went through
the whole sign-off run at 1000 ps. Timing, drop, DRC and every other check
passed, but the slew at four partition pins failed, the same bit in every
placement::

  FAIL  electrical   13 of 19 items passed, 296 s
          fail slew/func/SS: 8 pins over; worst u_part1/out_data[230] 0.3603 ns (at most 0.32), wire5572/A 0.3603 ns (at most 0.32)
  PASS  slack        63 of 63 items passed, 298 s
  figures: ... setup_slack_ns=0.048407 hold_slack_ns=0.008919 ...

Cause
-----

The top's wire from each ``out_data[230]`` pin to its repair buffer is
1.4 um long, so the top's own load is small. The slew comes from inside the
partition. Its port buffer for that bit (``output960``, BUFx3) stands at
x = 87.5 um, at the payload's end of the logic band, and drives an 87 um
wire to the pin at the west edge. The partition's timing view gives that pin
an output capacitance of 30.3 fF, the largest of all 256 ``out_data`` pins.
The partition's own sign-off loads each output with 4 fF, under which the
slew stays within the limit. 77 of the partition's 295 port buffers stand
more than 40 um from the pin edge (87 of 279 in release 1.1's late change).

A first try raised the top's repair target (``SLEW_MARGIN`` = 20 at the
top). The top was routed again and the slew at the pins was unchanged
(0.361 ns), as the wire length predicts, and that setting was dropped.

Fix
---

The partition's repair aims 20% under the slew limit (``SLEW_MARGIN`` = 20 in
the grade's partition settings). The partition was laid out again from
placement and signed off (its third run), and the top was routed again on
its new views. Timed with the views after routing, no pin of the top is
over the slew limit.

Second run
----------

::

  PASS  electrical   19 of 19 items passed, 277 s
  PASS  slack        63 of 63 items passed, 279 s
  figures: ... cell_area_um2=6548.9 wire_length_um=3.5847e+05 power_mw=297.6 period_ns=1 setup_slack_ns=0.061915 hold_slack_ns=0.008107 ...
  SIGNOFF PASS agg_combiner_1ghz: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checks across both levels pass on these runs: flat timing in every mode
and corner, the scan flush of all 104 chains, the landing check of the
grade's partition, its register files where release 1.1 has them, the drop
sum, the SLVT share and both floorplan checks.

=========================== ================ ================
Figure                      First run        Second run
=========================== ================ ================
Top setup WNS (SS)          +48.4 ps         +61.9 ps
Top hold WNS (FF)           +8.9 ps          +8.1 ps
Worst slew at SS            0.360 ns         within 0.32 ns
Flat setup, func SS         +28.4 ps         +35.0 ps
Flat hold, SS / FF          +26.3 / +5.4 ps  +26.3 / +2.6 ps
Drop VDD, top / sum         1.42% / 2.05%    1.42% / 2.00%
Drop VSS, top / sum         1.83% / 2.44%    1.83% / 2.36%
Verdict                     FAIL             PASS
=========================== ================ ================

Flat timing is scripts/flat_timing on the sign-off outputs of both levels
(``make flat-timing`` with the grade's constraints). The drop figures rest on
the register files' Liberty power and typical-only view and are estimates.

Not checked here
----------------

The run's DRC covers 92 of the top's 459 windows, 78 of the 115 that hold the
top's own signal wires in the first run. The rest are drawn by make
drc-cover-1ghz (runs/drc_cover_1ghz.rst).
