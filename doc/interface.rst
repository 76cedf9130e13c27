Willowherb-AGG interface
========================

This is what the combiner shows at its ports and registers, and what a
partition shows at its pins. Functions and pipeline are in the specification.
Cycles are ``core_clk`` cycles unless stated, and a transfer happens at a
rising edge.

Top ports (agg_combiner)
------------------------

=============== ===== ====== ========== ==================================================
Port            Dir   Width  Clock      Description
=============== ===== ====== ========== ==================================================
core_clk        in    1      \-         Core clock, 900 MHz.
core_rst_n      in    1      async      Core reset, active low.
fab_clk         in    1      \-         Fabric clock, 450 MHz.
fab_rst_n       in    1      async      Fabric reset, active low.
ing_valid       in    1      core_clk   A record is presented.
ing_sender      in    6      core_clk   Sender ID of the record.
ing_data        in    256    core_clk   The record.
crd_valid       out   1      core_clk   A credit beat.
crd_sender      out   6      core_clk   Sender that the credits are for.
crd_count       out   5      core_clk   Number of credits, 1 to 16.
egr_valid       out   1      core_clk   An aggregate is presented.
egr_ready       in    1      core_clk   The receiver takes it.
egr_data        out   256    core_clk   The aggregate.
ahb_hsel        in    1      fab_clk    AHB-Lite slave select.
ahb_haddr       in    12     fab_clk    Byte address.
ahb_htrans      in    2      fab_clk    Transfer type.
ahb_hwrite      in    1      fab_clk    Write when 1.
ahb_hsize       in    3      fab_clk    Transfer size.
ahb_hburst      in    3      fab_clk    Burst type; not used.
ahb_hprot       in    4      fab_clk    Protection; not used.
ahb_hwdata      in    32     fab_clk    Write data, in the data phase.
ahb_hready      in    1      fab_clk    Bus ready.
ahb_hrdata      out   32     fab_clk    Read data, in the data phase.
ahb_hreadyout   out   1      fab_clk    Always 1: no wait states.
ahb_hresp       out   1      fab_clk    Always 0 (OKAY).
test_mode       in    1      static     1 in the shift and capture modes.
scan_en         in    1      static     1 in the shift mode.
scan_in         in    104    shift      Scan chain inputs.
scan_out        out   104    shift      Scan chain outputs.
=============== ===== ====== ========== ==================================================

Ingress
~~~~~~~

A record is taken at every rising edge at which ``ing_valid`` is 1. There is
no ready. The partner may present a record for sender ``s`` only while it holds
a credit for ``s``, and spends the credit in doing so. A record for a sender of
``4 x LEAVES`` or more, or for a sender with no credit outstanding, is dropped
and counted in ``ERR_SENDER`` or ``ERR_CREDIT`` (the sender check first).

Credit return
~~~~~~~~~~~~~

In each cycle with ``crd_valid`` high the partner adds ``crd_count`` to its
counter for ``crd_sender``. The partner's counters are reset with
``core_rst_n`` and must count from the 16th rising edge after it rises. The
first beat after reset comes no earlier than the 32nd. The grants after reset
are one beat of 16 for each sender below ``4 x LEAVES``. A sender never holds
more than 16 credits plus its records in the combiner. A beat on offer when
``core_rst_n`` falls may still be transferred at the next rising edge of
``core_clk``. After it, ``crd_valid`` is low while ``core_rst_n`` is low.

Egress
~~~~~~

A transfer happens at each rising edge with ``egr_valid`` and ``egr_ready``
both high. While ``egr_valid`` is high and ``egr_ready`` low, ``egr_data`` and
``egr_valid`` hold. ``egr_valid`` may rise without ``egr_ready``. Bit 224 of
``egr_data`` marks the final aggregate of a merge. An aggregate on offer when
``core_rst_n`` falls may still be transferred at the next rising edge of
``core_clk``. After it, ``egr_valid`` is low while ``core_rst_n`` is low.

AHB-Lite
~~~~~~~~

