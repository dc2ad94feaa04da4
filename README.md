# Guillemot-SAQ

Guillemot-SAQ is the segmentation and adaptive-quantization decision unit of
an AV1/VP9 encoder pipe. For every 64x64 luma superblock it transforms the
pixels, quantizes every coefficient for eight segment candidates, picks the
cheapest segment of each 16x16 block, flags blocks that repeat the previous
frame's segment, and moves the eight segment quantizer deltas to keep the
superblock's estimated size on a rate target. Results leave as one 128-bit
record per superblock. The block is built flat in ASAP7 at 1.1 GHz (909 ps),
with eight 256x128 SRAMs, an AHB-Lite configuration port, memory BIST and a
TAP.

The sources hold release 1.6, and release 1.6.1 as patches in `eco/`.
Their function is that of releases 1.1 to 1.5, which keep a block's stored
segment where it runs on the same quantizer index as the cheapest segment,
with 1.2's 104 clock gates, scan chains ordered by clock leaf, 1.3's scan
capture as a fourth timed mode beside func, mbist and shift, 1.4's outline
(a die of 227.556 x 192.24 um) and 1.5's clock trees by design. Release 1.6
prepares the layout for changes in metal alone: 78 groups of spare cells
(1,094 cells, 52 of them non-scan flops on the ungated clk_core tree) stand
fixed on a regular grid, so that every site lies within 13.8 um of a group,
and four bits of each ID come from tie cells that metal can swap (`ID`
0x5A51_0106, IDCODE 0x7A5C_0001). No clock net runs on M7 any more.
Release 1.6.1 is the first such change, made on the routed 1.6 database
with every cell in its place: a superblock whose compared target is zero
takes the hold set (`ID` 0x5A51_1106, IDCODE 0x8A5C_0001), built from 39
spare cells (specification, Spare cells and metal-only changes;
`runs/eco_1.6.1.rst`). The figures below are those of R22, `make signoff
--record` on `e52dea3`, which ended `SIGNOFF PASS` for 1.6 with every own
check passing, and for the ECO level failed one item, a thirteenth bench
run where sign-off takes twelve, fixed in `4f5ce0d`. Releases 1.6 and 1.6.1
are commit `d93da10`, whose release run R23 ended `SIGNOFF PASS` at both
levels (see Release).

![spare groups over the units, with the spares that release 1.6.1 used](runs/spares.png)

The picture shows the routed cells of the 1.6.1 layout faintly coloured by
unit, the 78 spare groups as boxes, and in red the 39 spares that the
metal-only change used (`make spares-picture`). [runs/units.png](runs/units.png)
shows R20's cells by unit with the 16 M7 bands that the top routes in
(`make unit-picture`). [runs/clock_tree.png](runs/clock_tree.png) shows
R20's clock nets by level, with tck's trunk and delays marked (`make
clock-tree-picture`).

## Test command

```
make test
```

This is what `.ci/run` runs. It checks the locked limits, the RTL and
testbench with the sign-off command (`signoff run --only
lock,design,bench,mutants,coverage`), runs the reference model's tests,
holds the committed vector case to the model, synthesizes, floorplans and
places the design, proves the synthesized and placed netlists equal to the
RTL, runs `signoff run --early` on the placed DEF, holds the placed design to
the floorplan and scan targets, shifts every scan chain of the placed
netlist, runs 8 capture patterns through the placed netlist against the
synthesized one, runs the four-state reset simulation, holds the synthesized
netlist's share of gated flops, holds the placement's eight revision-cell
pairs and its spare coverage (at most 15 um from any site to a spare group),
runs the testbench on the copy of the sources patched for release 1.6.1,
and runs the clock-gating testbench, whose runs must also fail on broken
enables and on two mutants. The tie cases of
the testbench also run on two wrong tie rules, where they must fail. Each of the
project's own checks also runs on broken inputs, where it must fail.

## Sign-off

```
make signoff
```

