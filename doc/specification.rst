Willowherb-AGG specification
============================

Willowherb-AGG is the partial-aggregate combiner of the query-offload SmartNIC.
It merges key-sorted runs from up to 64 senders into one aggregate per distinct
group key and sends the aggregates out in ascending key order. The block is
built in ASAP7 for a 900 MHz core clock. The top level, ``agg_combiner``, holds
four placements of one hardened partition, ``agg_partition``, and each partition
holds eight two-port SRAM macros, 32 in all.

The ports, registers and the outcome of every collision are tabulated in
*Willowherb-AGG interface*. This document gives the function, the pipeline,
clocks and resets, test modes and the physical plan.

Function
--------

Records
~~~~~~~

Every record on ingress, between the levels and on egress is 256 bits wide.

========= ======== ===========================================================
Bits      Field    Meaning
========= ======== ===========================================================
63:0      key      Group key, unsigned.
127:64    sum      Partial sum, wraps modulo 2^64.
159:128   count    Partial count, unsigned, wraps modulo 2^32.
191:160   minimum  Partial minimum, signed two's complement.
223:192   maximum  Partial maximum, signed two's complement.
224       last     Ingress: the sender's final record of its run. Partition
                   output: the partition's final record of the merge. Egress:
                   the final aggregate of the merge.
225       dup      Reserved for the duplicate flag of the receive engine.
                   Carried unchanged through every stage.
255:226   meta     Carried unchanged.
========= ======== ===========================================================

Aggregation
~~~~~~~~~~~

A merge covers the senders whose bits are set in the active mask when the
merge starts. Each active sender delivers one run: records in non-decreasing
key order, the final one marked ``last``. The combiner sends one aggregate for
each distinct key found in the runs, in strictly ascending key order. For the
records ``r1 .. rn`` of one key, taken in merge order, the aggregate is:

* key: the common key;
* sum: the sum of the sums, modulo 2^64;
* count: the sum of the counts, modulo 2^32;
* minimum and maximum: the signed minimum of the minima and the signed maximum
  of the maxima;
* bits 255:225: those of ``r1``;
* bit 224: set only on the final aggregate of the merge.

Merge order is the order in which the final merge takes records. Records of
equal key are taken by partition number first and then by leaf number, both
lowest first, and the records of one sender in arrival order. Sender ``s``
lives in partition ``s[1:0]`` at leaf ``s[5:2]``, so for equal keys the order
is by ``s[1:0]`` and then by ``s[5:2]``. Only bits 255:225 depend on this order.

A merge with an empty mask completes without an egress record.

Sizing
~~~~~~

``LEAVES`` in the package ``agg_pkg`` sets the leaves per partition and so the
sender count, ``4 x LEAVES``. The requirements allow 12 to 16, chosen from the
first synthesis to come nearest 25,000 cells per partition and 117,000 in all,
with the pop rate unchanged. The first synthesis at 16 leaves gave 15,917
cells per partition (4,083 flops) and 25,649 for the top, 89,300 in all, so
``LEAVES`` stays at 16, the largest allowed, and the planned size is corrected
to about 16,000 cells per partition and 26,000 for the top. No logic was added
to reach the first estimate. A sender ID of ``4 x LEAVES`` or more is an error,
which cannot occur at 16 leaves.

Ingress and credits
-------------------

Ingress is a credit-based link. The link partner keeps one credit counter for
each sender and may present a record for sender ``s`` only while its counter
for ``s`` is above zero. Every record presented with ``ing_valid`` is taken in
that cycle; there is no back pressure.

``core_rst_n`` resets the combiner and the partner's credit counters together,
so both start from zero. Each side releases the reset through its own
synchronizer. The partner must accept credits from the 16th rising edge of
``core_clk`` after ``core_rst_n`` rises. The combiner sends no credit before the
32nd rising edge, so the two releases may differ by up to 16 cycles.

After reset the combiner grants 16 credits to every sender below
``4 x LEAVES``, one sender per cycle with ``crd_count = 16``, and has sent
every grant by the 160th rising edge after ``core_rst_n`` rises. Thereafter it
returns one credit for each record that leaves a sender's ring (a pop), and
coalesces the credits of one sender that are still waiting into one
``(crd_sender, crd_count)`` beat. At most one beat leaves per cycle. A sender
with waiting credits is served within 64 cycles; the order of service between
senders is not specified.

A record is dropped, and counted, when its sender ID is ``4 x LEAVES`` or more
(``ERR_SENDER``), or when the partner holds no credit for that sender
(``ERR_CREDIT``). A record that holds a credit is stored in its sender's ring
whether or not the sender is active, so a run may arrive before its merge is
started.

Partition
---------

Each partition serves 16 senders. A sender has a ring of 16 records in SRAM
with its write pointer, read pointer and fill count in flops, and its head and
next keys in flops. The head holds slot ``rd`` whenever the ring is not empty,
so its valid bit is the fill count's non-zero test rather than a flop of its
own, and next is valid when the count is two or more and no refill is in
flight. The ``last`` bit of each of the 16
ring slots is kept in flops too, so that a pop knows at once whether it ends
the sender's run.

Memories
~~~~~~~~

The eight macros are ``fakeregfile_128x64`` of the ASAP7 platform, 128 rows of
64 bits with one read and one write port, both clocked by ``core_clk``. Bank
``leaf[3]`` holds a sender's records at row ``{leaf[2:0], slot[3:0]}``. Lane 0
holds the key, lane 1 the sum, lane 2 the count and minimum, lane 3 the maximum
and metadata. A record is written to all four lanes of its bank in the cycle
after it reaches the partition's port register.

