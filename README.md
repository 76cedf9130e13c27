# Willowherb-AGG

Willowherb-AGG is the sort-merge partial-aggregate combiner of a query-offload
SmartNIC. It merges key-sorted runs from 64 senders into one aggregate per
distinct key, in ascending key order, at one record a cycle. It is built in
ASAP7 for a 900 MHz core clock as a top level, `agg_combiner`, around four
placements of one hardened partition, `agg_partition`, each holding eight
two-port SRAM macros (32 in all).

![The routed die: four partitions with their rows of eight register files, the spine between them, the 10 um channels and the pin fields](runs/agg_combiner_overview.png)

The picture is drawn by `make agg_combiner-overview` from the routed DEFs
(`flow/agg_combiner/overview.py`), with the power grid left out.

**Release 1.0, commit c41f7e9: not signed off at the top.** Every figure
below comes from one `make signoff` run from a clean checkout of c41f7e9
(runs/release_1_0.rst), unless the row names another run. Closed: the
partition and the late change's partition pass sign-off (`SIGNOFF PASS`) and
their release bars; flat timing across both levels meets setup and hold in
every mode and corner, for the frozen design and the late change; every own
check of `make signoff` passes. Open: the top's sign-off, frozen and late
change, is `SIGNOFF OPEN` on one row of `signoff/pending`, DRC rule M4.W.3,
which the sign-off command judges inside the partitions' register files
without drawing their pins (a fault of the command, reason 'tool:');
`scripts/nested_pin_markers` stands in for it and passes. DRC over the whole
die (runs/drc_cover_2.rst) checked every window of both partitions, frozen
and late change, and every one of the 116 windows that hold the top's own
signal wires (369 of the top's 459). The RTL is frozen at commit
38c3ead, with the partition pin order (`flow/pin_order.tcl`) and the top's
104-bit scan ports. The late change (duplicate drop) is an ECO on the frozen
routed partition (runs/agg_partition_eco_1.rst).

The table gives every target of the requirements. "Release" is that run;
flat timing is its `make flat-timing` step (scripts/flat_timing), and hold
is given at SS and FF.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress and merge throughput, keys spread evenly | 1000 per kcycle each | 1000 and 1000 | release, top `goals` | c41f7e9 |
| Core clock setup at SS (1111 ps, 5% OCV, 35 ps uncertainty) | >= 0 | partition +33.3 ps, top +82.9 ps, flat +32.6 ps | release | c41f7e9 |
| Core clock hold (8 ps uncertainty), SS / FF | >= 0 | partition +6.7 / +3.3 ps, top +30.1 / +7.2 ps, flat +20.3 / +3.3 ps | release | c41f7e9 |
| Fabric clock (2222 ps, asynchronous to the core clock): setup SS, hold SS / FF | >= 0 | flat +302.5 ps, +33.6 / +9.1 ps; every crossing passes the `crossings` check | release, flat `clock_slack.txt` | c41f7e9 |
| Ingress budget (500 ps in): worst setup SS, hold SS / FF | >= 0 | +252.5 ps, +46.9 / +21.5 ps (`ing_*`) | release, flat `port_slack.txt` | c41f7e9 |
| Credit budget (445 ps out) | >= 0 | +232.6 ps, +225.9 / +103.1 ps (`crd_*`) | same | c41f7e9 |
| Egress budget (445 ps out, 500 ps on `egr_ready`) | >= 0 | +87.1 ps, +91.0 / +45.9 ps (`egr_*`) | same | c41f7e9 |
| AHB-Lite budget (1000 ps in and out) | >= 0 | +500.8 ps, +33.6 / +9.1 ps (`ahb_*`) | same | c41f7e9 |
| Shift and capture modes (10 ns) | >= 0 | flat setup +5,010 ps, hold +20.3 / +3.3 ps | release | c41f7e9 |
| Partition latency: payload out within five cycles of the pop | <= 5 cycles | 4 cycles, held by the assertion `pop_to_output` in every testbench run | release, `bench` and `gatesim` | c41f7e9 |
| Top latency: record out within six cycles of leaving its partition | <= 6 cycles | held by the assertion `egress_latency` in every testbench run | same | c41f7e9 |
| Cells as placed | about 117,000 | partition 18,782 each, top 33,318, all levels 108,446 (logic cells 15,875 / 26,888 / 90,388); `LEAVES` = 16, the largest allowed | release, `placement` and `levels` | c41f7e9 |
| SRAM macros | 32 | 32 (8 `fakeregfile_128x64` per partition) | release, `macros` | c41f7e9 |
| Scan: full scan with clock gating, chains | <= 320 flops | 104 chains (40 top, 64 partition), longest 296, all flushed; 36 clock gates per partition and 39 at the top, each with its test enable on `scan_en` | release, `make agg_combiner-scan-shift` | c41f7e9 |
| Partition utilization at start, aspect | 53%, 1.4:1 | 52.7%, 1.40:1 (core 100.6 x 72.1 um) | runs/agg_partition_place_4.rst | fd14122 |
| Partition routing layers | signals M1 to M5, grid M6 | signals on M2 to M5, grid on M6 | release, `routing` and `make agg_partition-check` | c41f7e9 |
| Top routing layers | signals to M7, power M8 and M9 | signals on M2 to M7, grid on M8 and M9 | release, `routing` and `make agg_combiner-check` | c41f7e9 |
| Channel between partitions | <= 10 um | 9.99 um (spine 51.9 um, die 261.7 x 162.8 um) | release, `make agg_combiner-check` | c41f7e9 |
| Outline at RTL freeze | partition <= 7,631 um2, top <= 42,614 um2 | 7,630.08 um2, 42,613.6 um2 | release, `goals` | c41f7e9 |
| SLVT share | <= 32% of cells | partition 5.3%, top 1.2% | release, `make vt-share` | c41f7e9 |
| Static IR drop, partition share | 1.0% | 0.88% | release, `ir` | c41f7e9 |
| Static IR drop, top share | 2.0% | VDD 1.33%, VSS 1.71% | release, `ir` | c41f7e9 |
| Static IR drop, both levels | 3% | VDD 1.90%, VSS 2.60% | release, `make ir-sum` | c41f7e9 |
| DRC over the whole die | every window | partition 88 of 88, late change 88 of 88; top 369 of 459, all 116 with its own signal wires; no rule beyond the top's 'tool:' row | runs/drc_cover_2.rst, `make drc-cover` | c41f7e9 |
| Sign-off, partition / top | SIGNOFF PASS | PASS (29 checks) / OPEN, 29 passed, drc open on the 'tool:' row | release | c41f7e9 |
| Release bar, partition | pass | SIGNOFF PASS under `--release` (29 checks); the top's bar cannot pass while its 'tool:' row stands | runs/release_1_0.rst | c41f7e9 |
| Late change: cells changed or moved | < 5% | 1.76% (122 added, 20 removed, 10 resized, 181 moved of 18,884) | release, `frozen` and `goals` | c41f7e9 |
| Late change: outline, pins, macros unmoved | unmoved | outline, pins and pin order by the `frozen` check; the 8 register files by `make eco-macros-unmoved` | release | c41f7e9 |
| Late change: sign-off at the same limits in all four placed contexts | SIGNOFF PASS | partition PASS (30 checks), hold +3.8 / +2.7 ps, setup +38.5 ps; top with all four placements OPEN on the same 'tool:' row (29 passed); flat setup +36.4 ps, hold +17.2 / +2.6 ps; release bar of the partition PASS (30 checks) | release | c41f7e9 |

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
- `doc/integration.rst`: hand-off views, port budgets, clock insertion delay
  and skew, resets, link partner and software rules for chip integration.
- `runs/`: the table of runs (`runs/runs.csv`), the recorded sign-off figures
  (`runs/signoff.csv`) and a record of each run that decided something, the
  release among them (`runs/release_1_0.rst`).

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
| `make ci` | What CI runs (`.ci/run`): the testbench with its throughput figures, coverage and mutants at both levels, the partition from synthesis through placement with its placed-design, floorplan, SLVT and equivalence checks, the early sign-off run of both levels, the four-state reset check and the partition's scan flush. It closes with a count of passed and failed steps. |
| `make layouts` | Both levels from the sources to GDS, the partition first, then the late change (`make eco`). |
| `make eco` | The late change: the RTL patch in `eco/` applied to a copy of the sources, the changed partition synthesized and taken on by the frozen routed partition, its views, and the frozen top merged around it. |
| `make handoff` | GDS, DEF, database, abstract, timing views by corner, netlist, parasitics and constraints of both levels and of the late change, in `build/handoff`. |
| `make signoff` | `make layouts`, the whole sign-off run of both levels, then flat timing across both levels, the scan flush of all 104 chains, the DRC stand-in, the sum of both levels' IR drop, the SLVT share, the floorplan checks and the four-state reset check; then the same for the late change. It closes with a count of passed and failed steps. |
| `make drc-cover` | The sign-off command's DRC alone with further seeds on the frozen partition, the late change's partition and the top, until the windows that runs/drc_cover_2.rst lists have all been checked; outside CI and `make signoff`. |
| `make bench` | The testbench, coverage and mutant checks of both levels. |
| `make help` | Every target. |

`build/` holds every generated file and is not committed.