rebuilds the design from a clean checkout to GDS (synthesis, floorplan,
placement, clock trees, routing, fill, GDS merge), runs the whole sign-off
command (all checks, all four modes at SS, TT and FF) with
`signoff/guillemot_saq.toml` into `build/signoff/guillemot_saq`, then the
project's own checks on the routed design and its hand-off views. It then
builds release 1.6.1 as a metal-only ECO on that routed database (`make
eco`: the patches in `eco/*.patch` applied to a copy of the sources under
`build/eco/`, its synthesis, the change on spare cells, the incremental
route and the final stage), signs it off with
`signoff/guillemot_saq_eco.toml` into `build/signoff/guillemot_saq_eco`, runs
the ECO's own checks and its views, and ends with both verdicts. `make
signoff SIGNOFF_ARGS=--release` is the release run.

| target | check |
|---|---|
| `check-routed` | frozen outline, routed utilization (at most 56%), SLVT share, pin sides, macro orientation, the reach of the M5 straps in the SRAM channels, routing layers and the M7 reservation of the final DEF |
| `scan-sim` | scan shift through all 16 chains of the final netlist |
| `capture-sim` | scan capture of 64 seeded random patterns through all 16 chains of the final netlist, each flop compared with the synthesized netlist before scan; masked flops counted by reason |
| `reset-sim` | four-state run of the RTL, no unknown control output after reset |
| `ir-map` | static drop at 1.25 times the signed-off power, per rail, with the bumps (`build/flow/ir-map/`); each rail at most 3% and at most 1.4's drop (VDD 8.51 mV, VSS 7.32 mV) |
| `clock-skew` | arrival spread at register and SRAM clock pins per clock, func, shift and capture, SS and FF, at most 30 ps, and for tck in shift and capture at most 25 ps with its TAP, clk_core and hclk parts reported apart; the mean clk_core arrival in func at SS at most R17's on the same check (286.9 ps) |
| `clock-cells` | every cell on a clock net by master: the RTL's clock gates and scan clock muxes listed by name, and every buffer and inverter that the flow inserts from the named SLVT family, at most 1,000 |
| `hold-classes` | hold buffers of the routed design by endpoint class and clock leaf, beside R17's count and the specification's expected count of each class; at most 900 on scan links and 2,333 in all |
| `gated-share` | share of flops behind a clock gate, by unit, at least 65% |
| `power-table` | sign-off power by unit and class, beside release 1.1's R6 where `build/keep/` holds it, agreeing with the report within 1% |
| `views` | writes the hand-off views into `build/views/`, reads each back, compares the timing models with the block's own timing at SS, TT and FF, and holds the abstract to release 1.4's (`tests/cases/abstract_1_4.lef`): outline, pins with their positions, edges and order, and the M7, M8 and M9 shapes equal, on the frozen outline of `scripts/check_floorplan.py` |
| `equiv-release` | `rtl/` equivalent to release 1.5's RTL (`041ece5`), register by register, with the two ID constants, and the revision bits that follow them, set alike |
| `revision-cells` | the eight revision-cell pairs, each bit's load on the cell that its ID names and the partner within 3 um, and the IDs that they read |
| `spare-coverage` | every spare group in place with its cells, and the farthest standard-cell site from a group in each region, at most 15 um |
| `clock-m7` | no clock net with wire on M7 |
| `eco-check-routed`, `eco-ir-map`, `eco-revision-cells` (ID 0x1, version 0x8), `eco-spare-coverage`, `eco-equiv-layout`, `eco-views` | the same checks on the ECO layout, and its final netlist proved equal to the patched RTL |

Each has a `-bad` twin that runs it on broken inputs and passes only when it
fails there. The layout stages are described in `flow/` and in the
specification's sections on the floorplan, power grid and clock trees.
`make scan-en-settle` measures the latest arrival of `scan_en` at a
scan-enable pin after its port, at SS and FF, which no sign-off check times
(519.0 ps at SS and 288.6 ps at FF on R20).

`make equiv-release` shows that a release changes no logic but its IDs. It
takes release 1.4's `design.json` and `rtl/` from the checkout's own history,
so it fails in a shallow clone. `scripts/set_ids.py` sets `ID_VALUE` and
`IDCODE` to one literal on both sides, and fails unless it finds each of them
declared exactly once. The equivalence checker then compares the release's
RTL with a gate form of the present RTL, which a second job proves against
the present RTL, with no input held. Its bad twin applies
`tests/cases/bad_equiv_settle.patch` to a copy of `rtl/`.

## Hand-off

`make views` (also run by `make signoff`) writes the views of the final
layout into `build/views/`, and `make eco-views` those of the ECO layout of
release 1.6.1 into `build/views/eco/`. None is committed.

| view | file |
|---|---|
| GDS, with fill, as signed off | `guillemot_saq.gds` |
| abstract; the 16 M7 bands for the top's buses are left open, M7 between them is blocked | `guillemot_saq.lef` |
| Liberty timing model per corner, each written in a session of its own | `guillemot_saq_ss.lib`, `_tt.lib`, `_ff.lib` |
| final netlist | `guillemot_saq.v` |
| SPEF per corner (one extraction, see the open items) | `guillemot_saq_ss.spef`, `_tt.spef`, `_ff.spef` |
| SDC per mode, for the integrator | `guillemot_saq_func.sdc`, `_mbist.sdc`, `_shift.sdc`, `_capture.sdc` |

The IR maps at 1.25 times the peak power, with the bump positions, are
[runs/ir_VDD.png](runs/ir_VDD.png) and [runs/ir_VSS.png](runs/ir_VSS.png)
(figures in [runs/ir_map.txt](runs/ir_map.txt)), from `make ir-map` on
sign-off run R20; 1.4's, 1.3's, 1.2's, 1.1's and 1.0's are beside them with
`_1.4`, `_1.3`, `_1.2`, `_1.1` and `_1.0` in their names. How to place, feed, clock, reset
and test the block is in [doc/integration.rst](doc/integration.rst).

## Tools

- `signoff` (the sign-off command; only `SIGNOFF PASS` is signed off)
- synthesis, place and route, simulation and equivalence tools as listed in
  [tools/README.rst](tools/README.rst), with the OpenROAD flow scripts in
  `$FLOW_HOME` and the ASAP7 platform
- Verilator, Yosys, OpenROAD and KLayout for the open steps
- Python 3 with pytest for the reference model

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the SRAM's behavioural model |
| `eco/` | release 1.6.1 as a metal-only change: patches applied to a copy of the sources under `build/eco/`, and the ECO's steps on the routed database (change on spare cells, incremental route, timing of the new paths) |
| `tb/` | top-level testbench, the scan shift bench, the reset bench and the clock-gating bench (`gating_tb.sv`) |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | inputs written by the project, and the writers of broken inputs |
| `constraints/` | SDC by mode: `func.sdc`, `mbist.sdc`, `shift.sdc`, `capture.sdc`, and `flow.sdc` for layout |
| `flow/` | layout settings and hook scripts by stage (floorplan, grid, scan, clock trees, routing, finishing) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, its shared part, locked limits, bump feed points, the list of open items (`pending`) |
| `doc/` | specification, interface, design review, [integration notes](doc/integration.rst) |
| `runs/` | run table, run records, sign-off excerpts, layout picture, IR maps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## RTL freeze

The RTL is frozen at its state in commit `9a5be39`, from which every routed
run was built; no pass to GDS has called for an RTL change. Later RTL changes
need a reason from a report, a review or a failing test. At the freeze the
synthesized netlist had 74,773 cells (sign-off's `synth_cells` in R2). The
crossing bounds added since (`constraints/crossings.sdc`) change how
synthesis sizes those paths, and the same RTL now gives 75,108 (R4). The
outline was frozen with the RTL at 52% utilization and kept to release 1.3,
which started in it at 49.8%, since 1.2's clock gating took about 4% of the
cell area out. Release 1.4 sized it again with the same rules on the 1.3
netlist, and `flow/floorplan.tcl` now holds a core of 223.236 x 187.92 um
(41,951 um2) in a die of 227.556 x 192.24 um (43,745 um2), inside the
locked goal of 44,000 um2. `make check-floorplan` holds the start to 51.5 to
52.5%, and a change that leaves that window sizes the outline again, with
its abstract (specification, Floorplan). Release 1.1's change was made as patches to a copy, so
that the frozen RTL still built release 1.0; those patches are now part of
`rtl/`, `model/` and `tb/`. Release 1.2's RTL is frozen at `2783ad9`, which
adds the clock gating to 1.1's function and the IDs of `814e6aa`; its
synthesis gives 65,046 cells (R9), and the outline stays that of 1.0.
Release 1.3's RTL change is the banks' SRAM enable and the IDs (`d9e1e9c`,
with a comment reworded in `7220632`); its synthesis gives 64,560 cells
(R11 to R13). Release 1.4 changes only the IDs (`ea85101`); its synthesis
gives 64,693 cells (R15 to R17). Release 1.5 changes only the IDs
(`121ce1d`); its synthesis gives 65,066 cells (R19, R20). Release 1.6 takes
four bits of each ID from tie cells that metal can swap (`rtl/saq_revision.sv`,
`6c0cf43`), with `ID` 0x5A51_0106 and IDCODE 0x7A5C_0001; nothing else in the
RTL changes. Release 1.6.1's RTL change stands as `eco/rtl.patch`, applied
to a copy, so that `rtl/` still builds 1.6.

## Release

| release | commit | release run | verdict | hand-off database |
|---|---|---|---|---|
| 1.0 | `3231e11` | R5, [runs/release.rst](runs/release.rst) | `SIGNOFF PASS`, 30 passed, 4 not applicable | `build/flow/final/` |
| 1.1 | `d67bb6b` | R7, [runs/release_1.1.rst](runs/release_1.1.rst) | `SIGNOFF PASS` for `guillemot_saq_eco`, 31 passed, 3 not applicable, and for `guillemot_saq`, 30 passed, 4 not applicable | `build/eco/final/`, the ECO's |
| 1.2 | `55d3a15` | R10, [runs/release_1.2.rst](runs/release_1.2.rst) | `SIGNOFF PASS`, 30 passed, 4 not applicable | `build/flow/final/` |
| 1.3 | `1b028d7` | R14, [runs/release_1.3.rst](runs/release_1.3.rst) | `SIGNOFF PASS`, 30 passed, 4 not applicable | `build/flow/final/` |
| 1.4 | `27bf492` | R18, [runs/release_1.4.rst](runs/release_1.4.rst) | `SIGNOFF PASS`, 29 passed, 5 not applicable (`lock` among them, since the clone had no locked limits beside it) | `build/flow/final/` |
| 1.5 | `041ece5` | R21, [runs/release_1.5.rst](runs/release_1.5.rst) | `SIGNOFF PASS`, 30 passed, 4 not applicable, `lock` compared with the locked limits beside the clone | `build/flow/final/` |
| 1.6 and 1.6.1 | `d93da10` | R23, [runs/release_1.6.rst](runs/release_1.6.rst) | `SIGNOFF PASS` for `guillemot_saq`, 30 passed, 4 not applicable, and for `guillemot_saq_eco`, 31 passed, 3 not applicable, `lock` and `record` compared at both levels | `build/flow/final/` for 1.6, `build/eco/final/` for 1.6.1, the ECO's |

A release is rebuilt from its commit in a fresh clone:

```
git clone REPOSITORY guillemot_saq && cd guillemot_saq
git checkout COMMIT
make signoff THREADS=8 SIGNOFF_ARGS=--release
```

with the release's commit from the table in place of `COMMIT`: `d93da10`
for releases 1.6 and 1.6.1, which builds 1.6 and then 1.6.1 as an ECO on
its routed database and signs off both levels, `041ece5` for release 1.5, `27bf492` for release 1.4, `1b028d7` for release 1.3, `55d3a15` for
release 1.2, `d67bb6b` for release 1.1, and `3231e11` for release 1.0. Each
release's locked limits stand in its own commit, so an older release is
rebuilt in a clone of its own, with no newer limits beside it: 1.4's die
goal of 44,000 um2 fails the 45,694 um2 of the older outline. The release
run of the newest release stands beside the locked limits, so that sign-off's
`lock` compares them. At `d93da10` the run rebuilds 1.6 to GDS, signs it off,
builds 1.6.1 on its routed database and signs that off at its own level (R23
in a clone beside the locked limits: both levels `SIGNOFF PASS`, both DEFs
equal to R22's byte for byte, every own check of both levels passing; its
first pass of the ECO level failed for want of the patched synthesis, which
`d93da10` makes the ECO ask for, and the ECO level was signed off again in
the same clone). At `041ece5` the run rebuilds 1.5 to GDS and signs it
off in four modes (R21, in a clone beside the locked limits, rebuilt R20's
DEF byte for byte, held every recorded figure, passed `lock` and every own
check and the views, in 39 minutes). At `27bf492`
the run rebuilds 1.4 to GDS and signs it off in four modes (R18 rebuilt
R17's DEF byte for byte, held every recorded figure and passed every own
check and the views, in 35 minutes).
At `1b028d7` the run rebuilds 1.3 (R14 rebuilt R13's DEF byte for byte, in
38.1 minutes), and at `55d3a15` it rebuilds 1.2 (R10 rebuilt R9's DEF byte
for byte; the same DEF came back in a clone at 4 threads during the trace of
`runs/outline_1.4.rst`). At `d67bb6b` the run rebuilds 1.0 to GDS, then 1.1
as an ECO on that database, and signs off both. For 1.0, R5 rebuilt R4's
layout byte for byte in its DEF, with equal figures. For 1.1, R7 rebuilt
both DEFs byte for byte (those of R5 and R6), and both configurations ended
`SIGNOFF PASS` with the release bars; every own check and the views of both
releases passed. What is still open is listed under Open items and in
`signoff/pending`.

## Targets and results

Release 1.6's and 1.6.1's figures are those of R22, `make signoff --record`
on `e52dea3` ([runs/spares_1.6.rst](runs/spares_1.6.rst),
[runs/eco_1.6.1.rst](runs/eco_1.6.1.rst), excerpts
[runs/signoff_R22.txt](runs/signoff_R22.txt) and
[runs/signoff_R22_eco.txt](runs/signoff_R22_eco.txt)); release 1.5's (R20)
stand beside them. The project's own figures come from the `make` targets
that R22 ran on its build.

| target | required | 1.6 (R22) | 1.6.1 (R22, ECO) | 1.5 (R20) | status |
|---|---|---|---|---|---|
| metal-only change | no cell added, removed, resized or moved, fillers included (`cells_added` and the rest at most 0); base layers, pins, order, outline kept | | 0, 0, 0, 0; sign-off `frozen` passes; 112 nets rerouted | | met |
| clk_core at SS 0.63 V 100 C, 5% OCV, 30 ps | 909 ps; at least +90 ps in func and mbist | setup +98.4 ps, TNS 0 | +98.4 ps, the new paths +231 ps (`eco/timing.tcl`) | +94.9 ps | met |
| hold at SS, TT and FF, all modes | positive | +8.7 ps | +8.9 ps | +6.1 ps | met |
| scan capture timing | setup and hold at least 0 | setup +1,876.2 ps; hold +26.4, +17.6, +8.7 ps | +1,876.8; +26.4, +17.7, +8.9 | +1,870.2; +26.5, +18.7, +6.1 | met |
| clock power | at most 3.8 mW | 3.39 mW | 3.39 mW | 3.44 mW | met |
| logic power, sustained workload | at most 16.3 mW | 15.82 mW | 15.82 mW | 15.85 mW | met |
| clock tree cells | at most 1,000, all of the named SLVT family | 828, all of the family (`make clock-cells`) | same cells | 857 | met |
| mean clk_core arrival at SS | no later than 1.5's on the same check (284.0 ps) | 247.8 ps on `make clock-skew`; 239.8 ps by sign-off | 240.0 ps by sign-off | 284.0; 276.2 | met |
| clock skew | at most 30 ps a clock; tck in shift and capture at most 25 ps | clk_core 17.9 / 15.8 ps at SS / FF; tck in shift and capture 17.9 / 15.8 ps with the TAP and hclk inside clk_core's band | tree unchanged | 18.1 / 16.7 | met |
| hold buffers | at most 2,333, and 900 on scan links | 2,314, 765 on scan links (`make hold-classes`) | unchanged | 2,228, 771 | met, by 19 |
| port skew | within sign-off's limits | 11.6 ps, sign-off `clocks` passes | 11.4 ps | 17.0 ps | met |
| clock routing layers | no clock net on M7 | 0 (`make clock-m7`; 62 before the second route) | 0 | 60 nets | met |
| static IR drop | 3% at 1.25 x peak; VDD at most 8.51 mV, VSS 7.32 mV | VDD 7.87 mV, VSS 7.25 mV (`make ir-map`) | the same (`make eco-ir-map`) | 7.88, 7.26 | met, VSS by 0.07 mV |
| spares | the nearest group within about 15 um of every site; start inside 51.5 to 52.5% | 78 groups, 1,094 cells, 92.9 um2; 13.77 um (`make spare-coverage`); start 52.27% | 39 used, 1,055 left | none | met |
| revision bits | eight pairs, each bit's load on its cell, the partner beside it | ID[15:12] 0x0, IDCODE[31:28] 0x7, partners 0.16 to 1.11 um away (`make revision-cells`) | 0x1, 0x8 (`make eco-revision-cells`) | constants | met |
| throughput | mean record interval <= 4,106 cycles | 4106 | 4106 | 4106 | met |
| SLVT share | at most 25% | 9.2% | 9.2% | 10.1% | met |
| outline, pins, abstract | 1.5's | the abstract equals 1.4's and 1.5's in outline, pins with positions, edges and order, and M7 to M9 (`make views`); 54.56% routed (bound 56%) | same (`make eco-views`) | 54.45% | met |
| equivalence | final netlist equal to synthesis and RTL; RTL equal to 1.5's but for the IDs | sign-off `equiv`, `rtl` pass; `make equiv-release` against `041ece5` passes | sign-off `equiv` against the patched synthesis and `rtl` against the patched RTL pass; `make eco-equiv-layout` passes | against 1.4's | met |
| routing, DRC, LVS | router 0 violations | 0; sign-off `routing`, `drc`, `lvs` pass | 0; pass | 0 | met |
| testbench, gate-level | all runs pass | `bench` 17 of 17, `gatesim` 24 of 24 | `bench` 18 of 18 items with 13 runs in R22, which sign-off's `design` check failed (at most 12); 17 of 17 with 12 runs in R23 | 17 of 17 | met |
| mutants, coverage | 85% of 30, 70% of 20; 90% lines and branches | 93.3%, 70.0%; 100%, 99.6% | coverage passes | same | met |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed in R22; 30 with `--release` in R23 | `SIGNOFF FAIL` on `design` (13 bench runs) in R22; `SIGNOFF PASS`, 31 passed, with `--release` in R23 | `SIGNOFF PASS` | met |

## Open items

Closed: the specification, reference model, RTL at eight lanes, testbench
with mutants and coverage, constraints with crossing bounds, the layout to
GDS with its checks, the IR map, the hand-off views, the sign-off runs of
releases 1.0 to 1.5, scan capture timed and simulated, and the clock trees
by design. For release 1.6: the spare groups and their coverage, the
revision cells through the floorplan step, the plan and its review (L1 to
L5, P1 to P9 in `doc/design_review.rst`), the clock nets off M7 (the
`clock_m7` row is closed), the release equivalence against 1.5, and R22's
`SIGNOFF PASS`. For release 1.6.1: the rule in the specification, interface,
model and testbench as patches, the metal-only ECO with no cell added,
removed, moved or resized, and its timing, revision bits and equivalence.
The figures come from R22 on `e52dea3`; the commits after it change the
ECO's bench list (`4f5ce0d`) and documents and records only. Open or weak,
each also a row of `signoff/pending` where it concerns a sign-off item:

- R22 did not sign off the ECO level: its `design` check failed on a
  thirteenth bench run, where sign-off takes twelve. The zero-target run now
  joins the rate run (`4f5ce0d`), and R23 signed off both levels.
- The release run covers 1.6 and 1.6.1 in one clone: its layout was built
  at `17a6d70`, the later commits were pulled in before sign-off, and the
  ECO level was signed off a second time after `d93da10`. 1.6 has no
  release run of its own at an earlier commit.
- The margins are thin in places: hold buffers 2,314 against 2,333, VSS drop
  7.25 mV against 7.32 mV, hold +8.7 ps.
- The tck delay fit now weighs an offset at SS by half and stops past 6 ps
  (5 ps in 1.5), because with the spares the hclk branch came no nearer
  than 7.8 ps at FF; on the release layout the branches land within 0.9 to
  3.0 ps.
- The spare flops were kept out of the west strip's ten groups after a
  trial with them gave a shallower tree and 2,722 hold buffers; the plan had
  a flop in every full group.
- The ECO's clear of `band_below` cannot be seen by any function test: with
  a zero target `band_low` is negative, so that flag is never set. A probe
  mutant without that clear survives the patched bench.
- The ECO uses the band registers' scan mux as a synchronous clear. Scan
  shift is unchanged, but the ECO layout's chains were not shifted in a
  netlist simulation (`make scan-sim` runs on the 1.6 layout only).
- The seven spare types that only full groups hold are up to 94.6 um from
  the tops of channels 2 and 3, as the plan has it.
- No capture pattern set is generated and no stuck-at coverage is measured,
  because both need an ATPG tool, which is not installed. The capture
  simulation runs 64 seeded random patterns.
- Capture cannot test the reset network (`rst_n` is held high), the SRAM
  boundary beyond one read word a bank, or the TAP, which stays in reset
  (specification, Scan capture). The `scan_en` transition is not timed by
  sign-off, which holds it constant in every mode; `make scan-en-settle`
  measures it. The BIST run before scan that makes the SRAM outputs known is
  not simulated together with scan.
- Eight mutants survive the locked testbench, inside the bars, the same as
  in 1.2 to 1.5, and the control draw sits exactly at its bar (14 of 20).
  Two of them are caught by runs of `tb/gating_tb.sv`, which the sign-off
  command does not run. The other six are argued equivalent in
  `signoff/pending`.
- The cell count is 64,612 after synthesis of 1.6 (R22) against the plan's
  50,000 (ceiling 100,000).
- Every SRAM figure (read and write paths, power, drop) rests on the
  typical-only view of `fakeram_256x128` with a 10% derate, so those figures
  are estimates. The power comes from a run without cell delays, so glitch
  power is left out.
- The platform has one set of extraction rules, so the three SPEF views are
  one extraction, with no separate maximum and minimum RC.
- Sign-off's DRC runs on the windows that it draws, not on the whole die.
- The abstract's M8 obstruction leaves narrow openings where the regional
  straps change net, and a strip along the core's top edge.
- Not simulated: superblocks beyond number 2,047, frames of more than 2,048
  superblocks, the statistics counters at their limits, and any lane count
  other than 8 at the top level (the rate loop's own unit bench covered 8
  to 12). A failing BIST run is simulated only in `gating_tb` run
  `bist_stuck`.