The macro's read data for a row that is written in the same cycle is undefined;
the design never uses it. A read with an unknown address or enable corrupts the
data, in the project's model as in a real macro. The platform ships a
typical-only Liberty view (clock to data 218 ps, setup and hold 50 ps), so all
timing through the macros is an estimate and carries a 10% derate.

Leaves and the tournament
~~~~~~~~~~~~~~~~~~~~~~~~~

A leaf takes part in the merge when its sender is active and not finished. A
sender is finished once its ``last`` record has been popped, and is unfinished
again at the next start that makes it active.

An arriving record is placed against the read pointer after the current
cycle's pop. If it lands in slot ``rd`` its key is loaded into head, if in slot
``rd+1`` into next, and later slots stay in SRAM only. A refill of next from
SRAM is issued only for a slot written before the decision cycle.

The tree has two levels. Each of the four level-1 nodes compares the heads of
its four leaves in every cycle and registers the smallest valid head of a
participating leaf, ties to the lower leaf, with a ready bit. Ready is set when
every participating leaf of the group has a valid head. The root pops when all
four ready bits are set, at least one leaf participates, an output credit is
free, and it did not pop in the previous cycle. It takes the smallest of the
four registered winners, ties to the lower node.

=========== ===================================================================
Cycle       Work
=========== ===================================================================
D           The root pops one sender. The winning key and leaf are registered
            and travel with the payload. The sender's head takes its next key.
            The slot's ``last`` flop marks the sender finished. Lanes 1 to 3 are
            addressed at the popped slot, lane 0 at the slot two ahead for the
            refill. A credit for the sender is sent to the top.
D+1         SRAM read. The winner's level-1 node compares with the new head.
D+2         The root may pop again. The refill key is written to next, and is
            passed to head if the same sender won again. The payload (the
            carried key and lanes 1 to 3) is registered.
D+3         Pipeline register halfway to the pin edge.
D+4         Output register at the pin edge drives ``out_valid``.
=========== ===================================================================

The compare-and-select at the root and the head refill form a loop of one
cycle, and the level-1 compare follows in the next, so a partition pops at most
once every two cycles. A pop leaves the partition at most five cycles after the
root decides it (cycle D+4 at the latest); an assertion in the partition checks
this bound.

Output, credits and end of merge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition output has no ready. The top owns an eight-entry buffer for each
partition and pulses ``out_credit`` for each entry that it takes. The
partition's output credit counter starts at eight, is decremented by each pop
and incremented by each ``out_credit``. A credit is usable in the cycle in
which it leaves the partition's port register.

On ``out_data``, bit 224 marks the partition's final record of the merge: the
pop that leaves no participating leaf. ``stat_done`` pulses for one cycle in
the cycle after ``out_valid`` of that record. A partition with no active sender
pulses ``stat_done`` in the fourth cycle after ``cfg_start`` reaches its port.
The top ends a partition's part in the merge on ``stat_done``, not on bit 224,
so that a final record that is later dropped (the duplicate change) still ends
the partition.

``stat_word[15:0]`` counts the records output in the current merge and is
cleared by ``cfg_start``. Bits 31:16 are reserved for the duplicate change and
read zero.

Top
---

============== ================================================================
Stage          Work
============== ================================================================
ingress        Port register at the south edge, sender and credit checks,
               steering by ``ing_sender[1:0]``, one register stage north to each
               partition pair.
credit         Collects the partitions' credits and the grants after reset and
               returns one ``(sender, count)`` beat per cycle.
egress buffers Eight entries of 256 bits per partition, beside its pins.
final merge    Compares the four buffer heads in one cycle and takes the
               smallest, ties to the lower partition. It waits while the buffer
               of any partition that has not ended is empty.
reducer        Holds one aggregate. A record of equal key is folded in; a record
               of a new key, or the end of the merge, releases it.
egress         Two-entry skid buffer, then the output register at the south
               edge.
register block AHB-Lite slave on ``fab_clk``.
============== ================================================================

A partition has ended its part when its ``stat_done`` has been seen and its
buffer is empty. When all four have ended, the reducer releases its aggregate
with bit 224 set. The merge is over when that aggregate is accepted at egress,
or at once if the merge produced no record.

A record leaves the combiner at most six cycles after it leaves its partition
(the cycle of ``out_valid`` at the partition pin to the cycle of ``egr_valid``)
when the following all hold: the partition's buffer was empty, no other
partition that has not ended has an empty buffer, the final merge takes a
record of another key in the next cycle or every partition has ended by then,
and ``egr_ready`` is high. An
assertion in the top checks this bound.

Eight buffer entries are needed for one record a cycle. A taken entry's credit
returns as a new entry seven cycles later (credit register, partition port
register, pop, four cycles to the pin, buffer write), and with random keys one
partition is often taken three or more times in a row. Cycle models gave 0.89
records a cycle with four entries, 0.997 with six and 1.0 with eight.

Throughput
~~~~~~~~~~

With keys spread evenly, the combiner accepts one record and merges one record
per cycle. Keys spread evenly means that every sender's keys are drawn
uniformly at random over one common range and sorted, and that the link partner
sends the records of all senders in ascending key order as credits allow: in
each cycle it sends the smallest unsent record among the senders that hold a
credit. The workload run writes the start once 768 records are stored, so that
no sender's ring is empty by chance when the merge begins. The figures hold for
draws in which no two consecutive keys of one sender have more than 512 of the
workload's records between them. Across a wider gap that sender's ring runs
empty while the others fill, and the merge waits for it.

