Verification
============

The design is verified by a self-checking testbench of the top level,
``agg_combiner_tb``, written from the specification and the interface
description against a reference model of its own. It judges the design only at
its ports. The partitions are tested where they stand, as the four instances
inside the top, and a second bench checks a partition's own ports around a
reset (Partition bench, below). The sign-off command runs the benches in
Verilator and measures coverage and mutants; the project's simulator runs the
same benches in four states.

Reference model
---------------

The model (model/agg_model_pkg.sv) keeps each sender's stream of runs and, for
a mask, merges the next run of every active sender in merge order: key, then
partition ``s[1:0]``, then leaf ``s[5:2]``, then arrival. It folds equal keys
(sum modulo 2^64, count modulo 2^32, signed minimum and maximum, bits 255:225
of the first record) and marks only the last aggregate with bit 224. The
directed cases in tests/cases/ hold stimulus only; the model computes every
expected result.

Runs
----

Times are from the sign-off command's bench check in Verilator.

=========================== ==========================================================  ======
Run                         What it checks                                              Time
=========================== ==========================================================  ======
``workload``                64 senders of 48 records, keys uniform over 16 bits,        0.2 s
                            partner in ascending key order; prints both throughput
                            figures over the specification's window
``arrivals``                160 small merges with arrivals around the start, then       1.5 s
                            three merges for each of the 64 senders (alone with a
                            wandering fill, alone with a full ring, beside a
                            neighbour), so that pop, refill and arrival meet on every
                            leaf
``directed``                the 14 case files (design review cases)                     0.7 s
``backpressure``            random ``egr_ready`` with long stalls; the hold rule        0.3 s
``random``                  40 merges, random masks and keys, early runs, pending and   0.5 s
                            empty starts
``core_reset``              core reset alone in mid-merge at minimum length, ingress    0.3 s
                            at edges 1, 2 and 8 after it, new start
``fabric_reset``            fabric reset alone with a merge running and a start         0.2 s
                            pending, AHB at edges 1, 2 and 8 to 10 after it
``both_reset``              both resets together, then both in test mode                0.2 s
                            (``test_mode`` 1, ``scan_en`` 0): the first grant two
                            edges earlier than in mission mode and an AHB write in
                            the first fabric cycle taken; then a merge and a reset
                            in mission mode again
``reset_sweep`` (two seeds) fabric, core and both resets 0 to 39 core cycles after a    2.0 s
                            START write, at two clock phases
``credits``                 first beat and grants, drops, coalescing, saturation,       1.7 s
                            re-grant after a core reset
``registers_status``        register map, write then read, ignored transfers, pending   2.5 s
                            start, START during XFER with a changed mask. Then
                            PENDING and RUNNING in back-to-back STATUS reads around
                            the launch of a start: 120 starts pending behind a merge
                            held on its final aggregate, released 0 to 12 cycles into
                            30 reads, and 200 starts on an idle core with ``fab_clk``
                            at 1.8 core periods, 40 reads each. PENDING never reads
                            without RUNNING, nor after a start on an idle core
=========================== ==========================================================  ======

Every run compares each aggregate with the model, checks the egress hold rule,
the credit accounting and BUSY, and ends with the combiner idle and every
sender's credits balanced.

Partition bench
---------------

Around a reset the top holds its own logic in reset for longer than the
partitions, so the partitions' outputs in those cycles never reach the top's
ports. A second bench, ``agg_partition_tb`` (tb/agg_partition_tb.sv), drives
one ``agg_partition`` at its own ports and checks the reset behaviour of the
Willowherb-AGG interface (Partition ports): from the second edge of a reset
until the first start after it, no credit, record, done pulse or nonzero status
word. Its one run (``seed=1``, 0.03 s) powers up into a reset, runs a merge of
all 16 leaves and an empty start, then resets 48 merges at 0 to 47 cycles after
their start, so that a reset meets every cycle of the output, and ends with two
merges. Each record is compared with its input in merge order (key, leaf,
arrival) with bit 224 on the last record only, and the credits and
``stat_word`` are compared with the records sent. Its records never carry the
duplicate flag, so it holds for the frozen and the changed partition alike. It
is an extra bench of both partition configurations, so it counts for coverage
and mutants but not at a release.

Results
-------

The figures are from the sign-off command's design, bench, coverage and
mutants checks on commit 0661b88, in the default draw of mutants, with
signoff/agg_combiner.toml and signoff/agg_partition.toml.

