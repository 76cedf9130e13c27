# Willowherb-AGG

Willowherb-AGG is the sort-merge partial-aggregate combiner of a query-offload
SmartNIC. It merges key-sorted runs from 64 senders into one aggregate per
distinct key, in ascending key order, at one record a cycle. It is built in
ASAP7 as a top level, `agg_combiner`, around four placements of one hardened
partition, `agg_partition`, each holding eight two-port SRAM macros (32 in
all), in two speed grades on one outline: 900 MHz (frozen and with the late
change) and 1 GHz (a base of the grade, with the late change's function, the
port registers at the pin edge and spare cells, and on it a revision in metal
and vias alone whose status counters saturate). Release 1.4 mends the STATUS
snapshot in the top of every design and lays the top out again in both
grades.

![The routed die: four partitions with their rows of eight register files, the spine between them, the 10 um channels and the pin fields](runs/agg_combiner_overview.png)

The picture is drawn by `make agg_combiner-overview` from the routed DEFs
(`flow/agg_combiner/overview.py`), with the power grid left out.

**Release 1.4, commit d83aed7: the STATUS snapshot mended and the top laid
out again in both grades, signed off at every level but the metal
revision's top, whose one open check the sign-off command cannot run.** A
STATUS read could show PENDING without RUNNING when the snapshot was
captured in the cycle in which a pending start launches. The snapshot now
takes PENDING as a start pending behind a running merge and counts that
cycle as running (interface, section STATUS), and the top bench's
`registers_status` run fails on the RTL before the mend. The top is one
layout for the frozen design and the late change, and one for the 1 GHz
base and its metal revision. Both were laid out again from the mended RTL by
the committed flow; the partitions did not change (release 1.1's two
partitions are byte-identical, `make release-1-1-partitions`). One `make
signoff` run with an empty build folder gives `SIGNOFF PASS` for seven of the eight configurations
and `SIGNOFF OPEN` for the metal revision's top, whose `frozen` check still
stops on its start (the two 'tool:' rows of release 1.3, tried again), and
passes all 40 steps: flat timing, the scan flush, the drop sum and every own
check pass in all four designs. Every timing figure stays positive (900 MHz
top setup +63.9 ps, hold +29.3 / +8.9 ps; 1 GHz top +52.8 ps, +24.6 /
+7.0 ps; flat +32.6 ps and +51.0 ps). Both 900 MHz tops and the 1 GHz
base top pass the release bars. Further DRC runs check every window that
holds the top's own signal wires in each new top and pass, and `make
handoff` at d83aed7 builds the hand-off views (145 files) from the
signed-off layouts (runs/release_1_4.rst, runs/drc_cover_tops_1_4.rst).

**Release 1.3, commit 2c025a6: the 1 GHz base is signed off at both
levels, and its metal revision at the partition; the metal revision's top
passes every check but one that the sign-off command cannot run.** The base
(`agg_partition_1ghz`, `agg_combiner_1ghz`) lays the grade out again on
release 1.2's outline, pins, pin order and macro row, with every port
register and port buffer of the partition within 12 um of the pin edge, the
payload register halfway to the register files, and spare cells at both
levels (192 in the partition, 1.00%; 320 at the top, 0.98%). Both levels
give `SIGNOFF PASS` (runs/agg_partition_1ghz_base_1.rst,
runs/agg_combiner_1ghz_base_1.rst). The metal revision
(`agg_partition_1ghz_metal`, `agg_combiner_1ghz_metal`) makes both halves of
each partition's status word saturate, from 16 spare cells and new wires
alone: no cell is added, removed, resized or moved, and only M2 to M5 and
V1 to V4 differ from the base's GDS (runs/metal_revision_1.rst). Its
partition gives `SIGNOFF PASS`. Its top, whose own layout is the base
top's, passes every check but `frozen`, which stops because its start has
the final layout's content, and the zero-change goals that that check
measures: both stand in signoff/pending as 'tool:' rows, the project's
metal-only GDS check (`make metal-only-check`) stands in for them, and the
top's verdict is `SIGNOFF OPEN`. Flat timing, the scan flush, the drop sum
and every own check pass across both levels of the base and of the
revision. One `make signoff` run from a clean checkout of 2c025a6 (210
minutes) gives `SIGNOFF PASS` for seven of the eight configurations and
`SIGNOFF OPEN` for the metal revision's top, passes all 40 steps, rebuilds
release 1.1's outputs byte for byte, and reproduces every figure of the
working build; the base partition and the metal partition pass the release
bars (`--release`), and the base top was not run under them for time
(runs/release_1_3.rst).

Release 1.2's layout (commit 50b0f41) and release 1.3's tops (commit
2c025a6) are built from those commits and not from later ones, which build
the new base and the mended top in their place. A known weakness of
releases 1.1 and 1.2 is their port buffers away from the pin edge: 87 of
release 1.1's 279 output port buffers and 79 of release 1.2's 295 stand
more than 40 um from it (the floorplan check's port distance section), and
release 1.2 needed a 20% slew margin over its whole partition because of
them.

**Release 1.2, commit 50b0f41: the 1 GHz grade's first layout, signed off
at both levels.** One `make signoff` run from a
clean checkout of 50b0f41 gives `SIGNOFF PASS` for all six configurations
and passes every own check (runs/release_1_2.rst). The grade
(`agg_partition_1ghz`, `agg_combiner_1ghz`) closes the same RTL as the late
change at a core clock of 1000 ps, on release 1.1's outline, pins, pin order
and macro row, so that it drops into the same top floorplan. It needed no
RTL change: the trial at 1000 ps met every path class once synthesis and
repair aimed at the tighter clock (runs/agg_partition_1ghz_place_1.rst,
runs/agg_combiner_1ghz_place_1.rst). Two layout changes made it sign off: the
register files' clock buffers are staggered over three supply rails, which
took the partition's VSS drop from 1.034% to 0.61% (0.53% as released), and the partition's
repair aims 20% under the slew limit, which closed the slew at its output
pins in the top (runs/agg_partition_1ghz_signoff_1.rst,
runs/agg_combiner_1ghz_signoff_1.rst). Release 1.1's final DEFs, netlists
and flat timing outputs in the same run are byte-identical to its own
release run (the checksums of that run). The DRC runs over the grade's
remaining windows are in runs/drc_cover_1ghz.rst. The hold margins at FF are
small (+2.6 ps in the grade's partition and flat), and figures through the
register files rest on their typical-only view and are estimates.

**Release 1.1, commit b816cdd: signed off at every level.** Every figure
in the first table comes from one `make signoff` run from a clean checkout
of b816cdd (runs/release_1_1.rst), unless the row names another run. Closed: the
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
changed all pass (runs/drc_cover_3.rst). The hold margins
at FF are small (+2.7 ps in the late change's partition, +2.6 ps flat), and
the figures through the register files rest on their typical-only view and
are estimates. The RTL is frozen at commit 38c3ead, with the partition pin
order (`flow/pin_order.tcl`) and the top's 104-bit scan ports; release 1.4
changes the top's STATUS snapshot alone. The late
change (duplicate drop) is an ECO on the frozen routed partition
(runs/agg_partition_eco_1.rst). Release 1.1 stays buildable from b816cdd.
Later commits rebuild its two partitions unchanged and, from release 1.4 on,
lay its top out again with the STATUS mend.

The first table gives every target of the requirements at 900 MHz. "Release" is release 1.1's run;
flat timing is its `make flat-timing` step (scripts/flat_timing), and hold
is given at SS and FF.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Ingress and merge throughput, keys spread evenly | 1000 per kcycle each | 1000 and 1000 | release, top `goals` | b816cdd |
| Core clock setup at SS (1111 ps, 5% OCV, 35 ps uncertainty) | >= 0 | partition +33.3 ps, top +63.9 ps, flat +32.6 ps | release 1.4 | d83aed7 |
| Core clock hold (8 ps uncertainty), SS / FF | >= 0 | partition +6.7 / +3.3 ps, top +29.3 / +8.9 ps, flat +20.3 / +3.3 ps | release 1.4 | d83aed7 |
| Fabric clock (2222 ps, asynchronous to the core clock): setup SS, hold SS / FF | >= 0 | flat +335.0 ps, +33.3 / +9.2 ps; every crossing passes the `crossings` check | release 1.4, flat `clock_slack.txt` | d83aed7 |
| Ingress budget (500 ps in): worst setup SS, hold SS / FF | >= 0 | +248.1 ps, +54.6 / +20.7 ps (`ing_*`) | release 1.4, flat `port_slack.txt` | d83aed7 |
| Credit budget (445 ps out) | >= 0 | +256.4 ps, +219.0 / +103.0 ps (`crd_*`) | same | d83aed7 |
| Egress budget (445 ps out, 500 ps on `egr_ready`) | >= 0 | +60.8 ps, +83.9 / +36.5 ps (`egr_*`) | same | d83aed7 |
| AHB-Lite budget (1000 ps in and out) | >= 0 | +388.6 ps, +33.3 / +9.2 ps (`ahb_*`) | same | d83aed7 |
| Shift and capture modes (10 ns) | >= 0 | flat setup +4,979 ps, hold +20.3 / +3.3 ps | release 1.4 | d83aed7 |
| Partition latency: payload out within five cycles of the pop | <= 5 cycles | 4 cycles, held by the assertion `pop_to_output` in every testbench run | release, `bench` and `gatesim` | b816cdd |
| Top latency: record out within six cycles of leaving its partition | <= 6 cycles | held by the assertion `egress_latency` in every testbench run | same | b816cdd |
| Cells as placed | about 117,000 | partition 18,782 each, top 32,615, all levels 107,743 (logic cells 15,875 / 26,902 / 90,402); `LEAVES` = 16, the largest allowed | release 1.4, `size` and `make vt-share` | d83aed7 |
| SRAM macros | 32 | 32 (8 `fakeregfile_128x64` per partition) | release, `macros` | b816cdd |
| Scan: full scan with clock gating, chains | <= 320 flops | 104 chains (40 top, 64 partition), longest 296, all flushed; 36 clock gates per partition and 39 at the top, each with its test enable on `scan_en` | release, `make agg_combiner-scan-shift` | b816cdd |
| Partition utilization at start, aspect | 53%, 1.4:1 | 52.7%, 1.40:1 (core 100.6 x 72.1 um) | runs/agg_partition_place_4.rst | fd14122 |
| Partition routing layers | signals M1 to M5, grid M6 | signals on M2 to M5, grid on M6 | release, `routing` and `make agg_partition-check` | b816cdd |
| Top routing layers | signals to M7, power M8 and M9 | signals on M2 to M7, grid on M8 and M9 | release, `routing` and `make agg_combiner-check` | b816cdd |
| Channel between partitions | <= 10 um | 9.99 um (spine 51.9 um, die 261.7 x 162.8 um) | release, `make agg_combiner-check` | b816cdd |
| Outline at RTL freeze | partition <= 7,631 um2, top <= 42,614 um2 | 7,630.08 um2, 42,613.6 um2 | release, `goals` | b816cdd |
| SLVT share | <= 32% of cells | partition 5.3%, top 0.9% | release 1.4, `make vt-share` | d83aed7 |
| Static IR drop, partition share | 1.0% | 0.88% | release, `ir` | b816cdd |
| Static IR drop, top share | 2.0% | VDD 1.32%, VSS 1.71% | release 1.4, `ir` | d83aed7 |
| Static IR drop, both levels | 3% | VDD 1.90%, VSS 2.60% | release 1.4, `make ir-sum` | d83aed7 |
| DRC over every window | every partition window; every top window with the top's own signal wires | top 118 of 118 (9 runs, 196 of 459 windows in all), late change's top 118 of 118 (the same 9 seeds); partitions 88 of 88 each (release 1.0's layouts), with all 44 register file windows again after the landing stage; every run passes | runs/drc_cover_tops_1_4.rst, runs/drc_cover_2.rst, runs/drc_cover_3.rst, `make drc-cover` | d83aed7, b816cdd |
| Sign-off, partition / top | SIGNOFF PASS | PASS (29 checks) / PASS (30 checks); the top's DRC finds no M4.W.3 marker in its 92 windows, against 1,276 in release 1.0 | release 1.4 | d83aed7 |
| Release bar, every level | pass | SIGNOFF PASS under `--release`: top 30 checks and late change's top 30 on release 1.4's layouts; partition 29 and late change's partition 30 on the same partition layouts in release 1.1's run | runs/release_1_4.rst, runs/release_1_1.rst | d83aed7, b816cdd |
| Late change: cells changed or moved | < 5% | 1.76% (122 added, 20 removed, 10 resized, 181 moved of 18,884) | release, `frozen` and `goals` | b816cdd |
| Late change: outline, pins, macros unmoved | unmoved | outline, pins and pin order by the `frozen` check; the 8 register files by `make eco-macros-unmoved` | release | b816cdd |
| Late change: sign-off at the same limits in all four placed contexts | SIGNOFF PASS | partition PASS (30 checks), hold +3.8 / +2.7 ps, setup +38.5 ps; top with all four placements PASS (30 checks); flat setup +36.4 ps, hold +17.1 / +2.6 ps | release 1.4 | d83aed7 |

The drop figures take the bump array of the specification (40 um for each
rail, 16 um pads) and count each register file at the 8 mW that the sign-off
command takes: its Liberty view's own 5 mW plus the 3 mW that the locked
partition limits add, where the requirement takes 3 mW a macro. Power, drop
and timing through the SRAMs rest on their typical-only view and are
estimates; the SRAM arcs are derated 10%.

The second table gives the 1 GHz grade's targets (the specification's
sections Speed grade 1 GHz and Release 1.3) for release 1.2 (its `make
signoff` run of 50b0f41, runs/release_1_2.rst) and for the base and its
metal revision as release 1.4 builds them (its `make signoff` run,
runs/release_1_4.rst). Their partitions are release 1.3's
(runs/agg_partition_1ghz_base_1.rst, runs/metal_revision_1.rst), and their
tops are laid out again with the STATUS mend. Targets that
the grade shares with release 1.1 keep their limits. Flat timing is `make
flat-timing` on both levels' sign-off outputs; hold is at SS and FF.

| Target, 1 GHz grade | Limit | Release 1.2 | Base, release 1.4 | Metal revision, release 1.4 |
|---|---|---|---|---|
| Ingress and merge throughput, keys spread evenly | 1000 per kcycle each | 1000 and 1000 | 1000 and 1000 | 1000 and 1000 |
| Core clock setup at SS (1000 ps, 5% OCV, 35 ps uncertainty) | >= 0 | partition +35.7 ps, top +61.9 ps, flat +35.0 ps | +53.4, +52.8, flat +51.0 ps | +53.4, +52.8, flat +51.0 ps |
| Core clock hold (8 ps uncertainty), SS / FF | >= 0 | partition +11.6 / +2.6 ps, top +26.5 / +8.1 ps, flat +26.3 / +2.6 ps | +13.1 / +4.9, +24.6 / +7.0, flat +23.4 / +4.9 ps | +12.4 / +4.9, +24.6 / +7.0, flat +23.4 / +4.9 ps |
| Fabric clock (2000 ps, asynchronous): setup SS, hold SS / FF | >= 0 | flat +128.6 ps, +30.1 / +8.8 ps | flat +201.4 ps, +24.6 / +7.0 ps | flat +201.7 ps, +24.6 / +7.0 ps |
| Ingress budget (500 ps in): setup SS, hold SS / FF | >= 0 | +180.3 ps, +45.4 / +23.5 ps | +185.2 ps, +41.3 / +18.4 ps | +185.6 ps, +41.7 / +18.1 ps |
| Credit budget (445 ps out) | >= 0 | +114.9 ps, +207.4 / +114.1 ps | +128.5 ps, +201.0 / +97.6 ps | +128.9 ps, +201.4 / +97.3 ps |
| Egress budget (445 ps out, 500 ps on `egr_ready`) | >= 0 | +67.4 ps, +38.4 / +25.0 ps | +61.4 ps, +54.7 / +35.0 ps | +61.7 ps, +55.1 / +34.7 ps |
| AHB-Lite budget (1000 ps in and out) | >= 0 | +250.9 ps, +34.9 / +10.9 ps | +323.0 ps, +24.6 / +7.0 ps | +323.0 ps, +24.6 / +7.0 ps |
| Latency: five cycles in the partition, six more at the top | <= 5, <= 6 cycles | held by the assertions `pop_to_output` and `egress_latency` in every testbench run | the same | the same |
| Status counters | wrap (1.2, base); saturate at 0xFFFF (metal revision) | wrap | wrap | saturate; the patched bench reads 0xFFFFFFFF and fails on the base function |
| Port registers and buffers within 12 um of the pin edge | every one | 351 registers and 322 buffers outside; 79 of 295 output buffers over 40 um | all (deepest 11.99 um) | all (the base's cells) |
| Worst slew at the top's partition pins, SS | <= 0.32 ns | 0.304 ns (output pins, router's extraction) with a 20% partition margin | 0.264 ns (sign-off, `u_part3/test_mode`); outputs 0.197 ns, no margin | the same |
| Spare cells | about 1% | none | partition 192 (1.00%), top 320 (0.99%), worst reach 24.5 / 21.6 um | 16 of the partition's used |
| Status counters' setup slack at SS, the change's budget | about 250 ps in the base | +82.4 / +97.0 ps | +305.4 / +312.4 ps (router's extraction) | +242.0 / +243.6 ps |
| Cells as placed | about 117,000 | partition 18,629 each, top 32,554, all levels 107,070 | partition 19,269, top 32,459, all levels 109,535 (logic cells 89,908) | the same cells |
| Metal-only bound | no cell added, removed, resized or moved; only metal and via layers differ | | | 0, 0, 0, 0 (partition `frozen`); M2 to M5 and V1 to V4 alone at both levels (`make metal-only-check`) |
| Scan chains | <= 320 flops | 104 chains, longest 296, all flushed | the same, spare flops off the chains | the same |
| Outline, pins, pin order, register files | release 1.1's | held (`frozen`, `scripts/macros_unmoved`) | held, abstract byte for byte release 1.2's | held |
| SLVT share | <= 32% of cells | partition 1.3%, top 2.3% | 2.0%, 1.5% | 2.0%, 1.5% |
| Static IR drop: partition / top / both levels | 1.0% / 2.0% / 3% | VDD 0.58 / 1.42 / 2.00%, VSS 0.53 / 1.83 / 2.36% | VDD 0.58 / 1.42 / 2.00%, VSS 0.81 / 1.84 / 2.65% | the same |
| Power, whole block (workload, TT) | | 297.6 mW | 297.5 mW | 297.5 mW |
| Sign-off, partition / top | SIGNOFF PASS | PASS / PASS, and under `--release` | PASS (30 checks) / PASS (30 checks); under `--release`, the partition in release 1.3's run and the top in release 1.4's | PASS (30 checks) / OPEN (29 passed): `frozen` and its goals stand as 'tool:' rows |
| DRC over every window | every partition window; every top window with the top's own signal wires | 88 of 88, 115 of 115 (runs/drc_cover_1ghz.rst) | partition 88 of 88 (15 runs, on release 1.3's partition), top 117 of 117 (9 runs, 202 of 459 in all); every run passes (runs/drc_cover_1ghz_base.rst, runs/drc_cover_tops_1_4.rst, `make drc-cover-1ghz`) | the metal levels' own sign-off draws |
| Release 1.1's partitions unchanged | byte-identical | yes | yes, the frozen and the late change's partition (`make release-1-1-partitions`); the top is laid out again | the same |

The drop and power figures rest on the register files' typical-only view
and are estimates, as are the paths through them.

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
  releases among them (`runs/release_1_4.rst`, `runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`).

## Building and checking

The project needs the installed tools named in `tools/README.rst` (synthesis,
placement and routing, simulation and equivalence), OpenROAD-flow-scripts with
the ASAP7 platform in `$FLOW_HOME`, OpenROAD, KLayout, Verilator, and the
sign-off command `signoff`, which is the project's sign-off: only its
`SIGNOFF PASS` counts as signed off. Where the command itself cannot judge an
item, the row in `signoff/pending` says so with a reason that starts with
'tool:', and a check of the project's own stands in for it. Two such rows are
open today, for the metal revision's top (signoff/pending, runs/metal_revision_1.rst).

| Command | What it does |
|---|---|
| `make ci` | What CI runs (`.ci/run`): the testbench with its throughput figures, coverage and mutants at both levels, the testbench of the 1 GHz grade and of its metal revision at both levels, the partition from synthesis through placement with its placed-design, floorplan, SLVT and equivalence checks, the early sign-off run of both levels, the four-state reset check and the partition's scan flush. It closes with a count of passed and failed steps. |
| `make layouts` | Both levels from the sources to GDS, the partition first, then the late change (`make eco`), then the 1 GHz grade (`make layouts-1ghz`). |
| `make eco` | The late change: the RTL patch in `eco/` applied to a copy of the sources, the changed partition synthesized and taken on by the frozen routed partition, its views, and the frozen top merged around it. |
| `make handoff` | GDS, DEF, database, abstract, timing views by corner, netlist, parasitics and constraints of both levels, of the late change, of the 1 GHz grade (in its own folder, `build/handoff/1ghz`) and of its metal revision (`build/handoff/1ghz_metal`), in `build/handoff`. |
| `make signoff` | `make layouts`, the whole sign-off run of both levels, then flat timing across both levels, the scan flush of all 104 chains, the landing stage's GDS check (`make agg_partition-landings-check`), the sum of both levels' IR drop, the SLVT share, the floorplan checks and the four-state reset check; then the same for the late change; then the comparison of release 1.1's two partitions with its release run (`make release-1-1-partitions`); then the same checks for the 1 GHz grade, with the grade's register files held where release 1.1 has them, the port distances against the pin strip and the spare cell checks; then the metal revision's sign-off runs, flat timing, scan flush, drop sum, SLVT share, spare check and metal-only GDS check. It closes with a count of passed and failed steps. |
| `make signoff-1ghz` | The 1 GHz grade alone: its layouts (`make layouts-1ghz`, the metal revision included), the whole sign-off run of both its levels and of its metal revision, and the checks across them. |
| `make metal` | The metal revision: the change on the base's routed partition, its views, and the base top merged around it. |
| `make drc-cover` | The sign-off command's DRC alone with further seeds: on both 900 MHz partitions over every register file window, which the landing stage changed (runs/drc_cover_3.rst); on both 900 MHz tops over every window with the top's own wires (runs/drc_cover_tops_1_4.rst); and on the 1 GHz grade over every window of its partition and every window with its top's own wires (`make drc-cover-1ghz`, runs/drc_cover_1ghz_base.rst, runs/drc_cover_tops_1_4.rst); outside CI and `make signoff`. |
| `make bench` | The testbench, coverage and mutant checks of both levels. |
| `make bench-1ghz` | The testbench of both levels of the 1 GHz grade at its period. |
| `make bench-metal` | The patched testbench of both levels of the metal revision. |
| `make help` | Every target. |

`build/` holds every generated file and is not committed.