The workload run of the testbench measures both rates over a steady window. The
window opens when the 512th record of the merge is accepted at ingress and
closes when the 512th record from the end is accepted. ``ingress_per_kcycle`` is
the number of records accepted in the window per 1000 cycles of it.
``merge_per_kcycle`` is measured the same way at egress: its window runs from
the aggregate that covers the 512th record in merge order to the one that
covers the 512th from the end, and it counts the records that the aggregates in
the window cover. Both figures are rounded to whole numbers. On every draw
within the 512-record bound, ``ingress_per_kcycle`` rounds to 1000 and
``merge_per_kcycle`` to at least 999. A stretch of the merge order that takes
one partition faster than its pops and buffer entries supply it costs a few
cycles at egress. On the workload run's own draw both figures must be 1000.

Control and status
------------------

Software writes the active mask and then ``CTRL.START``. The register block
copies the mask into a transfer register, which no reset clears and which is
not written again while the request is in flight, and raises a request. The
request crosses to ``core_clk`` through a two-flop synchronizer; the core
captures the mask from the transfer register, and an acknowledge returns the
same way (a four-phase handshake). The core accepts a request only while it
holds no start already pending, so at most one start waits behind a running
merge.

A start that reaches the core while a merge runs waits, with its mask, until
the running merge is over, and then starts. ``STATUS.BUSY`` reads 1 from the
write of ``CTRL.START`` until the merge that it started is over and no other
start is in flight or pending. A start written while ``STATUS.XFER`` reads 1 is
ignored.

The request stays in the crossing (``STATUS.XFER`` reads 1) for at most 32
``fab_clk`` cycles once the core can accept it, because the core acknowledges
only after a snapshot that shows the accepted start has reached the register
block.

The core sends a snapshot of its status (merge state, error counters and the
four partition status words) to the register block at least once every 64
``core_clk`` cycles, through a second four-phase handshake whose data is held
stable from request to acknowledge. All status registers are read from one
snapshot, so they are consistent with each other. A start that has been
accepted stays pending for one cycle after the merge before it ends, or
after it is accepted on an idle core. The snapshot counts that cycle as
running and shows PENDING only while a merge runs, so PENDING never reads 1
with RUNNING 0.

Clocks
------

========== ========= ============ ==================================================
Clock      Frequency Period (SDC) Reaches
========== ========= ============ ==================================================
core_clk   900 MHz   1111 ps      every core register, the partitions and the macros
fab_clk    450 MHz   2222 ps      the register block and the fabric side of crossings
========== ========= ============ ==================================================

Either clock may run below its timed frequency, provided the ``fab_clk`` period
is at least the ``core_clk`` period. Every bound given in cycles holds at any
such ratio.

The two clocks are asynchronous. Every signal that crosses passes a two-flop
synchronizer (``agg_sync``), or is data held stable behind such a handshake.
In the shift and capture modes both clocks run at 10,000 ps.

Resets
------

``core_rst_n`` and ``fab_rst_n`` assert asynchronously and are released through
a reset synchronizer (``agg_reset_sync``) in their own domain. Every other
register takes its domain's synchronized reset as a synchronous reset. Each
reset also reaches the other domain through a plain two-flop synchronizer, so
that both of its edges are synchronous there before it clears that domain's
half of a handshake.

Each reset must be held low for at least 16 cycles of ``core_clk`` and 16
cycles of ``fab_clk``, with both clocks running. That covers the two-stage
synchronizers in both domains, the partitions' reset register and the
handshakes.

A reset of the core alone ends any merge, empties every ring, clears the
partitions, the egress path and the error counters, drops any start that is
pending or in flight, and grants the credits again. A new start is needed.

A reset of the fabric alone clears the registers (the active mask reads zero)
and the fabric half of both handshakes. A running merge, and a start already
pending in the core, go on to completion. A start whose request is still in
the crossing when the fabric reset asserts is either carried out whole, with
the mask that was written, or dropped; it is never carried out with part of a
mask. Once SNAP is 1, BUSY reads 1 until a start so carried out is over.
``STATUS.SNAP`` reads 0 until the first snapshot after the reset has
arrived.

While its logic is in reset a port accepts nothing: ingress records are
ignored and not counted, and AHB transfers complete with OKAY but have no
effect and read zero. That holds in the first two cycles after the reset pin
rises. From the eighth cycle the port works normally; the cycles between are
not specified.

Test modes
----------

========= ========= ========= =====================================================
Mode      test_mode scan_en   Use
========= ========= ========= =====================================================
func      0         0         mission mode
shift     1         1         scan load and unload at 100 MHz
capture   1         0         scan capture at 100 MHz
========= ========= ========= =====================================================

Every register except the reset synchronizers is a scan flop. Flops are swapped
to ``SDFHx1`` after the floorplan and stitched by location after global
placement. The reset synchronizers keep their asynchronous-reset flops, stay
off the chains and are bypassed by ``test_mode``. Clock gates are
``ICGx1_ASAP7_75t_R`` with their test enable on ``scan_en``.

