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
* The random payloads set the duplicate flag (bit 225) on about half the
  records, so the late change needs a patch of the bench that adds the drop
  to the model.
* Only ``LEAVES`` = 16 is simulated.
