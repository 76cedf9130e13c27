# Willowherb-AGG

Willowherb-AGG is the sort-merge partial-aggregate combiner of a query-offload
SmartNIC. It merges key-sorted runs from 64 senders into one aggregate per
distinct key, in ascending key order, at one record a cycle. It is built in
ASAP7 for a 900 MHz core clock as a top level, `agg_combiner`, around four
placements of one hardened partition, `agg_partition`, each holding eight
two-port SRAM macros (32 in all).

![Routed top level with its four partitions](runs/agg_combiner_route_3.png)

**Status: not signed off.** The partition passes sign-off (`SIGNOFF PASS`).
The top's whole sign-off run is open on four items, listed in
`signoff/pending` with their figures: gate simulation from random starts, the
top's share of static IR drop, one DRC rule that the sign-off command judges
inside the register files, and the record of figures. The RTL is not frozen
yet, because the gate-simulation item needs a change of the reset path to the
partitions. The late change (duplicate drop, as an ECO) has not been made.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress throughput, keys spread evenly | 1000 per kcycle | 1000 | runs/agg_combiner_signoff_1.rst (`goals`) | f4ac7ce |
| Merge throughput, keys spread evenly | 1000 per kcycle | 1000 | same | f4ac7ce |
| Setup at SS, 5% OCV, 35 ps uncertainty, 1111 ps | >= 0 | partition +33.3 ps, top +82.9 ps, flat across both levels +32.6 ps | runs/agg_partition_signoff_2.rst, runs/agg_combiner_signoff_1.rst | 94efef7, f4ac7ce |
| Hold at FF, 8 ps uncertainty | >= 0 | partition +3.3 ps, top +7.2 ps, flat +3.3 ps | same | same |
| Setup and hold in shift and capture (10 ns) | >= 0 | flat +5,010 ps setup, +3.3 ps hold | runs/agg_combiner_signoff_1.rst | f4ac7ce |
| Partition utilization at start | 53% | 52.7% | runs/agg_partition_place_4.rst | fd14122 |
| Partition aspect | 1.4:1 | 1.40:1 (core 100.6 x 72.1 um) | same | fd14122 |
| Channel between partitions | <= 10 um | 9.99 um (spine 51.9 um, die 261.7 x 162.8 um) | runs/agg_combiner_route_3.rst | f4ac7ce |
| Scan chains | <= 320 flops | 104 chains, longest 296, all flushed | runs/agg_combiner_signoff_1.rst | f4ac7ce |
| SLVT share | <= 32% of cells | partition 5.3%, top 1.2% | `make vt-share` (scripts/vt_share) on the final layouts | f4ac7ce |
| Static IR drop, partition share | 1.0% | 0.88% | runs/agg_partition_signoff_2.rst | 94efef7 |
| Static IR drop, top share | 2.0% | VDD 2.30%, VSS 2.65% (open) | runs/agg_combiner_signoff_1.rst | f4ac7ce |
| Static IR drop, both levels | 3% | VDD 2.87%, VSS 3.54% (open) | `make ir-sum` | f4ac7ce |
| Sign-off, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks | runs/agg_partition_signoff_2.rst | 94efef7 |
| Sign-off, top | SIGNOFF PASS | SIGNOFF OPEN, 26 passed, 4 open | runs/agg_combiner_signoff_1.rst | f4ac7ce |
| Late change (ECO) signed off at both levels | SIGNOFF PASS | not started | | |

The drop figures count each register file at the 8 mW that the sign-off
command takes: its Liberty view's own 5 mW plus the 3 mW that the locked
partition limits add. At the specification's 3 mW a macro the same layout
drops 1.18% (VDD) and 1.09% (VSS) in the top. Timing through the SRAMs rests
on their typical-only view and is an estimate, derated 10%.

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
'tool:'.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): the testbench, goals, coverage and mutants at both levels, the partition from synthesis through placement with its placed-design, floorplan, SLVT and equivalence checks, the early sign-off run of both levels, the four-state reset check and the partition's scan flush. It closes with a count of passed and failed steps. |
| `make layouts` | Both levels from the sources to GDS, the partition first. |
| `make signoff` | `make layouts`, the whole sign-off run of both levels, then flat timing across both levels, the scan flush of all 104 chains, the sum of both levels' IR drop and the SLVT share. |
| `make bench` | The testbench, coverage and mutant checks of both levels. |
| `make help` | Every target. |

`build/` holds every generated file and is not committed.