With ``test_mode`` at 1 each reset pin stands in for its synchronizer's output,
so a reset is released two cycles of its domain's clock earlier than in mission
mode. The first credit beat after a core reset then comes two cycles earlier,
and an AHB transfer in the first fabric cycle after ``fab_rst_n`` rises takes
effect. The synchronizers keep running in test mode, and ``test_mode`` can
return to 0 while both resets are high without a new reset.

A partition has 16 chains of at most 320 flops on ``scan_in[15:0]`` and
``scan_out[15:0]``. The top has 40 chains of its own on scan port bits 39:0,
39 for the ``core_clk`` flops and one for the ``fab_clk`` flops, so that no
chain mixes the domains. At the first synthesis the top held 11,778 flops,
about 296 a chain against the limit of 320. The partitions' chains are on bits
103:40 (partition ``p`` on ``40 + 16p`` upwards).
The scan outputs are tied low in the RTL and driven by the stitched chains.

Physical plan
-------------

Partition
~~~~~~~~~

Utilization is standard-cell area, scan flops included, over the core area
less the macros. The first synthesis gave 2,637 um2 of cells with every flop
grown to its scan flop, and the macros take 2,247 um2 (eight of
8.36 x 33.6 um). At 53% the core is 2,247 + 2,637 / 0.53 = 7,222 um2, which at
1.4:1 gives 100.6 x 72.1 um. The die adds a margin of 1.08 um on each side.

The eight macros stand R0 in one row along the north edge, each with a pin
slot on its west side that opens south onto the logic, so no macro's pins
face another macro. The row must fit the 100.6 um core, so each slot is
(100.6 - 8 x 8.36) / 8 = 4.2 um wide. The two banks of a lane stand side by
side, and the lane 0 pair is nearest the pin edge because it feeds the refill
loop. The leaf flops and the tree lie in the 38 um band south of the macros,
and the input and output registers at the pin edge.

Each macro's west edge stands midway between two M5 tracks and off the M3
tracks, so the slots vary by up to 48 nm about 4.2 um. The M5 track along each
pin face is kept empty, and every pin is reached by an M4 stub into its slot.
The write-mask pins, which the RTL ties high, share four tie cells per macro
at the mouth of its slot, and the 4 um of logic band under each slot mouth
holds no cells. One tie cell per pin had sent 64 extra wires up every slot and
overflowed the global route by 2,756 tracks. An arrangement of R90 rows of two
was tried and dropped, because turned macros leave about a third of their pins
in front of their own M4 supply bars, where the router finds no access.

The west edge (the short edge, 74.3 um) faces the spine and carries every
signal pin, on M2 and M4, in the spine's bit order. The pins stand beside the
logic band only, from 2 um to about 37 um, with the clock pin at the centre
of that range. A pin beside the macro row would have to turn south through
the first macro's slot, which that macro's own wires fill; a trial with pins
along the whole edge overflowed the global route by 2,346 tracks there. The
same abstract serves all four placements: the east partitions are placed R0
and the west ones MY, so the bit order from north to south is the same on
both sides of the spine.

Signals use M1 to M5. The grid has followpins on M1 and M2. In the logic
band, single M5 straps stand with VDD and VSS 6.28 um apart and repeat with the
macro row, so that none climbs a slot. One M5 pair in the first slot beside the
die edge joins the band's grid to the macro row's. M5 straps cross the macros'
M4 pins, and M6 straps at a 5.4 um pitch run to the die edge as the block's
supply pins.

Top
~~~

The die is two partitions wide with a spine of about 50 um between them (the
egress buffers take about 14 um on each side), and two partitions high with a
channel of at most 10 um between them: about 256 x 159 um for a partition die
of 102.8 x 74.3 um. The ingress, credit
and egress ports sit at the spine's south end in the query router's order,
from west to east ``ing_valid``, ``ing_sender``, ``ing_data[0]`` to ``[255]``,
the credit port, ``egr_valid``, ``egr_ready``, ``egr_data[0]`` to ``[255]``.
AHB-Lite, ``fab_clk``, ``fab_rst_n`` and the test ports are on the north edge.
The final merge and the reducer sit at the spine's centre, the register block
at its north end and the ingress register at its south end.

Top signals use M2 to M7 and cross the partitions on M7 only. The top grid is
on M8 and M9 and joins the partitions' M6 pins through M7.

Power
~~~~~

The static IR-drop limit of 3% per rail is shared between the levels, since
their drops add: 1.0% for the partition and 2.0% for the top. Each SRAM macro is
taken as 3 mW. The top is fed from a bump array at a pitch of 40 um for each rail, the two
rails offset by 20 um. Each bump pad is 16 um wide and joins every M9 strap
of its rail that runs under it, so the drop analysis feeds each such strap at
points 2 um apart along the pad.

Register file supply joins
^^^^^^^^^^^^^^^^^^^^^^^^^^

A register file's supply pins are M4 bars 0.096 um tall and 8.264 um long, one
every 0.384 um, VDD and VSS in turn. The partition's M5 straps over the macro
row are 0.12 um wide at a pitch of 2.16 um for each rail, so every bar is
crossed four times by a strap of its own rail. Each crossing is joined by V4
as follows:

- Cuts are 0.024 um square and must stand 0.033 um apart (V4.S.1-2-3). Two
  cuts at a pitch of 0.058 um fill the strap's width.
- A second row of cuts would need a landing of 0.024 + 0.033 + 0.024 =
  0.081 um. Inside the bar that leaves only 0.096 um, an even multiple of
  the 0.024 um minimum width, which M4.W.3 bars. A 0.072 um landing is too
  short for two rows.