The slave takes an address phase at each rising edge of ``fab_clk`` with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` high. It never inserts a
wait state and never answers ERROR. Only word transfers
(``ahb_hsize = 2``) have an effect: a write of another size is ignored, and a
read of another size returns the whole word. ``ahb_haddr[1:0]`` is ignored.
Read data is driven in the data phase and reflects every write that completed
before it, including a write whose data phase is the read's address phase.
Addresses that the map does not name read zero and ignore writes.

Registers
---------

========= ============ ====== ===================================================
Offset    Name         Access Description
========= ============ ====== ===================================================
0x000     ID           RO     0x5741_0001 with ``LEAVES`` in bits 15:8
                              (0x5741_1001 for 16 leaves).
0x004     CTRL         WO     Bit 0 START: writing 1 requests a merge with the
                              current mask. Reads zero.
0x008     STATUS       RO     See below.
0x010     ACTIVE_LO    RW     Active mask, senders 31 to 0.
0x014     ACTIVE_HI    RW     Active mask, senders 63 to 32.
0x020     ERR_SENDER   RO     Records dropped for a sender ID out of range.
                              16 bits, saturating, cleared by the core reset.
0x024     ERR_CREDIT   RO     Records dropped for want of a credit. 16 bits,
                              saturating, cleared by the core reset.
0x030+4n  PARTn_STATUS RO     ``stat_word`` of partition n (n = 0 to 3). Each
                              16-bit half wraps in releases 1.1 and 1.2 and
                              in the base of release 1.3, and saturates at
                              0xFFFF in its metal revision.
========= ============ ====== ===================================================

STATUS
~~~~~~

=== ========= ================================================================
Bit Name      Meaning
=== ========= ================================================================
0   BUSY      XFER, PENDING or RUNNING.
1   XFER      The start request is in the crossing; a START now is ignored.
2   PENDING   A start waits in the core behind a running merge.
3   RUNNING   A merge is running.
31  SNAP      A snapshot has arrived since the fabric reset. It reads 1 from
              the 16th fabric cycle after both reset pins are high.
=== ========= ================================================================

Bits 30:4 read zero.

BUSY reads 1 from the cycle after the data phase of a START write until the
merge that it started is over, with no gap, provided XFER read 0 before the
write. Bits 3:2, the error counters and the partition status words come from
the snapshot and may be up to 64 core cycles plus 8 fabric cycles old at the
read's address phase, counted from the ingress edge of a dropped record or the
egress transfer of an aggregate that the field covers. All snapshot fields are
from one moment of the core. Until SNAP is 1 after a fabric reset, BUSY shows
XFER alone.

In the frozen design bits 31:16 of each PARTn_STATUS read zero. After the late
change they count the duplicates that the partition dropped in the current
merge, and bits 15:0 count only the records that it output.

The registers reset with ``fab_rst_n``: ACTIVE_LO and ACTIVE_HI read zero, and
the snapshot fields read zero until SNAP is 1.

Partition ports (agg_partition)
-------------------------------

Every input is registered at the pin and every output is driven by a register
at the pin.

=============== ===== ====== ===============================================
Port            Dir   Width  Description
=============== ===== ====== ===============================================
core_clk        in    1      Core clock.
core_rst_n      in    1      Synchronous reset from the top's synchronizer.
ing_valid       in    1      A record for this partition.
ing_sender      in    4      Leaf of the record (``s[5:2]``).
ing_data        in    256    The record.
crd_valid       out   1      A pop: one credit for ``crd_sender``.
crd_sender      out   4      Leaf that popped.
out_valid       out   1      An output record.
out_data        out   256    The output record; bit 224 marks the final one.
out_credit      in    1      The top took one entry of its buffer.
cfg_active      in    16     Active leaves, read with ``cfg_start``.
cfg_start       in    1      One-cycle pulse: start a merge.
stat_word       out   32     Bits 15:0 records output in this merge;
                             bits 31:16 zero, and after the late change
                             the records dropped in this merge. Each half
                             wraps modulo 2^16 in releases 1.1 and 1.2 and
                             in the base of release 1.3, and saturates at
                             0xFFFF in its metal revision.
stat_done       out   1      One-cycle pulse: the partition's part is over.
test_mode       in    1      Test mode.
scan_en         in    1      Scan shift enable.
scan_in         in    16     Scan chain inputs.
scan_out        out   16     Scan chain outputs.
=============== ===== ====== ===============================================

At most one ``crd_valid`` and one ``out_valid`` pulse in any two consecutive
cycles. The top never sends ``cfg_start`` while the partition's previous merge
is running, and never sends more ``out_credit`` pulses than records it has
received.

``core_rst_n`` is taken through the partition's own reset register, so a reset
acts one cycle after the pin. From the second rising edge of ``core_clk`` with
``core_rst_n`` low, ``crd_valid``, ``out_valid`` and ``stat_done`` are low and
``stat_word`` reads zero, whatever state the partition powered up in and
whatever merge it was running. A merge that the reset interrupts is ended, and
its records and credits still inside the partition are lost. The outputs stay
so after ``core_rst_n`` rises, until a ``cfg_start`` reaches the partition.
``out_data`` and ``crd_sender`` carry meaning only with their valid signals.

Collisions and their outcome
----------------------------

============================================ ==================================
Case                                         Outcome
============================================ ==================================
Arrival and pop on one sender in one cycle   Both take effect. The arrival is
                                             placed against the read pointer
                                             after the pop; records of a sender
                                             always leave in arrival order.
Refill of a slot written in the same cycle   The refill is not issued; the
                                             arriving key is loaded into next
                                             (or head) from the ingress path.
                                             No record is lost or repeated.
Equal keys from several senders              One aggregate. Merge order: lower
                                             partition, then lower leaf; the
                                             aggregate's bits 255:225 are the
                                             first record's.
Equal keys in one sender's run               Folded into the same aggregate.
Ingress for sender ``s`` and a credit beat   Both take effect; the check uses
for ``s`` in one cycle                       the credits held before the beat.
START while a merge runs                     Pending: starts when the running
                                             merge is over, with the mask
                                             captured at the START write.
START while XFER is 1                        Ignored.
ACTIVE written while a start is in flight    The start uses the mask of its
                                             own START write.
STATUS read while a snapshot arrives         All fields from one snapshot,
                                             old or new.
Write then read of one register, back to     The read returns the written
back                                         value.
Ingress while ``core_rst_n`` is low, and in  Ignored and not counted.
the first two cycles after it rises
Ingress from the eighth cycle after reset    Dropped and counted in
without a credit                             ERR_CREDIT.
AHB transfer while ``fab_rst_n`` is low,     OKAY, no effect, reads zero.
and in the first two fabric cycles after
it rises
AHB transfer from the eighth fabric cycle    Normal.
after reset
Fabric reset while a START is in the         The start is carried out whole
crossing                                     or dropped, never with part of
                                             the mask.
Core reset while a START is in flight or     The start is dropped. BUSY reads
pending                                      0 from the third fabric cycle
                                             after ``core_rst_n`` falls.
START in the first seven fabric cycles after Carried out whole or dropped.
``core_rst_n`` rises                         After a dropped one BUSY reads 0.
AHB transfer in its data phase when          OKAY. A read returns the value
``fab_rst_n`` falls                          from before the reset, and a
                                             write has no effect.
============================================ ==================================
