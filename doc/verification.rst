Verification
============

The design is verified by one self-checking testbench of the top level,
``agg_combiner_tb``, written from the specification and the interface
description against a reference model of its own. It judges the design only at
its ports. The partitions are tested where they stand, as the four instances
inside the top. The sign-off command runs the bench in Verilator and measures
coverage and mutants; the project's simulator runs the same bench in four
states.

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
``both_reset``              both resets together                                        0.2 s
``reset_sweep`` (two seeds) fabric, core and both resets 0 to 39 core cycles after a    2.0 s
                            START write, at two clock phases
``credits``                 first beat and grants, drops, coalescing, saturation,       1.7 s
                            re-grant after a core reset
``registers``               register map, write then read, ignored transfers, pending   0.1 s
                            start, START during XFER with a changed mask
=========================== ==========================================================  ======

Every run compares each aggregate with the model, checks the egress hold rule,
the credit accounting and BUSY, and ends with the combiner idle and every
sender's credits balanced.

Results
-------

=================================== ==================== =========================
Check                               Agg_combiner         Agg_partition
=================================== ==================== =========================
bench (12 runs)                     pass                 pass (as u_part0..3)
coverage, lines                     100%                 pass
coverage, branches                  181 of 182           pass
mutants, all modules                28 of 30             28 of 30
mutants, control logic              20 of 20             19 of 20
``ingress_per_kcycle``              1000                 \-
``merge_per_kcycle``                1000                 \-
=================================== ==================== =========================

The one branch not reached is the reset arm of the reset synchronizer
(agg_reset_sync.sv, line 23), although every run asserts both resets. Why the
coverage build does not count it was not established.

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

* ``test_mode``, ``scan_en`` and ``scan_out`` are not exercised by the bench;
  the scan flush (scripts/scan_shift) and the four-state reset check
  (scripts/reset_xcheck) cover them on netlists.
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
507, branches 187 of 188) and mutants (28 of 30, control 20 of 20) pass, and
so do the partition's mutants (28 of 30, control 19 of 20); the survivors of
the default draw are the five above. Further draws on the partition (seeds 2
to 8) caught every mutant in the drop counter, the drop decision, the credit
counter and the end-of-part pulse, but three in their reset values survived:
the reset value of ``stat_done_q`` or of ``stat_final_q`` inverted, and
``out_valid_q`` without its reset. They act only while the partition is held
in reset and in the cycles before a start can reach it, which the ports do
not show. No mutant was drawn that removes the credit return itself; a
missing or doubled return would hang or overfill the ``duplicate_credits``
case, which is argued here and not shown by a mutant.

