Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below is a
failing case that they worked through by hand. The specification carries every
fix. A second reading of the plan added five cases (R9 to R13).

A finding is marked covered only when the named run exists and passes on the
current RTL or layout. Runs are those of the top-level testbench
(``+test=NAME``) or layout runs recorded under runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With four egress entries per partition, a taken entry's credit returns
       as a new entry seven cycles later and a partition pops at most every
       other cycle. Random keys often take one partition three or four times
       in a row, so its buffer empties and the merge runs near 0.89 records a
       cycle.
     - high
     - Eight entries per partition (six give about 0.997).
     - ``workload`` (both rates at 1000), ``directed`` case
       ``next_eight`` (one partition holds the next eight keys) and
       ``long_row``
     - covered
   * - R2
     - A 4 x 2 macro array cannot be routed. The macro's pins are all on M4
       at its west edge and M1 to M4 are blocked over it, and partition
       signals stop at M5 (north-south). Lanes 1 to 3 face the back of the
       next column, so about 600 nets must pass the 13.8 um left above and
       below the array.
     - high
     - One row of eight macros, R0, along the north edge, each with a 5 um
       pin slot on its west side opening south onto the logic.
     - partition routing: runs/agg_partition_route_1.rst to
       agg_partition_route_4.rst (congestion map and routed picture), no
       detailed-route fault, and the partition's whole sign-off run
     - covered
   * - R3
     - The payload took its key from the head flop, which by then holds the
       next key: sender 3 with head 100 and next 105 pops 100, head takes
       105, and record 100's sum and count leave under key 105.
     - high
     - The winning key and leaf are registered at the pop and travel with the
       payload.
     - every run compares each aggregate field by field with the model;
       ``directed`` case ``head_next`` (head 100, next 105)
     - covered
   * - R4
     - The root trusted current head valid bits but compared level-1 winners
       from the previous cycle. At merge start the smallest key loaded last
       was missed and a larger key was popped first. A dry sender refilled
       with a smaller key showed the same fault.
     - high
     - Every level-1 node recompares every cycle and registers a ready bit
       with its winner. The root pops only when all four ready bits are set.
     - ``directed`` cases ``smallest_last`` and ``dry_refill``
     - covered
   * - R5
     - Arriving keys entered whichever flop was empty, and the refill could
       overwrite next with stale SRAM data, losing a record or repeating one.
     - high
     - The slot against the read pointer after the pop decides: slot rd to
       head, rd+1 to next, later slots to SRAM only. A refill is issued only
       for a slot written before the decision cycle.
     - ``directed`` cases ``pop_offsets_one``, ``pop_offsets_two`` and
       ``pop_offsets_three`` (arrivals at each offset around the pops, with
       one, two and three records buffered); ``arrivals``
     - covered
   * - R6
     - Credits granted to a sender whose records were then dropped as
       inactive were never returned, so a later merge waited for that sender
       forever. After a core reset alone a partner with old credits could
       overrun a ring.
     - high
     - Every credited record is stored, active or not. Mask and start cross
       together. The core reset clears the partner's counters too and ends
       the merge.
     - ``directed`` case ``early_sender`` (back-to-back merges with a
       sender that sent early), ``core_reset`` (reset in mid-merge, then a
       new start)
     - covered
   * - R7
     - The top holds about 11,000 flops, so 16 top chains of 320 cannot hold
       them (the egress buffers alone are 8,192).
     - high
     - Top chains sized from the flop count: 40 chains of at most 300, scan
       port width 104 (40 top chains and 64 partition chains).
     - floorplan check (chain lengths and clocks) and the scan flush
       through all 104 chains of the signed-off netlists (longest 296)
     - covered
   * - R8
     - Dropping duplicates at the partition output leaks output credits,
       because the pop has already spent one; after eight duplicates the
       partition never pops again. A dropped record may also be the final
       one.
     - medium
     - The late change returns the credit to the partition's own counter in
       the cycle of the drop, and the end of a partition is signalled by
       ``stat_done`` (see R9).
     - late-change testbench run ``duplicates`` (16 drops in a row with one
       output credit left, the last of them final, and 65,540 drops in one
       merge), in the sign-off of the late change's partition and top
       (runs/agg_partition_eco_1.rst: partition SIGNOFF PASS, top open only
       on the DRC row of the sign-off command; both SIGNOFF PASS in
       runs/release_1_1.rst)
     - covered for the late change
   * - R9
     - The late change could not end a partition whose final record is a
       dropped duplicate: the top ended a partition only on a record with bit
       224 set, and the frozen top could not be changed.
     - high
     - ``stat_done`` pulses the cycle after the final record's output slot,
       and the top ends a partition on it once its buffer is empty.
     - ``directed`` cases ``idle_partitions`` and ``empty_mask``; every
       merge of every run must end
     - covered; the dropped final record is tested by the late change's
       ``duplicates`` run (see R8)
   * - R10
     - The ``last`` bit was only in lane 3 and arrived two cycles after the
       pop, so a sender's next run, already in its ring, could be popped
       into the current merge.
     - high
     - The ``last`` bit of every ring slot is kept in flops and marks the
       sender finished in the pop cycle.
     - ``directed`` case ``next_run_early`` (key 900 ``last`` then key 5
       of the next run)
     - covered
   * - R11
     - Initial credits could be sent while the link partner was still in
       reset, and were then lost for good.
     - high
     - The partner must count credits from the 16th edge after the reset
       rises, and the combiner sends none before the 32nd.
     - ``credits`` (the partner counts from the 16th edge; no beat before
       the 32nd)
     - covered
   * - R12
     - A fabric reset during the start handshake could clear the mask while
       the core captured it, or reach core flops asynchronously, and start a
       merge with part of the mask.
     - high
     - The mask stands in a transfer register that no reset clears, and each
       reset reaches the other domain through a synchronizer on both edges.
     - ``reset_sweep`` at two clock phases (fabric, core and both resets
       asserted 0 to 39 core cycles after a START write)
     - covered
   * - R13
     - A start written while a merge ran had no defined outcome.
     - medium
     - The start waits, with its mask, until the running merge is over.
       STATUS.BUSY stays set from the write to the end of its merge.
     - ``registers_status`` (start while a merge runs, start during XFER),
       ``random``
     - covered

