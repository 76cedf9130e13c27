# Willowherb-AGG

Willowherb-AGG is the sort-merge partial-aggregate combiner of a query-offload
SmartNIC. It merges key-sorted runs from 64 senders into one aggregate per
distinct key, in ascending key order, at one record a cycle. It is built in
ASAP7 for a 900 MHz core clock as a top level, `agg_combiner`, around four
placements of one hardened partition, `agg_partition`, each holding eight
two-port SRAM macros (32 in all).

![Routed top level with its four partitions](runs/agg_combiner_route_3.png)

**Status: not signed off.** The partition passes sign-off (`SIGNOFF PASS`).
The top's whole sign-off run is open on one item only, a DRC rule that the
sign-off command judges inside the register files of the partitions, where it
draws none of their pins; it is listed in `signoff/pending` as a fault of the
command, and `scripts/nested_pin_markers` stands in for it. The RTL is frozen
at commit 38c3ead, with the partition pin order (`flow/pin_order.tcl`) and the
top's 104-bit scan ports. The late change (duplicate drop) is an ECO on the frozen routed partition:
1.58% of its cells changed, outline, pins and macros unmoved. Its partition
passes sign-off, and its top is open on the same DRC row alone
(runs/agg_partition_eco_1.rst).

`make signoff` from a clean checkout of commit c8b2de5 rebuilt both levels and
the late change to GDS and closed with "signoff steps: 17 passed, 0 failed":
partition PASS (28 checks), top OPEN on the DRC row (29 passed), late-change
partition PASS (30), late-change top OPEN on the same row (29 passed), and
every check across the levels passing for both (flat timing +32.6 / +3.3 ps
and +36.4 / +3.3 ps in every mode and corner).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress throughput, keys spread evenly | 1000 per kcycle | 1000 | runs/agg_combiner_signoff_2.rst (`goals`) | 35491de |
| Merge throughput, keys spread evenly | 1000 per kcycle | 1000 | same | 35491de |
| Setup at SS, 5% OCV, 35 ps uncertainty, 1111 ps | >= 0 | partition +33.3 ps, top +82.9 ps, flat across both levels +32.6 ps | runs/agg_partition_signoff_2.rst, runs/agg_combiner_signoff_2.rst | 35491de |
| Hold at FF, 8 ps uncertainty | >= 0 | partition +3.3 ps, top +7.2 ps, flat +3.3 ps | same | 35491de |
| Setup and hold in shift and capture (10 ns) | >= 0 | flat +5,010 ps setup, +3.3 ps hold | runs/agg_combiner_signoff_2.rst | 35491de |
| Gate simulation from random starts | all runs pass | 24 of 24 at the top, from three random starts and all ones | runs/agg_combiner_signoff_2.rst | 35491de |
| Partition utilization at start | 53% | 52.7% | runs/agg_partition_place_4.rst | fd14122 |
| Partition aspect | 1.4:1 | 1.40:1 (core 100.6 x 72.1 um) | same | fd14122 |
| Channel between partitions | <= 10 um | 9.99 um (spine 51.9 um, die 261.7 x 162.8 um) | runs/agg_combiner_route_3.rst | f4ac7ce |
| Scan chains | <= 320 flops | 104 chains, longest 296, all flushed | runs/agg_combiner_signoff_2.rst | 35491de |
| SLVT share | <= 32% of cells | partition 5.3%, top 1.2% | `make vt-share` (scripts/vt_share) on the final layouts | 35491de |
| Static IR drop, partition share | 1.0% | 0.88% | runs/agg_partition_signoff_2.rst | 94efef7 |
| Static IR drop, top share | 2.0% | VDD 1.33%, VSS 1.71% | runs/agg_combiner_signoff_2.rst | 35491de |
| Static IR drop, both levels | 3% | VDD 1.90%, VSS 2.60% | `make ir-sum`, runs/agg_combiner_signoff_2.rst | 35491de |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/agg_combiner_signoff_2.rst | 35491de |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 28 passed, drc open on a 'tool:' row | runs/agg_combiner_signoff_2.rst | 35491de |
| Late change: cells changed or moved | < 5% | 1.58% (121 added, 20 removed, 10 resized, 148 moved of 18,883) | runs/agg_partition_eco_1.rst | effe242 |
| Late change signed off at both levels | SIGNOFF PASS | partition SIGNOFF PASS (29 checks); top SIGNOFF OPEN, 28 passed, drc open on the 'tool:' row; flat +36.4 / +3.3 ps | runs/agg_partition_eco_1.rst | effe242 |

The drop figures take the bump array of the specification (40 um for each
rail, 16 um pads) and count each register file at the 8 mW that the sign-off
command takes: its Liberty view's own 5 mW plus the 3 mW that the locked
partition limits add, where the requirement takes 3 mW a macro. Power, drop
and timing through the SRAMs rest on their typical-only view and are
estimates; the SRAM arcs are derated 10%.

## Documents

- `doc/specification.rst`: function, pipeline, clocks, resets, test modes and
  the physical plan with its sizes derived.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the
  runs that cover them.
- `doc/verification.rst`: testbench runs, coverage, mutants and the bench's
  weaknesses.
- `doc/integration.rst`: hand-off views, clocks, resets, link partner and
  software rules for chip integration.
- `runs/`: the table of runs (`runs/runs.csv`), the recorded sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something.

## Building and checking

The project needs the installed tools named in `tools/README.rst` (synthesis,
placement and routing, simulation and equivalence), OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. Where the command itself cannot judge an
item, the row in `signoff/pending` says so with a reason that starts with
'tool:', and a check of the project's own stands in for it. The one such row
today is the top's DRC rule M4.W.3, for which `make agg_combiner-drc-markers`
(`scripts/nested_pin_markers`) holds every marker to a register file pin.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): the testbench, goals, coverage and mutants at both levels, the partition from synthesis through placement with its placed-design, floorplan, SLVT and equivalence checks, the early sign-off run of both levels, the four-state reset check and the partition's scan flush. It closes with a count of passed and failed steps. |
| `make layouts` | Both levels from the sources to GDS, the partition first, then the late change (`make eco`). |
| `make eco` | The late change: the RTL patch in `eco/` applied to a copy of the sources, the changed partition synthesized and taken on by the frozen routed partition, its views, and the frozen top merged around it. |
| `make handoff` | GDS, DEF, database, abstract, timing views by corner, netlist, parasitics and constraints of both levels and of the late change, in `build/handoff`. |
| `make signoff` | `make layouts`, the whole sign-off run of both levels, then flat timing across both levels, the scan flush of all 104 chains, the DRC stand-in, the sum of both levels' IR drop, the SLVT share, the floorplan checks and the four-state reset check; then the same for the late change. It closes with a count of passed and failed steps. |
| `make bench` | The testbench, coverage and mutant checks of both levels. |
| `make help` | Every target. |

`build/` holds every generated file and is not committed.