- The landing is therefore one row of two cuts on M4 0.12 x 0.024 um. The
  cuts keep 0.019 um of M4 at their ends, against the 0.011 um that V4.M4.EN.1
  asks on two opposite sides.
- The landing's edges lie on the 0.024 um grid (M4.AUX.1). The bar's centre
  is 0.012 um below an M4 track, so the landing stands on that track, inside
  the bar.

Each bar keeps its eight cuts (two at each of four crossings), the same
number as a landing as tall as the bar holds, so no strap is added. Such a
landing is legal only where the register file's own metal merges with it, and
the top's check reads the register file without its layout. The grid
generator draws the landing as tall as the bar, so a metal-only stage on the
routed partition redraws it (the landing stage in the integration notes).

Clock trees
~~~~~~~~~~~

``core_clk`` enters at the spine's south end. The top's tree reaches the four
partition clock pins and its own flops, balanced against the clock latency
that the partition's timing view gives. Each partition builds its own tree
from its pin. The macros' clock pins hang on the trunk of the register tree
through a branch of their own, one buffer at the middle of the logic band's
upper edge and one buffer per clock pin at the slot mouth. This keeps their
load off the register tree and brings their edge close to that of the flops
that feed them, though not ahead of it: in the partition's own timing at SS
the register file clock pins see the edge 1 to 21 ps after those flops, so
the macros' 50 ps hold is met with hold buffers on their inputs (the clock
figures are in the integration notes, section Clock insertion delay and
skew). ``fab_clk`` enters on the north edge and reaches only the register
block.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition, and every top
register that faces a partition stands beside its pins, so most boundary paths
are one register to one register across a short wire. The exceptions are
``out_valid`` and ``out_data[63:0]``, which reach the egress buffer's fill
count, head valid, head key selection and entry clock gate enables through
logic before any register. Flat timing across both levels covers those paths.
A path is split at the pin as follows (SS corner, from the mean clock arrival):

========= ============== =========================================================
Direction Delay at pin   Derivation
========= ============== =========================================================
input     300 ps (max)   top flop clock to Q (about 60 ps), the wire and a buffer
                         to the pin (about 100 ps), plus skew between the two
                         trees, rounded up
input     20 ps (min)    top flop clock to Q at FF, less the skew allowance
output    300 ps (max)   the same allowance for the wire, the top's setup and skew
output    0 ps (min)     the top flop's hold
========= ============== =========================================================

The budgets leave the partition 811 ps of the 1,111 ps period on each side of
the pin, less the 35 ps setup uncertainty. Flat timing across both levels is
the final word on these paths.

RTL freeze
----------

The RTL is frozen at commit 38c3ead. The last change before it made the
partition's assertions hold from the first reset on, after gate simulation
from random start states stopped on them before the reset had reached the
partition. Three things are fixed with the freeze and read by both levels: the
partition pin order in the spine's bit order (``flow/pin_order.tcl``), the top
scan port width of 104 bits, and the partition's 16 chains. A later RTL change
needs a reason from a report, a review or a failing test. The late change below
is made as an ECO on the frozen database, with its RTL change as a patch.

Late change
-----------

After closure the receive engine marks retransmitted fragments with bit 225
(dup). The frozen design stores the flag in SRAM and carries it to the
partition's output stage unchanged. The upper status half exists as pins, the
end of a partition's part is signalled by ``stat_done`` and not by a record,
and the partition keeps the free area of its 53% start for new cells. The
change itself is made as an ECO on the frozen partition's routed database,
with its RTL as a patch, and leaves the outline, the pins and the macros where
they are. The top's RTL is unchanged.

Duplicate drop
~~~~~~~~~~~~~~

After the change a record with bit 225 set is merged like any other record.
It is popped in merge order, spends an output credit and passes the payload
stages, but it is dropped on its way into the output register: ``out_valid``
stays low in the cycle in which the record would have left the port (D+4).
Dropping a record changes nothing for the records around it.

A dropped record has already spent an output credit, and the top will never
return it. The partition therefore returns that credit to its own credit
counter in the drop cycle (D+3, in which the record stands in the pipeline
register ahead of the output register), so that it can be spent from D+4 on.
In a cycle with both a dropped record and ``out_credit`` the counter rises by
two.

When the partition's final record is dropped, no record of that partition
carries bit 224 in this merge. ``stat_done`` still pulses in the cycle after
the one in which the final record would have left the port, and the top ends
the partition's part on it as before.

``stat_word[15:0]`` counts the records output in the current merge and
``stat_word[31:16]`` counts the records dropped. Both are cleared by
``cfg_start`` and wrap modulo 2^16 (the metal revision of release 1.3 makes
them saturate, section Release 1.3). The register block shows both halves in
``PARTn_STATUS``.

At egress an aggregate covers only the records that were not dropped. A key
whose records are all dropped gives no aggregate, and a merge in which every
record is dropped completes without an egress record, as one with an empty
mask does. Since dropped records never reach the top, bit 225 of every
aggregate is 0. The throughput figures are measured on a workload without
duplicates, because a dropped record uses a pop slot and is not merged.

Speed grade 1 GHz
-----------------

The combiner is also built as a faster grade of the same product, closed at a
core clock of 1 GHz. The grade has the late change's function, built in from
synthesis: its sources are the frozen RTL with the late change's patch
applied to a copy, as for the late change's own build. The outline, pins, pin
order, macro row and orientations, layers, grid plan and the top floorplan
are release 1.1's, so the grade takes the late change's place in the same top
floorplan. The 900 MHz design stays as released.

