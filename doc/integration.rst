Integration notes
=================

``agg_combiner`` is delivered as a hard block with its own power grid on M8 and
M9 and four placements of the hardened partition ``agg_partition`` inside it.
Chip integration sees only the top's ports, its abstract and its timing views.

Hand-off views
--------------

``make handoff`` gathers every view in build/handoff/, one folder for each
level and one for the late change, with an MD5SUMS list.

================================ ===============================================
View                             Contents
================================ ===============================================
GDS, DEF and database            the routed layout of each level; the top's GDS
                                 holds the partition's, and the database is in
                                 the router's own format, so that other tools
                                 take the DEF
Netlist                          the final Verilog netlist with scan chains
LEF abstract                     one for the partition (both mirror images) and
                                 one for the top
Liberty                          slow, typical and fast for each level, each
                                 written in a session of its own from
                                 constraints without port drivers and loads
SPEF                             the router's extraction of each level
SDC by mode                      ``func``, ``shift`` and ``capture`` for each
                                 level, with the partition's port budgets
Pin order                        flow/pin_order.tcl, read by both levels
Late change                      eco/: the RTL patch, the changed partition
                                 (GDS, DEF, database, netlist, SPEF, Liberty;
                                 the abstract is the frozen one) and the top's
                                 GDS with it
================================ ===============================================

Timing through the SRAMs rests on a typical-only view and is an estimate. The
partition's port budgets are given in the specification's partition port
budgets table.

Clocks and resets
-----------------

``core_clk`` (900 MHz) and ``fab_clk`` (450 MHz) are asynchronous to each
other and need no phase relation. Both resets may be asserted at any time,
asynchronously, and must be held low for at least 16 cycles of each clock with
both clocks running. The block needs no reset sequence between the two
domains.

``core_rst_n`` must also reset the link partner's credit counters. The partner
may release its side up to 16 cycles after the combiner, and must count
credits from the 16th ``core_clk`` edge after the reset rises at the
combiner's pin.

Link partner
------------

The partner sends a record for sender ``s`` only while it holds a credit for
``s``, one record a cycle at most, with no ready. For one record a cycle in
steady state it should send the records of all senders in ascending key order
as credits allow, because the merge waits while any active sender's ring is
empty. A run may be sent before its merge is started. Every record of a run
must be sent eventually, including its ``last`` record, or the merge waits for
it.

Software
--------

A merge is started by writing ``ACTIVE_LO`` and ``ACTIVE_HI`` and then
``CTRL.START``, with ``STATUS.XFER`` read as 0 first. ``STATUS.BUSY`` then
stays 1 until the merge is over. One further start may be written while a
merge runs; it waits for the running merge. The error counters and partition
status words are read from a snapshot that is at most 64 core cycles plus
8 fabric cycles old.

With the late change, records that the receive engine marks as duplicates
(bit 225) are dropped inside the partitions, and bits 31:16 of each
``PARTn_STATUS`` count them for the current merge. Ports, timing and the
software sequence are unchanged.

Test
----

``test_mode`` and ``scan_en`` are static in mission mode (both 0). In the
shift and capture modes both clocks run at 100 MHz, the reset synchronizers
are bypassed so that the tester drives both resets directly, and the 104 scan
chains run in parallel, none longer than 320 flops. Scan bits 39:0 are the
top's own chains (bit 39 the ``fab_clk`` chain), bits 103:40 the partitions'
chains, 16 each, partition ``p`` from bit ``40 + 16p``. ASAP7's scan flop has
an inverting output, so the pattern at ``scan_out`` is inverted once for each
flop of odd position; the chain report of the layout gives each chain's
length and parity.

Power
-----

The block is fed from bumps at a pitch of 40 um for each rail, the rails
offset by 20 um, with 16 um pads that land on the M9 straps of their rail.
The drop figures assume this array and pad size. The static IR-drop limit of 3% is shared as 1.0% inside the partitions
and 2.0% in the top's grid.
