# Willowherb-AGG

Willowherb-AGG is the sort-merge partial-aggregate combiner of a query-offload
SmartNIC. It merges key-sorted runs from 64 senders into one aggregate per
distinct key, in ascending key order, at one record a cycle. It is built in
ASAP7 for a 900 MHz core clock as a top level, `agg_combiner`, around four
placements of one hardened partition, `agg_partition`, each holding eight
two-port SRAM macros (32 in all).

![Top level after placement](runs/agg_combiner_place_5.png)

**Status: not signed off.** Both levels are placed; clock trees, routing, GDS
and the full sign-off run are the next stage. The table below gives each
target with the figure measured so far and the run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Ingress throughput, keys spread evenly | 1000 per kcycle | 1000 | testbench `+test=workload` (sign-off `goals`) |
| Merge throughput, keys spread evenly | 1000 per kcycle | 1000 | testbench `+test=workload` (sign-off `goals`) |
| Core clock, setup at SS, 5% OCV, 35 ps uncertainty | 1111 ps | partition +14.4 ps, top +14.4 ps (placement, ideal clocks) | runs/agg_partition_place_4.rst, runs/agg_combiner_place_4.rst |
| Hold at FF, 8 ps uncertainty | >= 0 | partition +3.1 ps, top +2.4 ps (placement) | same |
| Partition utilization at start | 53% | 52.7% | runs/agg_partition_place_4.rst |
| Partition aspect | 1.4:1 | 1.40:1 (100.6 x 72.1 um core) | runs/agg_partition_place_4.rst |
| Channel between partitions | <= 10 um | see runs/agg_combiner_place_4.rst | runs/agg_combiner_place_4.rst |
| Scan chains | <= 320 flops | partition 16 chains, at most 256 | `make agg_partition-scan-shift` |
| SLVT share | <= 32% of cells | partition about 6% (placement) | runs/agg_partition_place_4.rst |
| Static IR drop | 3% (1.0% partition, 2.0% top) | not measured yet | |
| Sign-off (both levels, frozen design and ECO) | SIGNOFF PASS | not run yet | |

Figures from placement rest on the typical-only SRAM view and on ideal clocks,
so they are estimates.

## Documents

- `doc/specification.rst`: function, pipeline, clocks, resets, test modes and
  the physical plan with its sizes derived.
- `doc/interface.rst`: ports, registers and the outcome of every collision.
- `doc/design_review.rst`: the faults found in the plan, their fixes and the
  runs that cover them.
- `doc/integration.rst`: hand-off views, clocks, resets, link partner and
  software rules for chip integration.
- `runs/`: a table of the runs (`runs/runs.csv`) and a record of each run
  that decided something.

## Building and checking

The project needs the installed tools named in `tools/README.rst` (synthesis,
placement and routing, simulation and equivalence), OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, OpenROAD, Verilator, and the sign-off
command `signoff`, which is the project's sign-off: only its `SIGNOFF PASS`
counts as signed off.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): the testbench, coverage and mutants at both levels, the partition from synthesis through placement with its placed-design, floorplan and equivalence checks, the early sign-off run of both levels, the four-state reset check and the scan flush. |
| `make bench` | The testbench, coverage and mutant checks of both levels. |
| `make agg_partition-place`, `make agg_combiner-place` | Synthesis through placement of each level. |
| `make help` | Every target. |

`build/` holds every generated file and is not committed.