=============== ===================== ===========================================
Level           Module                Sign-off configuration
=============== ===================== ===========================================
partition       ``agg_partition``     ``signoff/agg_partition_1ghz.toml``
top             ``agg_combiner``      ``signoff/agg_combiner_1ghz.toml``
=============== ===================== ===========================================

Clocks and margins
~~~~~~~~~~~~~~~~~~

========== ============ ======================================================
Clock      Period (SDC) Use
========== ============ ======================================================
core_clk   1000 ps      func mode; 10,000 ps in shift and capture
fab_clk    2000 ps      func mode, asynchronous; 10,000 ps in shift and capture
========== ============ ======================================================

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% on-chip
variation (10% on the register files, which have a typical view only), 35 ps
of setup and 8 ps of hold uncertainty. The testbench runs the fabric clock at
twice the core period, and every bench, gate simulation and power run takes
the core period, so the fabric clock runs at 2000 ps there. The grade's
constraints time it at 2000 ps as well, which is faster than the 450 MHz that
the AHB-Lite budgets need. The reset bounds and the crossing bounds take the
grade's periods (one core period for each crossing, one period of its own
clock for each reset).

The grade's constraints (``constraints/agg_partition_1ghz``,
``constraints/agg_combiner_1ghz``) set the two periods and source release
1.1's files, which take the periods as variables, so that each mode has one
source for both grades. The test modes are the same in both.

Port budgets
~~~~~~~~~~~~

The top's ports keep their budgets in absolute time: ingress and ``egr_ready``
500 ps in, credit and egress 445 ps out, AHB-Lite 1000 ps in and out. At
1000 ps this leaves 465 ps of the period inside the top behind each input
port and 520 ps ahead of each output port, once the setup uncertainty is
taken out.

The partition's budgets are derived again for 1000 ps. None of the parts of
the 300 ps allowance scales with the period: the top flop's clock to Q (about
60 ps), the wire and buffer to the pin (about 100 ps) and the skew between the
two trees. The partition therefore keeps 300 ps (max) and 20 ps (min) at its
inputs and 300 ps (max) and 0 ps (min) at its outputs. That leaves
1000 - 300 - 35 = 665 ps for the logic on the partition's side of the pin,
against 776 ps at 1111 ps. Every partition port is registered at the pin
inside the partition, and the top registers them at the pin too, except
``out_valid`` and ``out_data[63:0]`` (section Partition port budgets). Flat timing across both levels is the final word on these paths.

Targets that do not change
~~~~~~~~~~~~~~~~~~~~~~~~~~

Throughput (1000 records per 1000 cycles in and out, with keys spread
evenly), the latency bounds in cycles (five in the partition, six more at the
top), the scan plan (16 chains of at most 320 flops per partition, top chains
of at most 300, 104 scan ports), SLVT at most 32% of the cells at each level,
static IR drop (1.0% in the partition and 2.0% in the top, at most 3% per rail
summed), the outline goals, the layers, channels of at most 10 um and the pin
order are those of release 1.1.

Implementation
~~~~~~~~~~~~~~

Both levels run through release 1.1's flow settings and hooks, on build
folders of their own, with the grade's constraints. The partition's
floorplan takes release 1.1's outline (die 102.762 x 74.250 um, core
100.602 x 72.090 um) instead of working it out from the cell area, so its
starting utilization is 52.6% rather than 53%. The top takes the routed grade
partition's own abstract and timing views.

Two more partition settings differ from release 1.1's. The register files'
clock buffers stand in three rows of their own below the macro row, a
macro's second buffer two rows below its first and the branch buffer four
rows below, so that their current spreads over three VSS rails and as many
VDD rails. With all of them in one row, the VSS drop reached 1.034% at 1 GHz,
over the partition's 1.0% share. In release 1.2 the repair aims 20% under the
slew limit, because some port buffers stand at the payload's end of the band and their long
wires to the pin edge took an output pin to 0.36 ns at the top, against
0.32 ns (runs/agg_partition_1ghz_signoff_1.rst,
runs/agg_combiner_1ghz_signoff_1.rst). The top's settings are release
1.1's.

Synthesis maps from LVT, RVT and SLVT, with every flop in LVT, and each
repair stage (after placement, after the tree, after global routing) may use
all three. No stage needs SLVT barred. The trial runs put the SLVT share at
1.5% in the partition and 4.9% in the top (runs/agg_partition_1ghz_place_1.rst,
runs/agg_combiner_1ghz_place_1.rst), and the signed-off layouts at 1.3% and
2.3% (runs/release_1_2.rst).

The plan scaled release 1.1's routed slacks to 1000 ps and expected the
partition's pop loop near -78 ps and the top's final merge and reducer near
-49 ps and -22 ps. The trial synthesis and placement at 1000 ps, taken on
through routing, met every class instead: synthesis and repair aimed at the
tighter clock build faster compare and sum paths. The loops therefore keep
their RTL, and the grade's RTL is the late change's. The figures are in the
trial records named above.

Release 1.3
-----------

