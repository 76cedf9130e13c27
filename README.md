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

**Release 1.1, commit b816cdd: signed off at every level.** Every figure
below comes from one `make signoff` run from a clean checkout of b816cdd
(runs/release_1_1.rst), unless the row names another run. Closed: the
partition, the top, the late change's partition and the late change's top
each give `SIGNOFF PASS`, and each passes the release bars (`--release`);
flat timing across both levels meets setup and hold in every mode and
corner, for the frozen design and the late change; every own check of
`make signoff` passes. Release 1.1 differs from release 1.0 (commit c41f7e9,
which stays buildable) in one metal-only stage on the routed partition,
which redraws the V4 joins onto the register files' supply pins so that they
are legal without the register files' own metal
(runs/agg_partition_landings_1.rst); that closed the top's one open DRC
rule, M4.W.3. The DRC runs made again over every window that the stage
changed all pass (runs/drc_cover_3.rst). No target is open. The hold margins
at FF are small (+2.7 ps in the late change's partition, +2.6 ps flat), and
the figures through the register files rest on their typical-only view and
are estimates. The RTL is frozen at commit 38c3ead, with the partition pin
order (`flow/pin_order.tcl`) and the top's 104-bit scan ports. The late
change (duplicate drop) is an ECO on the frozen routed partition
(runs/agg_partition_eco_1.rst).

The table gives every target of the requirements. "Release" is that run;
flat timing is its `make flat-timing` step (scripts/flat_timing), and hold
is given at SS and FF.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress and merge throughput, keys spread evenly | 1000 per kcycle each | 1000 and 1000 | release, top `goals` | b816cdd |
| Core clock setup at SS (1111 ps, 5% OCV, 35 ps uncertainty) | >= 0 | partition +33.3 ps, top +82.9 ps, flat +32.6 ps | release | b816cdd |
| Core clock hold (8 ps uncertainty), SS / FF | >= 0 | partition +6.7 / +3.3 ps, top +30.1 / +7.2 ps, flat +20.3 / +3.3 ps | release | b816cdd |
| Fabric clock (2222 ps, asynchronous to the core clock): setup SS, hold SS / FF | >= 0 | flat +302.5 ps, +33.6 / +9.1 ps; every crossing passes the `crossings` check | release, flat `clock_slack.txt` | b816cdd |
| Ingress budget (500 ps in): worst setup SS, hold SS / FF | >= 0 | +252.5 ps, +46.9 / +21.5 ps (`ing_*`) | release, flat `port_slack.txt` | b816cdd |
| Credit budget (445 ps out) | >= 0 | +232.6 ps, +225.9 / +103.1 ps (`crd_*`) | same | b816cdd |
| Egress budget (445 ps out, 500 ps on `egr_ready`) | >= 0 | +87.1 ps, +91.0 / +45.9 ps (`egr_*`) | same | b816cdd |
| AHB-Lite budget (1000 ps in and out) | >= 0 | +500.8 ps, +33.6 / +9.1 ps (`ahb_*`) | same | b816cdd |
| Shift and capture modes (10 ns) | >= 0 | flat setup +5,010 ps, hold +20.3 / +3.3 ps | release | b816cdd |
| Partition latency: payload out within five cycles of the pop | <= 5 cycles | 4 cycles, held by the assertion `pop_to_output` in every testbench run | release, `bench` and `gatesim` | b816cdd |
| Top latency: record out within six cycles of leaving its partition | <= 6 cycles | held by the assertion `egress_latency` in every testbench run | same | b816cdd |
| Cells as placed | about 117,000 | partition 18,782 each, top 33,318, all levels 108,446 (logic cells 15,875 / 26,888 / 90,388); `LEAVES` = 16, the largest allowed | release, `placement` and `levels` | b816cdd |
| SRAM macros | 32 | 32 (8 `fakeregfile_128x64` per partition) | release, `macros` | b816cdd |
| Scan: full scan with clock gating, chains | <= 320 flops | 104 chains (40 top, 64 partition), longest 296, all flushed; 36 clock gates per partition and 39 at the top, each with its test enable on `scan_en` | release, `make agg_combiner-scan-shift` | b816cdd |
| Partition utilization at start, aspect | 53%, 1.4:1 | 52.7%, 1.40:1 (core 100.6 x 72.1 um) | runs/agg_partition_place_4.rst | fd14122 |
| Partition routing layers | signals M1 to M5, grid M6 | signals on M2 to M5, grid on M6 | release, `routing` and `make agg_partition-check` | b816cdd |
| Top routing layers | signals to M7, power M8 and M9 | signals on M2 to M7, grid on M8 and M9 | release, `routing` and `make agg_combiner-check` | b816cdd |
| Channel between partitions | <= 10 um | 9.99 um (spine 51.9 um, die 261.7 x 162.8 um) | release, `make agg_combiner-check` | b816cdd |
| Outline at RTL freeze | partition <= 7,631 um2, top <= 42,614 um2 | 7,630.08 um2, 42,613.6 um2 | release, `goals` | b816cdd |
| SLVT share | <= 32% of cells | partition 5.3%, top 1.2% | release, `make vt-share` | b816cdd |
| Static IR drop, partition share | 1.0% | 0.88% | release, `ir` | b816cdd |
| Static IR drop, top share | 2.0% | VDD 1.33%, VSS 1.71% | release, `ir` | b816cdd |
| Static IR drop, both levels | 3% | VDD 1.90%, VSS 2.60% | release, `make ir-sum` | b816cdd |
| DRC over the whole die | every window | release 1.0's layouts: partition 88 of 88, late change 88 of 88, top 369 of 459 with all 116 that hold its own signal wires (runs/drc_cover_2.rst); again after the landing stage: see the next row | `make drc-cover` | c41f7e9 |
| DRC again where the landing stage changed the layout | every register file window of the partition; every window where a 1.0 run found M4.W.3 at the tops | frozen top: all 36 seeds, 17,678 of 17,678 earlier markers rechecked, none found; late change's top 1,276 of 1,276; partitions 44 of 44 register file windows each; every run passes | runs/drc_cover_3.rst, `make drc-cover` | b816cdd |
| Sign-off, partition / top | SIGNOFF PASS | PASS (29 checks) / PASS (30 checks); the top's DRC finds no M4.W.3 marker, against 1,276 in release 1.0 | release | b816cdd |
| Release bar, every level | pass | SIGNOFF PASS under `--release`: partition 29 checks, top 30, late change's partition 30, late change's top 30 | runs/release_1_1.rst | b816cdd |
| Late change: cells changed or moved | < 5% | 1.76% (122 added, 20 removed, 10 resized, 181 moved of 18,884) | release, `frozen` and `goals` | b816cdd |
| Late change: outline, pins, macros unmoved | unmoved | outline, pins and pin order by the `frozen` check; the 8 register files by `make eco-macros-unmoved` | release | b816cdd |
| Late change: sign-off at the same limits in all four placed contexts | SIGNOFF PASS | partition PASS (30 checks), hold +3.8 / +2.7 ps, setup +38.5 ps; top with all four placements PASS (30 checks); flat setup +36.4 ps, hold +17.2 / +2.6 ps | release | b816cdd |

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
  releases among them (`runs/release_1_1.rst`, `runs/release_1_0.rst`).

## Building and checking

The project needs the installed tools named in `tools/README.rst` (synthesis,
placement and routing, simulation and equivalence), OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. Where the command itself cannot judge an
item, the row in `signoff/pending` says so with a reason that starts with
'tool:', and a check of the project's own stands in for it. No such row is
open today.

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): the testbench with its throughput figures, coverage and mutants at both levels, the partition from synthesis through placement with its placed-design, floorplan, SLVT and equivalence checks, the early sign-off run of both levels, the four-state reset check and the partition's scan flush. It closes with a count of passed and failed steps. |
| `make layouts` | Both levels from the sources to GDS, the partition first, then the late change (`make eco`). |
| `make eco` | The late change: the RTL patch in `eco/` applied to a copy of the sources, the changed partition synthesized and taken on by the frozen routed partition, its views, and the frozen top merged around it. |
| `make handoff` | GDS, DEF, database, abstract, timing views by corner, netlist, parasitics and constraints of both levels and of the late change, in `build/handoff`. |
| `make signoff` | `make layouts`, the whole sign-off run of both levels, then flat timing across both levels, the scan flush of all 104 chains, the landing stage's GDS check (`make agg_partition-landings-check`), the sum of both levels' IR drop, the SLVT share, the floorplan checks and the four-state reset check; then the same for the late change. It closes with a count of passed and failed steps. |
| `make drc-cover` | The sign-off command's DRC alone with further seeds on both partitions and both tops, over every window that the landing stage changed (runs/drc_cover_3.rst); outside CI and `make signoff`. |
| `make bench` | The testbench, coverage and mutant checks of both levels. |
| `make help` | Every target. |

`build/` holds every generated file and is not committed.
