agg_combiner, first whole sign-off runs and the checks across both levels
=========================================================================

The top was run whole through sign-off on the layout of
agg_combiner_route_2, and twice on that of agg_combiner_route_3, with the
partition's own whole run under ``build/signoff/agg_partition``. The checks
across both levels (flat timing, scan flush and the sum of both levels'
drop) ran on the outputs of the second and the third run, with the same
figures.

Configuration
-------------

The crossings check first found 1,632 unlisted crossings in mission mode and
280 in capture. Most came from the reset pins, which reached every register
through the synchronizers' bypass because ``test_mode`` was free in the
mission-mode constraints. With it held at 0 there, the configuration lists:

* the resets, as scheme reset to their own synchronizers, in mission mode;
* the resets in the test modes, as scheme other, since the bypass drives
  every register from the pins;
* each synchronized reset into the other domain, and the request and
  acknowledge of both handshakes, as synchronisers (``agg_sync``);
* the start mask (``transfer_mask`` to ``start_mask``) and the status
  snapshot (``held`` to ``fab_status``) as qualified;
* ``stat_word[31:16]`` of the partitions as static, since those pins are tied
  low inside the partition and have no clock in its timing view.

The unused AHB inputs and the constant ``ahb_hreadyout`` and ``ahb_hresp``
are listed under [[allow]]. The supplies are fed at 21 VDD and 24 VSS points
on the M9 straps, one for each bump of a 40 um array per rail with the rails
20 um apart along both axes, written by ``scripts/bump_sources`` from the
final DEF.

First run
---------

::

  SIGNOFF FAIL agg_combiner (not signed off): 24 passed; failed: gatesim, ir, drc, lvs, levels, record; not applicable: frozen, antenna, rebuilt, faults

======== =============================================================
Check    Failing items
======== =============================================================
gatesim  all 24 runs, from the random starts seed1 and seed3
ir       drop/VDD 11.54%, drop/VSS 8.76% (limit 2.0%)
drc      M4.AUX.3, M4.S.1, M4.W.3, M6.W.2, V7.M7.EN.1
lvs      shorts: VDD to VSS to ``_00010_`` to ``_00041_``
levels   the partition's run said FAIL (its record row was missing)
record   no row for the top in runs/signoff.csv
======== =============================================================

The short, the M4 markers in the spine, the M6 and V7 markers and the drop
are mended in agg_combiner_route_3. The partition's next run said PASS.

Second run
----------

::

  SIGNOFF FAIL agg_combiner (not signed off): 26 passed; failed: gatesim, ir, drc, record; not applicable: frozen, antenna, rebuilt, faults
  figures: ... power_mw=277.73 ... setup_slack_ns=0.082943 hold_slack_ns=0.007195 ...

========================= ======================================================
Check, item               Result and cause
========================= ======================================================
gatesim, all 24           seed1 stops on ``ring_overflow`` (agg_part_leaf.sv:133)
                          in u_part3, seed3 on ``credit_overflow``
                          (agg_part_root.sv:133) in u_part2, both at 1 ns, before
                          the reset has passed ``part_rst_n`` and the partition's
                          reset register. seed2 and the all-ones start pass.
ir, drop/VDD              2.30% (16.1 mV at u_part0), limit 2.0%
ir, drop/VSS              2.65% (18.6 mV at u_part0), limit 2.0%
drc, rule/M4.W.3          1,276 markers, each inside a register file's outline in
                          a partition, on the partition's M4 via landings over the
                          register file's supply pins. The partition's own run
                          takes the register file by its LEF pins and passes them.
record, run               no row for the top in runs/signoff.csv
========================= ======================================================

Every one of these is a row of signoff/pending. The pending list did not
exist when this run started, so it closed on FAIL. The third run, on the same
layout and with the list in place, gave the same figures and closed open::

  SIGNOFF OPEN agg_combiner (not signed off): 26 passed; open: gatesim, ir, drc, record; not applicable: frozen, antenna, rebuilt, faults

Timing passed at every corner: setup +82.9 ps at SS (``egr_ready`` into the
egress clock gate), hold +7.2 ps at FF (a scan link in the egress buffer),
clock skew 22.9 ps, port skew 12.9 ps and clock slew 30.3 ps. levels passed
on the partition's second run.

Flat timing
-----------

Both levels' final netlists and extracted parasitics were linked in the
router's timer, one corner a run. Pin columns give the worst path that
crosses a partition pin.

======== ====== ============ =========== ============ ===========
Mode     Corner Setup        Hold        Pin setup    Pin hold
======== ====== ============ =========== ============ ===========
func     slow   +32.6 ps     +20.3 ps    +109.1 ps    +51.3 ps
shift    slow   +5,010.1 ps  +20.3 ps    +5,487.4 ps  +51.3 ps
capture  slow   +5,010.1 ps  +20.3 ps    +5,487.4 ps  +51.3 ps
func     fast   +294.3 ps    +3.3 ps     +490.7 ps    +18.6 ps
shift    fast   +5,483.2 ps  +3.3 ps     +5,736.7 ps  +18.6 ps
capture  fast   +5,483.2 ps  +3.3 ps     +5,736.7 ps  +18.6 ps
======== ====== ============ =========== ============ ===========

The worst setup and hold lie inside the partitions and equal the
partition's own run (+33.3 ps and +3.3 ps), so the top's tree costs them
nothing. The script was first fixed to read the sign-off run's parasitics,
which are named by corner kind (``SS.spef``, ``FF.spef``). It was seen to
fail on a partition folder whose FF parasitics were cut short::

  func     fast     -     -    [ERROR STA-1670] build/top_flat_bad/parasitics/FF.spef line 724260, syntax error at the end of the file.

Scan flush
----------

The flush ran on the netlists that sign-off judged, since the top's chains
are reordered after the tree::

  SCAN SHIFT PASS: 104 chains, 328 shift cycles
  scan_shift: PASS: 104 chains of agg_combiner, longest 296

A copy of the final netlist with one scan flop's enable tied low failed with
33 mismatches.

Drop of both levels
-------------------

``make ir-sum`` adds each rail's drop from both sign-off reports against 3%::

  rail      agg_combiner   agg_partition       sum     limit  result
  VDD             2.298%          0.576%    2.873%      3.0%  PASS
  VSS             2.654%          0.884%    3.539%      3.0%  FAIL

It was seen to fail on a rail missing from one report, on a missing report,
on a report without an ir check and on one whose ir check ended in an error.
It first refused the third run's report as well, because an ir check on the
pending list ends as open, and it now reads the figures of an open check.
The VSS miss is listed here only, since the pending list takes sign-off's
own checks alone.

Open
----

* The drop fails the top's share and, on VSS, the sum of both levels. With
  the partitions at the specification's 3 mW a register file in place of
  their Liberty's 8 mW, a scratch run read 1.18% and 1.09% at the top.
* gatesim from random starts needs a change to the bench or to the
  partition's assertions, neither of which the top owns.
* drc was judged on 92 of 459 windows.
* The top has no row in runs/signoff.csv.
* ``make signoff``, which runs both whole runs and then these checks, was
  not run end to end. Each of its steps was run on its own.