Release 1.3 lays out both levels of the 1 GHz grade again as a new base,
with the port registers at the pin edge and with spare cells, and on that
base makes a revision in metal and vias alone, which changes the status
counters. The base levels keep the names, limits, outline, pins, pin order,
macro row and function of release 1.2's levels. Release 1.1 (900 MHz) and
release 1.2 keep their layouts and their wrapping status counters. Release
1.2's layout is built from its own commit (50b0f41) and not from later ones,
which build the base in its place.

============================ ================= ========================================= ===============
Level                        Module            Sign-off configuration                    Status counters
============================ ================= ========================================= ===============
``agg_partition_1ghz``       ``agg_partition`` ``signoff/agg_partition_1ghz.toml``       wrap
``agg_combiner_1ghz``        ``agg_combiner``  ``signoff/agg_combiner_1ghz.toml``        wrap
``agg_partition_1ghz_metal`` ``agg_partition`` ``signoff/agg_partition_1ghz_metal.toml`` saturate
``agg_combiner_1ghz_metal``  ``agg_combiner``  ``signoff/agg_combiner_1ghz_metal.toml``  saturate
============================ ================= ========================================= ===============

Each metal level takes the locked limits of its base level.

Pin-edge strip
~~~~~~~~~~~~~~

A port register is a flop whose D is reached from an input port, or whose
output reaches an output port, through at most two buffers or inverters. In
the base partition the flow finds these registers by that rule in the
netlist, not from a list of names, and places them with every port buffer
in a region along the pin edge (the strip), with the buffers and inverters
between them and their ports. The strip reaches 12 um in from the pin edge
and is as tall as the logic band (38.5 um), beside which the pins stand.
Global placement keeps other cells out of the region, and so does the
detailed placement, so the leaf clock buffers, hold buffers and spare groups
that serve the strip stand at its inner edge.

The port registers are about 575 scan flops of 0.36 um2 (the query finds
572 in the base netlist, with 296 buffers and inverters between them and
their ports, in the placement of ``make agg_partition_1ghz-place``), and
with a buffer each they take about 250 um2. Packed at full density they would fill
250 / 38.5 = 6.5 um of the band's width and leave no site for the cells that
must share the strip: the leaf clock buffers of those registers, the hold
buffers that the 20 ps minimum input delay calls for, the taps and the
spare groups beside the output registers. At the placement density of 0.62
the registers and buffers take 250 / (0.62 x 38.5) = 10.5 um, and the
shared cells bring the strip to about 12 um (Design review, finding M4).

The payload register of cycle D+3 is found in the same way, as the register
behind each output register. It is placed in a second region, a column
6 um wide over the band's height, centred halfway between the strip's
inner edge (x = 13.1 um) and the mean west edge of the eight register files
(x = 49.4 um), where their read data leaves. The column's centre is
therefore at about x = 31 um.

In release 1.2 no region held these cells. The floorplan check's port
distance section, run on release 1.2's routed partition, finds 79 of its
295 output buffers and 269 of its 570 port registers more than 40 um from
the pin edge, and 351 registers and 322 buffers outside a 12 um strip. The 87 um wire from
the buffer of ``out_data[230]`` took that pin to 0.36 ns of slew at the top,
against 0.32 ns (runs/agg_combiner_1ghz_signoff_1.rst), which was closed
by having repair aim 20% under the slew limit over the whole partition. The
strip removes the cause, and the base drops that margin. In the base no
port register or buffer stands deeper than 11.99 um from the pin edge
(``make agg_partition_1ghz-pin-strip``), and no pin of the top is over the
slew limit, the worst being a partition input at 0.274 ns at SS
(runs/agg_combiner_1ghz_base_1.rst).

Spare cells
~~~~~~~~~~~

Spare cells stand in groups of one mix, all LVT. One tie cell in each group
holds every spare input of the group low, and every spare output is left
open.

============= ====== ===================================================
Cell          Number Use
============= ====== ===================================================
INVx2         2      inversion, buffering
BUFx2         2      buffering
NAND2x1       2      two-input gating
NOR2x1        2      two-input gating
NAND4xp75     2      second level of a 16-bit all-ones detect
NOR4xp75      2      first level of a 16-bit all-ones detect
AO21x1        1      and-or
OA21x2        1      or-and
XOR2x1        1      compare, parity
SDFHx1        1      a new register bit, off the scan chains
TIELOx1       1      holds the group's spare inputs low
============= ====== ===================================================

A group has 17 cells. The four-input gates keep a 16-bit all-ones detect to
two levels: four NOR4 on the bits, taken from two groups, and one NAND4 of
their outputs.

The partition has 12 groups (192 spares and 12 tie cells, 1.00% of its
19,269 standard cells in the base of runs/agg_partition_1ghz_base_1.rst):

* six on a grid of three columns and two rows over the logic band east of
  the strip,
* two at the strip's inner edge beside the output registers, at a third and
  two thirds of the band's height,
* two beside each half of the status counters, 2 um above and below the
  mean position of that half's 16 flops after global placement.

The top has 20 groups (320 spares and 20 tie cells, 0.99% of its 32,459
standard cells) on a grid of two columns and ten rows along the spine
between the partitions.

The groups are placed after global placement and after the scan chains
are stitched, which keeps the spare flops off the chains. Each group is
packed on legal sites in rows about 2 um wide from its point (about 2 by
0.8 um in all) and fixed there, and the detailed placement moves the logic
that global placement had put under it. A point that falls on a placement
region moves east of the region. The spare gates, the tie cells and
the tie nets are marked do-not-touch, so that repair and the clock tree
leave them, and fill only fills the gaps between them.