=================================== ==================== =========================
Check                               Agg_combiner         Agg_partition
=================================== ==================== =========================
bench (12 runs)                     pass                 pass (as u_part0..3)
partition bench (1 run)             \-                   pass
coverage, lines                     502 of 502           194 of 194
coverage, branches                  188 of 188           49 of 49
mutants, all modules                28 of 30             28 of 30
mutants, control logic              20 of 20             19 of 20
``ingress_per_kcycle``              1000                 \-
``merge_per_kcycle``                1000                 \-
=================================== ==================== =========================

Every branch is reached. The last one to be reached was the ``test_mode`` arm
of the reset synchronizer's output (agg_reset_sync.sv, line 23), which no run
took while ``test_mode`` stayed at 0. The test-mode phase of ``both_reset``
takes it, and checks the behaviour that the Willowherb-AGG specification (Test
modes) gives for it.

Surviving mutants
-----------------

Five mutants survive. Each was given harder stimulus first (the ``arrivals``
sweep raised the count of each triggering condition on the mutated leaves from
0 to 3 to between 4 and 81), and none changed a port. The reasons below are
arguments, not proofs.

* agg_part_leaf.sv, ``!pop`` stuck at 1 in the next-key load enable: when a
  refill lands in the cycle of a pop the refill key also enters next, but the
  same pop has issued the refill for the new next slot, or the fill count marks
  next empty, so next is written again before it is valid.
* agg_part_leaf.sv, ``fill_two`` stuck at 1 and ``fill[0]`` stuck at 1 in
  ``fill == 1``: an arrival also loads next while the fill count marks next
  empty, and next is reloaded before it becomes valid.
* agg_partition.sv, the reset of ``crd_sender_q`` lost: the register carries
  meaning only with ``crd_valid``, which keeps its reset, and the first pop
  loads it.
* agg_snapshot_crossing.sv, the fabric acknowledge taken without a request:
  the fabric then captures the held snapshot more often. Every capture still
  samples a register loaded in one core cycle, so the fields stay consistent,
  and the specification bounds only the snapshot's age. The fault would show
  only as the capture of changing bits in silicon.

Known weaknesses
----------------

* ``scan_en`` and ``scan_out`` are not exercised by the bench, and
  ``test_mode`` only by the reset phase of ``both_reset``, with the mission
  clocks. The scan flush (scripts/scan_shift) and the four-state reset check
  (scripts/reset_xcheck) cover the test modes on netlists.
* The latency bounds of five and six cycles are visible only inside the
  design and are checked by its own assertions.
* The partition's assertions hold from the first reset that reaches the
  partition, so the few cycles after power-up, before ``part_rst_n`` and the
  partition's reset register have passed the reset on, are not judged.
* The link partner sends in one fixed order across senders, so merges of
  several senders with runs longer than 16 records can stall the bench's own
  partner; such runs are used only with a single sender.
* In the frozen bench the random payloads set the duplicate flag (bit 225)
  on about half the records, which the frozen design carries unchanged. The
  late change's bench patch changes this (below).
* Only ``LEAVES`` = 16 is simulated.

Late change
-----------

The late change is tested by the same bench with a patch (eco/bench.patch),
applied with the RTL patch to a copy of the sources by ``make eco``. The model
drops every record with bit 225 set at its partition's output, and counts the
drops of each partition for ``stat_word[31:16]``.

* A quarter of the random records carry the flag in every run but
  ``workload``, which sends none, so that its throughput figures and window
  are those of the frozen bench. Every aggregate must have bit 225 at 0, both
  halves of every partition status word are compared, and the credit of a
  dropped record must come back within 72 cycles of the next aggregate leaving.
* ``duplicates`` is a new run (3.5 s): a partition dropping 16 records in a
  row with one output credit left, the last of them its final record; 12
  drops between kept records that fill the top's buffer; keys dropped whole
  beside equal keys kept in other partitions; a partition that drops every
  record; whole merges dropped, one of them waiting behind a stalled merge;
  24 random merges with 75% duplicates; and 65,540 drops in one merge, so that
  the drop count wraps to 4. Against the frozen RTL it fails at cycle 546.
* The two ``reset_sweep`` runs became one that sweeps both clock phases,
  since the sign-off command takes at most 12 runs.
* ``equal_keys`` and ``key_extremes`` keep their hand-written records free of
  the flag, so that they still check the sums they were written for.

With the patch the top's bench, goals (1000 and 1000), coverage (lines 507 of
507, branches 188 of 188) and mutants (28 of 30, control 20 of 20) pass, and
so do the partition's coverage (lines 199 of 199, branches 49 of 49) and
mutants (28 of 30, control 19 of 20). These are the default draws of
signoff/agg_combiner_eco.toml and signoff/agg_partition_eco.toml on commit
0661b88, and their survivors are those above.