1 GHz grade
-----------

The plan of the 1 GHz grade was read in the same way by a reviewer who had
not written it, against the budgets, with the grade's limits beside the
900 MHz ones and the release's run records. The specification's section
Speed grade 1 GHz carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - G1
     - The testbench runs the fabric clock at twice the core period, and
       every bench, gate simulation and power run takes the core period.
       At 1000 ps the fabric clock runs at 2000 ps, so constraints and a
       design file that state 2222 ps fail the bench's clock check and
       leave power and drop without a workload.
     - high
     - The grade's constraints and design file time ``fab_clk`` at
       2000 ps, within the 2222 ps limit and faster than 450 MHz.
     - the grade's ``bench``, ``gatesim`` and ``power`` checks at 1000 ps;
       fabric setup and AHB-Lite budgets in the grade's flat timing
     - covered
   * - G2
     - Release 1.1's pop loop had +33.3 ps at 1111 ps, about -78 ps at
       1000 ps if its delay stays, and its worst paths were already mostly
       SLVT, so a threshold swap cannot recover it.
     - high
     - Synthesis and placement of both levels at 1000 ps come first, and
       any change to the compare is planned from their paths.
     - runs/agg_partition_1ghz_place_1.rst (the loop meets at +37.7 ps
       placed and +16.4 ps routed, with 11 cells that are not SLVT); the
       grade's partition sign-off, setup +33.3 ps
     - covered
   * - G3
     - The top's own one-cycle loops were left out: the final merge
       compare (+62.0 ps at 1111 ps, about -49 ps at 1000 ps) and the
       reducer's 64-bit sum (about -22 ps), both needed every cycle for
       the throughput goal.
     - medium
     - The top gets the same trial, and the classes name both loops.
     - runs/agg_combiner_1ghz_place_1.rst; the grade's top sign-off and
       its throughput goals at 1000 per kcycle
     - covered