The spare flop is not marked, because the clock tree builder stops on a
do-not-touch flop. Its clock pin is joined to the net of ``core_clk``
before the tree is built, and the tree hangs it on the nearest leaf like any
other register. A flop with a tied clock would be reached by no clock and
fail the constraint check of the timing sign-off in every mode (Design
review, finding M1). Its D, SI and SE are tied low.

Cell counts, the SLVT share and the IR drop of both levels include the
spares: 19,269 standard cells with 2.0% SLVT and a drop of 0.58% at VDD and
0.81% at VSS in the partition, 32,459 cells with 1.5% SLVT and 1.42% and
1.84% at the top, 2.00% and 2.65% summed (runs/agg_partition_1ghz_base_1.rst,
runs/release_1_4.rst). The drop figures rest on the register
files' typical-only view and are estimates.

Status counter margin
~~~~~~~~~~~~~~~~~~~~~

The base's layout constraints bound every path into ``stat_count_q`` and
``stat_drop_q`` to 750 ps, 250 ps under the 1000 ps period. The sign-off
constraints keep the period, and the base therefore keeps about 250 ps of
setup slack at SS on these paths for the metal revision: +305.4 ps into
``stat_count_q`` and +312.4 ps into ``stat_drop_q`` with the router's
extraction (runs/agg_partition_1ghz_base_1.rst).

The saturation adds four gate levels ahead of the counter's adder, each
built from spares with a wire to its group:

#. a NOR4 on four of the counter's own QN outputs, high when those four
   bits are all ones (four such gates),
#. a NAND4 of the four NOR4 outputs, low when the counter is full
   (``not_full``),
#. a NAND2 of that and the increment,
#. an inverter, whose output is the gated increment.

At SS these take about 170 ps, against the one gate (about 75 ps) first
budgeted for the change (Design review, finding M2). The 250 ps kept
leaves about 80 ps. The change as made took 63 ps and 69 ps of it, to
+242.0 ps and +243.6 ps, because the detect starts at the counters' own
flops and overlaps the adder's carry (runs/metal_revision_1.rst).

In release 1.2's trial the output count class had +30.8 ps routed
(runs/agg_partition_1ghz_place_1.rst). Synthesis mapped each counter as a
ripple chain of 16 AND2 gates, almost all RVT, because the path met timing,
and the routed counter flops stood apart. The bound makes repair build that
chain fast: in the base the worst path into ``stat_count_q`` has 1 SLVT, 4
LVT and 10 RVT cells, against none, 2 and 16 in release 1.2's routed
partition.

Metal revision
~~~~~~~~~~~~~~

In the metal revision both halves of each partition's ``stat_word``
(records output in this merge in bits 15:0, duplicates dropped in this
merge in bits 31:16) saturate at 0xFFFF within a merge, as ``ERR_SENDER``
and ``ERR_CREDIT`` already do, instead of wrapping modulo 2^16. Both halves
are still cleared by ``cfg_start`` and by the core reset. The rest of the
function is the base's. The RTL change is a patch on the grade's sources
(eco/metal), and the equivalence check compares the changed partition's
netlist with the patched RTL.

No standard cell or macro is added, removed, resized or moved, fill
included, and only metal and via layers may differ from the base's GDS.
The metal levels' sign-off configurations check the cells against the
base, and the metal-only GDS check compares the two streams layer by
layer. The revision adds, removes, resizes and moves no cell, and changes
M2 to M5 and V1 to V4 alone, at both levels (runs/metal_revision_1.rst).

======================================================= =====================
ASAP7 layers                                            Against the base
======================================================= =====================
M1 to M9, V1 to V9                                      may differ
well, fin, gate, active, the select and threshold       must be identical
layers, LIG, LISD, V0
======================================================= =====================

The layers that must be identical belong to the placed cells and the fill,
and a difference there would mean a changed cell. In the partition the
router uses M2 to M5 and V1 to V4 and reaches the cells' M1 pins through
V1. A change of the partition therefore differs on those layers only.

Synthesis folds the increment into each counter's adder, so no single net
carries it. The change is a make stage on the base partition's routed,
filled and landed database (``make metal``). Its script finds by query, for
each counter:

* the counter's 16 flops, as the registers that drive its half of
  ``stat_word``,
* the counter's own logic, traced back from the flops' D pins to other
  registers, and the part of it that serves this counter alone,
* every net that enters that part and depends on the payload stage's valid
  register (``u_payload.stage_valid``),
* the nearest free spares of the kinds above, and their tie pins.

A counter counts only while the valid register is high, so a full counter
must see that register low. Each entering net is therefore
gated with ``not_full``: a net that is low whenever the valid register is
low is ANDed with it (NAND2 and inverter), and one that is high then is
ORed with the counter's full flag (inverter and NAND2). The script follows
each net back through buffers, inverters and AND, OR, AO and OA gates to
decide which, and stops on any other cell. It then takes the spare inputs
off the tie net, moves the entering pins onto the gated nets, destroys the
wires of every net it touched, routes those nets again incrementally, and
writes the database. The stock detailed route, with its antenna repair
off because a diode would be a new cell, the final report and the GDS
follow.

The metal revision's top is the base top with its GDS merged again around
the changed partition in all four placements. Its own layout is
unchanged. Flat timing across both levels is the final word on the
counters' paths, and it passes in every mode and corner (setup +51.0 ps,
hold +23.4 ps at SS and +4.9 ps at FF, runs/release_1_4.rst).