Further draws on the partition (signoff/agg_partition_eco.toml with seeds 2
to 8, on the same commit) caught every mutant in the drop
counter, the drop decision, the credit counter and the end-of-part pulse.
Three mutants of reset values in the changed logic act only at the
partition's own ports, in reset and in the cycles before a start reaches the
partition, where the top's longer reset hides them. The partition bench
catches each of them, in the draw that holds it:

==== =========================================== ============= =============
Seed Mutant                                      All modules   Control logic
==== =========================================== ============= =============
3    reset value of ``stat_done_q`` inverted     30 of 30      19 of 20
6    ``out_valid_q`` without its reset           29 of 30      20 of 20
7    reset value of ``stat_final_q`` inverted    29 of 30      18 of 20
==== =========================================== ============= =============

The other draws gave 30 of 30 and 18 of 20 (seed 2), 30 of 30 and 20 of 20
(seed 4), 29 of 30 and 20 of 20 (seed 5), and 28 of 30 and 18 of 20 (seed 8).
Their survivors are all in the frozen logic. Some are of the leaf's next-key
load, like those of the default draw. Two hold a register file's read enable
at 1. Five are reset values of registers that reload from signals the reset
has already cleared, or that act only on state the reset empties: ``popped``
of the root without its reset, ``winner_valid`` of a node and ``refill_valid``
of the root reset to 1, ``empty_start`` without its reset, and
``write_enable[1]`` reset to 1. Each has settled within three cycles, long
before a reset of the minimum 16 cycles ends, so no port shows it.

No mutant was drawn that removes the credit return itself. A missing or
doubled return would hang or overfill the ``duplicate_credits`` case, which is
argued here and not shown by a mutant.

1 GHz grade
-----------

The 1 GHz grade is proven by the same bench with the late change's patch,
unchanged, on the late change's RTL, which the grade builds from synthesis
(specification, section Speed grade 1 GHz). Its sign-off configurations run
every bench run, gate simulation and power workload at the grade's period
of 1000 ps, with the fabric clock at 2000 ps. The grade adds no RTL of its
own, so the designs that the bench sees are the late change's, and no
equivalence between two RTL versions is needed: the sign-off command's
``equiv`` and ``rtl`` checks compare each level's routed netlist with that
RTL.

In the grade's sign-off runs (runs/agg_partition_1ghz_signoff_1.rst,
runs/agg_combiner_1ghz_signoff_1.rst) the top's bench, goals (1000 and
1000), coverage (lines 507 of 507, branches 188 of 188) and mutants (28 of
30, control 20 of 20) pass, and so do the partition's coverage (lines 199 of
199, branches 49 of 49) and mutants (28 of 30, control 19 of 20). The
default draws are the same as the late change's, and so are their survivors
(above). Since the bench is held as it is for the grade, these survivors get
no new test here and stay listed as they are.

Metal revision
--------------

The metal revision of release 1.3 makes both halves of each partition's
``stat_word`` saturate (specification, section Release 1.3). Its bench is
the grade's with a second patch (eco/metal/bench.patch), applied after the
late change's, since the bench already has the twelve runs that the
sign-off bench allows. The model holds each partition's two counts at
0xFFFF instead of wrapping, and the ``duplicates`` run, which drove 65,540
drops through one merge so that the drop count wrapped to 4, now sends
65,536 kept records in the same merge, spread over all 16 leaves in sorted
runs with keys from a range of 0x400 values, so that both halves stop.
Three reads of ``PART0_STATUS`` then check the outcome directly: 0xFFFFFFFF
at the end of that merge, zero after the next start, and 0x00030007 after a
small merge of 3 drops and 7 kept records. The run grows from about 142,000
to 277,000 cycles and takes 6.8 s, and all twelve runs take 12.8 s.

Against the base function (the metal sources with the RTL patch taken back)
the patched bench fails in ``duplicates`` and passes every other run::

  BENCH FAIL PART0_STATUS at the end of the saturating merge: read of 030 returned 00040000, expected ffffffff
  (test duplicates, status saturation, seed 1, 275851.800 ns, core cycle 275852)

Four faults put into scratch copies of the patched RTL by hand are each
caught by that run: only the drop count wrapping (0004ffff read), only the
kept count wrapping (ffff0000), the kept count stopping at 0xFFFE
(fffffffe), and a start that does not clear a saturated word (ffffffff in
the clearing step).

Known weaknesses of the patched bench:

* The default mutant draw places no mutant in the new saturation logic, so
  only the four faults above test it.
* Only partition 0 saturates, and clearing by the core reset is not tried
  from a saturated word, only from ordinary counts.
* The partition's own bench is unchanged and never saturates.