Metal-only revision
-------------------

The plan of release 1.3 was read by a reviewer who had not written that
part of it, with the requirements, the released documents, bench and run
records, against the budgets and the checks of the sign-off command. The
specification's section Release 1.3 carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 6 26 20 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - M1
     - A spare flop with a tied clock fails timing at every level. The
       timing sign-off needs a clean constraint check in every mode and
       corner, and that check reports every register clock pin that no
       clock reaches, in func, shift and capture alike.
     - high
     - Each spare flop is clocked from the nearest ``core_clk`` leaf, with
       D, SI and SE tied low, and stays off the scan chains. The flops are
       tried on the base first, with the equivalence and timing checks.
     - runs/agg_partition_1ghz_base_1.rst (spares in, timing and
       equivalence), runs/agg_combiner_1ghz_base_1.rst, the spare cell
       check; runs/metal_revision_1.rst (sign-off of both metal levels)
     - covered
   * - M2
     - With gates of at most three inputs the saturation is three gate
       levels on the counters' increment path, not one: six NOR, two NAND3
       and an OR-AND from the counter's own flops, each with a wire to a
       spare group, against the one gate (about 75 ps) budgeted. Release
       1.2's trial had the output count class at +30.8 ps routed, and a
       change in metal can neither resize nor buffer.
     - high
     - Four-input NAND and NOR in the spare mix, which keep the detect to
       two levels. Spare groups beside each half of the counters. The
       base's layout constraints bound every path into both counters to
       750 ps, which keeps about 250 ps of setup slack at SS.
     - runs/agg_partition_1ghz_base_1.rst (the counters' slack),
       runs/metal_revision_1.rst (sign-off of both metal levels), the
       spare cell check, the metal-only GDS check
     - covered
   * - M3
     - A new bench run would make a thirteenth. The grade's design files
       list twelve runs, the most that the sign-off bench takes, and a
       thirteenth fails the design check at both metal levels. The
       ``duplicates`` run already drives 65,540 drops through one merge,
       and the drop count wraps to 4.
     - high
     - The bench patch extends ``duplicates`` with 65,536 kept records,
       and the model expects both halves to stop at 65,535. The patched
       bench is seen failing on the base function.
     - runs/metal_revision_1.rst (the bench at both metal levels, and the
       patched bench failing on the base function)
     - covered
   * - M4
     - The pin-edge strip was sized at full density. About 575 port
       registers and a buffer each take about 250 um2, 6.5 um of the
       38.5 um band with no free site, while the strip must also hold leaf
       clock buffers, hold buffers on the 20 ps minimum inputs, taps and
       spare groups, and the rest of the band is near 75% full. The
       detailed placement would push registers out of the strip.
     - medium
     - The strip is sized from that area over the band's height times the
       placement density (0.62), with the shared cells added, about 12 um.
     - the port distance section of the floorplan check, seen failing on
       release 1.2's partition; runs/agg_partition_1ghz_base_1.rst (port
       distances, slew at the top's partition pins)
     - covered

Checked and found to hold: the summed IR drop (the spare gates never
switch, and the spare flops add under 0.3% to each level's registers), the
SLVT share, the chain lengths with the spare flops off the chains, the
paths from the register files through D+3 to D+4 (+241.6 ps routed in
release 1.2's trial, runs/agg_partition_1ghz_place_1.rst), the input
registers' paths to the write data and to the leaves, and the frozen table
of the metal levels' sign-off configurations for a change that only
reconnects metal. At the top that table could not be run: the command
refuses a start with the final layout's content, which a metal revision's
top has, so it stands open as a tool row in signoff/pending with the
metal-only GDS check in its place.
