# Guillemot-SAQ

Guillemot-SAQ is the segmentation and adaptive-quantization decision unit of
an AV1/VP9 encoder pipe. For every 64x64 luma superblock it transforms the
pixels, quantizes every coefficient for eight segment candidates, picks the
cheapest segment of each 16x16 block, flags blocks that repeat the previous
frame's segment, and moves the eight segment quantizer deltas to keep the
superblock's estimated size on a rate target. Results leave as one 128-bit
record per superblock. The block is built flat in ASAP7 with eight 256x128
SRAMs, an AHB-Lite configuration port, memory BIST and a TAP.

Release 1.7 builds two parts from one RTL. The 4K120 part (sign-off level
`guillemot_saq`) runs clk_core at 909 ps (1.1 GHz), and the 4K144 part
(`guillemot_saq_4k144`) at 753 ps (1.33 GHz), for the SoC's 4K144 product on
the same two pipes. Both have the same function, pins, outline, abstract,
bumps, M7 to M9 grid, bands, spare grid and clock plan, so one top floorplan
serves either, and they differ in their IDs (`ID` 0x5A51_0107 and
0x5A52_0107, IDCODE 0x9A5C_0001 and 0x9A5C_1001), in the clk_core period and
the bounds that follow it, and in the 4K144 part's denser M5 and M6 straps.
Their function is that of release 1.6.1, whose zero-target hold (a
superblock compared with a zero rate target keeps its deltas) is now part of
the RTL, with a repair of the resets: a core reset no longer holds the AHB
bus, a commit sent again after it carries its own registers, a bus reset
no longer repeats a statistics set (each set arrives at most once), and the
BIST select's paths are timed at speed in mbist (`runs/repair_1.7.rst`).
Releases 1.6 and 1.6.1 stay the earlier hand-off at `d93da10`.

Both parts were laid out again from the repaired RTL (R26 and R27), then
with a clock skew ECO at the end of the routing stage (R28 and R29), and
last with threshold swaps that the routing stage makes one cell at a time
under sign-off's constraints and, in the 4K144 part, a hold ECO with SLVT
buffers (R30 at `f85edee` and R31 at `702c1bf`, `make final` of each part
and the sign-off command with `--record` on that build, R31's at `919da85`,
`runs/repair_1.7.rst`). Both parts are signed off in working trees: R30
and R31 each ended `SIGNOFF PASS` with 29 checks, R31 with 19.69 mW of
logic power against the 4K144 part's 19.7 mW. No release run of 1.7 has
been made. Own checks that fail, and targets that are not met,
are listed under Open items.

![the 4K144 part's routed cells by unit, with the SRAM row and the M7 bands](runs/units_4k144.png)

The picture shows R31's routed cells of the 4K144 part by unit with the 16
M7 bands that the top routes in (`make unit-picture PART=4k144`), and
[runs/clock_tree_4k144.png](runs/clock_tree_4k144.png) its clock nets by
level, with the BUFx12f trunks (`make clock-tree-picture PART=4k144`).
[runs/slack_4k144.png](runs/slack_4k144.png) shows the part's endpoints
under +38 ps by slack over the units, on the 1.6 layout at 753 ps (top) and
on R25's layout (bottom). [runs/spares.png](runs/spares.png) shows the spare
groups with the cells that release 1.6.1's metal-only change used, and
[runs/clock_tree.png](runs/clock_tree.png) release 1.5's clock nets.

## Test command

```
make test
```

This is what `.ci/run` runs. It checks the locked limits, the RTL and
testbench of both parts with the sign-off command (`signoff run --only
lock,design,bench,mutants,coverage` on the 4K120 part and `--only
lock,design,bench` on the 4K144 part), runs the reference model's tests,
holds each part's design list and sign-off modes to its part, holds the
committed vector case to the model, and for each part synthesizes,
floorplans and places the design, proves the synthesized and placed
netlists equal to the RTL, runs `signoff run --early` on the placed DEF,
holds the placement to the floorplan, start window and scan targets, its
eight revision-cell pairs and its spare coverage (at most 15 um from any
site to a spare group), and runs the four-state reset simulation and the
clock-gating testbench. On the 4K120 part it also shifts every scan chain of
the placed netlist, runs 8 capture patterns through it against the
synthesized one, holds the share of gated flops, and runs the clock-gating
testbench's bad twins on broken enables and three mutants and the tie cases
on two wrong tie rules, where they must fail. Each of the project's own
checks also runs on broken inputs, where it must fail. It took about 15
minutes on this machine.

## Sign-off

```
make signoff
```

rebuilds both parts from a clean checkout to GDS, one after the other
(`make signoff-part PART=4k120`, then `PART=4k144`): synthesis, floorplan,
placement, clock trees, routing, fill and GDS merge, the whole sign-off
command (all checks, all four modes at SS, TT and FF) with the part's
configuration (`signoff/guillemot_saq.toml` into
`build/signoff/guillemot_saq`, `signoff/guillemot_saq_4k144.toml` into
`build/signoff/guillemot_saq_4k144`), then the project's own checks on the
routed design and its hand-off views, and ends with both verdicts. `make
signoff SIGNOFF_ARGS=--release` is the release run. Every target below takes
`PART=4k120` (the default) or `PART=4k144`.

| target | check |
|---|---|
| `check-routed` | frozen outline, routed utilization (at most 56%), SLVT share, pin sides, macro orientation, the reach of the M5 straps in the SRAM channels, routing layers and the M7 reservation of the final DEF |
| `scan-sim` | scan shift through all 16 chains of the final netlist |
| `capture-sim` | scan capture of 64 seeded random patterns through all 16 chains of the final netlist, each flop compared with the synthesized netlist before scan; masked flops counted by reason |
| `reset-sim` | four-state run of the RTL, no unknown control output after reset |
| `ir-map` | static drop at 1.25 times the signed-off power, per rail, with the bumps (`build/flow/ir-map/`, `build/flow_4k144/ir-map/`); each rail at most 3% and at most 1.4's drop (VDD 8.51 mV, VSS 7.32 mV) |
| `clock-skew` | arrival spread at register and SRAM clock pins per clock, func, shift and capture, SS and FF, at most 30 ps, and for tck in shift and capture at most 25 ps with its TAP, clk_core and hclk parts reported apart; the mean clk_core arrival in func at SS within 10 ps of 1.6's on the same check (237.8 to 257.8 ps) |
| `clock-cells` | every cell on a clock net by master: the RTL's clock gates and scan clock muxes listed by name, and every buffer and inverter that the flow inserts from the named SLVT family, at most 1,000 |
| `hold-classes` | hold buffers of the routed design by endpoint class and clock leaf, beside R17's count and the specification's expected count of each class; at most 900 on scan links and 2,333 in all |
| `gated-share` | share of flops behind a clock gate, by unit, at least 65% |
| `power-table` | sign-off power by unit and class, beside release 1.1's R6 where `build/keep/` holds it, agreeing with the report within 1% |
| `views` | writes the hand-off views into `build/views/`, reads each back, compares the timing models with the block's own timing at SS, TT and FF, and holds the abstract to release 1.4's (`tests/cases/abstract_1_4.lef`): outline, pins with their positions, edges and order, and the M7, M8 and M9 shapes equal, on the frozen outline of `scripts/check_floorplan.py` |
| `equiv-release` | `rtl/` equivalent to release 1.6.1's RTL (1.6's `rtl/` with `eco/rtl.patch` at `d93da10`), register by register, with the two ID constants, and the revision bits that follow them, set alike, and the four files of 1.7's reset repair (`guillemot_saq.sv`, `saq_ahb_regs.sv`, `saq_cfg_cdc.sv`, `saq_stats.sv`) taken from this checkout on both sides |
| `revision-cells` | the eight revision-cell pairs, each bit's load on the cell that its ID names and the partner within 3 um, and the IDs that they read |
| `spare-coverage` | every spare group in place with its cells, and the farthest standard-cell site from a group in each region, at most 15 um |
| `clock-m7` | no clock net with wire on M7 |
| `check-part` | the part's design list (its define and clk_core period), sign-off modes (`SAQ_PART`) and files against the part that `constraints/part.sdc` names |
| `gating-sim` | the directed testbench `tb/gating_tb.sv` at the part's period: six runs of the clock gates under each domain's reset and BIST, three of the resets against the commit and statistics handshakes (`commit_core_reset`, `commit_reset_retake`, `stats_hreset_frame`), and one of the register reads in the transfer right after a write (`read_after_write`) |
| `bist-select` | worst setup and hold of the paths from the BIST select register at SS and FF in mbist, where the select is free, on sign-off's parasitics; its twin holds the select as func does and must find no path |
| `timing-classes` | setup endpoints under +38 ps at SS in func and mbist by class, with the cells and wire of each class's worst path; `make slack-picture` draws them over the units |

Each has a `-bad` twin that runs it on broken inputs and passes only when it
fails there. The layout stages are described in `flow/` and in the
specification's sections on the floorplan, power grid and clock trees.
`make scan-en-settle` measures the latest arrival of `scan_en` at a
scan-enable pin after its port, at SS and FF, which no sign-off check times
(519.0 ps at SS and 288.6 ps at FF on R20).

`make equiv-release` shows that a release changes no logic but its IDs and
the reset repair. It
takes release 1.6.1's `design.json`, `rtl/` and `eco/rtl.patch` from the
checkout's own history (`d93da10`), so it fails in a shallow clone.
`scripts/set_ids.py` sets every declaration of `ID_VALUE` and `IDCODE`
(one for each part) to one literal on both sides, and fails where a name
is not declared or not a literal. The equivalence checker then compares the release's
RTL with a gate form of the present RTL, which a second job proves against
the present RTL, with no input held. Its bad twin applies
`tests/cases/bad_equiv_settle.patch` to a copy of `rtl/`.

## Hand-off

`make views` (also run by `make signoff`) writes the views of the final
layout into `build/views/` for the 4K120 part and `build/views_4k144/` for
the 4K144 part (`make views PART=4k144`). Both abstracts equal release 1.4's
reference in outline, pins, edges, order and M7 to M9, so they equal each
other there. None is committed.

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
| `tb/` | top-level testbench, the scan shift bench, the reset bench and the clock-gating bench (`gating_tb.sv`) |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | inputs written by the project, and the writers of broken inputs |
| `constraints/` | SDC by mode: `func.sdc`, `mbist.sdc`, `shift.sdc`, `capture.sdc`, and `flow.sdc` for layout; `part.sdc` holds each part's clk_core period |
| `design.json`, `design_4k144.json` | the design lists of the two parts |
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
RTL changes. Release 1.6.1's RTL change stood as `eco/rtl.patch` at
`d93da10`. Release 1.7 folds it into `rtl/` (`250c751`), with the IDs of each
part chosen by the define of its design list (`SAQ_4K120`, `SAQ_4K144`); a
build with neither or both stops. After the reset repair its synthesis
gives 64,815 cells for the 4K120 part (R26) and 65,524 for the 4K144 part
at 830 ps (R27).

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
| 1.7 | not yet released | none yet | R30 `SIGNOFF PASS` for `guillemot_saq`, 29 passed; R31 `SIGNOFF PASS`, 29 passed for `guillemot_saq_4k144` | `build/flow/final/`, `build/flow_4k144/final/` |

A release is rebuilt from its commit in a fresh clone:

```
git clone REPOSITORY guillemot_saq && cd guillemot_saq
git checkout COMMIT
make signoff THREADS=8 SIGNOFF_ARGS=--release
```

with the release's commit from the table in place of `COMMIT`: `d93da10`
for releases 1.6 and 1.6.1, the earlier hand-off, which builds 1.6 and then
1.6.1 as an ECO on its routed database and signs off both levels (in a clone
of its own, since its locked limits differ from 1.7's), `041ece5` for release 1.5, `27bf492` for release 1.4, `1b028d7` for release 1.3, `55d3a15` for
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

The 4K120 part's figures are those of R30 and the 4K144 part's those of
R31: `make final` of each part (R30 at `f85edee`, whose DEF `702c1bf`
rebuilds byte for byte; R31 at `702c1bf`), the sign-off command with
`--record` on that build (R31's at `919da85`, which changes no layout input), then every own check (`runs/repair_1.7.rst`,
excerpts [runs/signoff_R30.txt](runs/signoff_R30.txt) and
[runs/signoff_R31.txt](runs/signoff_R31.txt)). R24 and R25, the same parts
before the reset repair, stand beside them; R26 to R29 are in the run
record. The project's own figures come from the `make` targets run on each
build. The commits after `702c1bf` change no layout input.

| target | required (4K120 / 4K144) | 4K120 part (R30) | 4K144 part (R31) | before (R24 / R25) | status |
|---|---|---|---|---|---|
| clk_core at SS 0.63 V 100 C, 5% OCV, 30 ps | 909 / 753 ps; setup at least +90 / +38 ps in func and mbist | +124.5 ps | +36.8 ps | +98.7 / +36.1 ps | 4K120 met; 4K144 missed by 1.2 ps (`rec_ready`), less than R25 and 0.4 ps more than R29 |
| hold at SS, TT and FF, all modes | positive | +4.8 ps (all modes at FF) | +3.8 ps (shift and capture at FF) | +0.9 / +1.3 ps | met |
| BIST select paths in mbist, sign-off parasitics | setup and hold at least 0 | setup +223.2 / +525.9 ps, hold +46.5 / +18.9 ps at SS / FF (`make bist-select`) | setup +126.8 / +397.8 ps, hold +62.6 / +27.8 ps | not timed | met |
| scan capture timing | setup and hold at least 0 | setup +1,606.4 ps; hold +26.9, +16.3, +4.8 ps at SS, TT, FF | setup +1,838.0 ps; hold +21.2, +11.5, +3.8 ps | +1,677.1 / +1,864.3 ps setup | met |
| clock power | at most 3.8 / 4.6 mW | 3.47 mW | 4.31 mW | 3.46 / 4.22 mW | met |
| logic power, sustained workload | at most 16.3 / 19.7 mW | 15.91 mW | 19.69 mW | 15.95 / 19.76 mW | met (the 4K144 part by 0.007 mW) |
| clock tree cells | at most 1,000, all of the named SLVT family | 809 (`make clock-cells`) | 913 | 790 / 823 | met |
| mean clk_core arrival at SS | within 10 ps of 1.6's 247.8 ps on `make clock-skew` | 255.8 ps | 273.1 ps (R29 273.1, R27 273.149) | 261.7 / 276.4 ps | 4K120 met; 4K144 missed, less than R25 |
| clock skew | at most 30 ps a clock; tck in shift and capture at most 25 ps | clk_core 21.2 / 23.2 ps at SS / FF; tck in shift and capture 21.2 / 23.2 ps (`make clock-skew`) | clk_core 22.2 / 24.6 ps; tck in shift and capture 22.2 / 24.6 ps | tck 17.8 / 22.9 and 21.8 / 22.3 ps | met |
| hold buffers | at most 2,333, and 900 on scan links | 1,929, 160 on scan links (`make hold-classes`) | 1,937, 257 on scan links | 1,704 / 1,550 | met |
| port skew | within sign-off's limits | sign-off `clocks` passes | sign-off `clocks` passes | passes | met |
| static IR drop | 3% at 1.25 x peak; VDD at most 8.51 mV, VSS 7.32 mV | VDD 7.84 mV, VSS 7.23 mV (`make ir-map`) | VDD 7.71 mV, VSS 5.09 mV | 7.91, 7.29 / 7.97, 5.55 mV | met |
| spares and revision bits | the nearest group within 15 um of every site; eight pairs | 13.77 um; eight pairs | 13.77 um; eight pairs | the same | met |
| routed utilization | at most 56% | 54.88% | 55.40% | 54.70% / 55.25% | met |
| throughput | mean record interval at most 4,106 cycles | 4106 | 4106 | 4106 | met |
| SLVT share | at most 25% | 4.2% | 6.2% | 10.2% / 19.7% | met |
| outline, pins, abstract | 1.6's; the 4K144 part's equal to the 4K120 part's | the abstract equals 1.4's in outline, pins with positions, edges and order, and M7 to M9 (`make views`) | the same (`make views PART=4k144`) | the same | met |
| equivalence | final netlist equal to synthesis and RTL; RTL equal to 1.6.1's but for the IDs and the reset repair | sign-off `equiv`, `rtl` pass; `make equiv-release` passes | sign-off `equiv` passes, and `rtl` with the intake's partial sums listed as retimed; `make equiv-release` passes | pass | met |
| routing, DRC, LVS | router 0 violations | 0; sign-off `routing`, `drc`, `lvs` pass | 0; sign-off `routing`, `drc`, `lvs` pass | 0 | met |
| testbench, gate-level | all runs pass | `bench` 17 of 17, `gatesim` 24 of 24, `gating-sim` 9 of 9 (its tenth run, `read_after_write`, came later and passes in CI) | the same | 17 of 17 | met |
| mutants, coverage | 85% of 30, 70% of 20; 90% lines and branches | 93.3%, 75.0%; 100%, 99.6% | 93.3%, 75.0%; 100%, 99.6% | 93.3%, 70.0% | met |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS`, 29 passed | `SIGNOFF PASS` / `SIGNOFF OPEN` | both parts signed off |

## Open items

Closed: the specification, reference model, RTL at eight lanes, testbench
with mutants and coverage, constraints with crossing bounds, the layout to
GDS with its checks, the IR map, the hand-off views, the sign-off runs and
release runs of releases 1.0 to 1.6.1, scan capture timed and simulated, the
clock trees by design, the spare groups and revision cells. For release 1.7:
1.6.1's function folded into the RTL, model, testbench and documents; the
two parts with their IDs, design lists, levels, constraints, build folders
and CI; the reset repair of the commit and statistics crossings with its
directed runs, and the BIST select timed in mbist; the clock skew ECO of
the routing stage, after which `make clock-skew` meets tck's 25 ps in the
scan modes on both parts; the routing stage's threshold swaps one cell at a
time under sign-off's constraints, which bring the 4K144 part's logic power
under its goal; and the sign-off runs of both parts, R30's `SIGNOFF PASS`
and R31's `SIGNOFF PASS`, 29 passed. Figures come from R30 and R31 unless a row names
another run. Open or weak, each also a row of `signoff/pending` where it
concerns a sign-off item:

- The 4K144 part meets its logic power goal by 0.007 mW (19.693 mW against
  19.7 mW). Sign-off reads the layout's power deterministically, but a later
  change of that part's layout may lose the margin.
- Two routing-stage changes were tried on R26's and R27's trees after R27
  and are not in the flow (`runs/repair_1.7.rst`, Trials after R27): LVT
  to RVT swaps, after which sign-off read the 4K144 part at 19.81 mW of
  logic power, +36.5 ps of setup (R27: +37.4) and -2.8 ps of hold at FF in
  the scan modes, and a clock leaf trim on a first global
  routing, which left tck's spread in the scan modes over 25 ps on both
  parts, with the TAP's falling-edge `tdo` earliest.
- The 4K144 part's setup at SS is +36.8 ps against its +38 ps target, on
  `rec_ready` into the record's output stage (8 endpoints under the bar by
  `make timing-classes`, worst +36.1 ps on the flow's parasitics). R25 read
  +36.1 ps before the reset repair and R29 +37.2 ps: the same path, with
  the same cells and delays, starts 0.4 ps later than in R29, because the
  port budget counts from the register nearest the mean clock arrival and
  another register, 0.4 ps later, is now nearest. The same paths are tight
  for hold at FF in the scan modes, where four ends take an SLVT buffer in
  the routing stage's hold ECO.
- tck's spread in the scan modes meets 25 ps with little to spare: 21.2 /
  23.2 ps (4K120, SS / FF) and 22.2 / 24.6 ps (4K144) on `make clock-skew`.
  In the 4K144 part `make clock-skew` still fails, on the mean window
  alone (next item); `clock-skew-bad` passes on both parts.
- The mean clk_core arrival at SS misses its window of 247.8 +/- 10 ps on
  the 4K144 part (273.1 ps, row `clock_mean_window`), where R25 read 276.4
  ps; the 4K120 part is inside it at 255.8 ps.
- Hold at sign-off is thin on both parts (+4.8 and +3.8 ps at FF), and the
  4K120 part's VSS drop is 7.23 mV against 7.32 mV.
- 1.7 has no release run yet: `make signoff SIGNOFF_ARGS=--release` in a
  fresh clone beside the locked limits has not been run. R30 is `make
  signoff-part` in this working tree; R31 is the sign-off command with
  `--record` in a second working tree at the same commit, after `make
  signoff-part`'s own checks on the same build.
- The zero-target clear of `band_below` cannot be seen by a function test:
  with a zero target `band_low` is negative, so that flag is never set, and
  a probe mutant without the clear survives (carried over from 1.6.1).
- The locked reset testbench keeps its own 909 ps clk_core, so the
  four-state reset run of the 4K144 part does not run at 753 ps.
- No capture pattern set is generated and no stuck-at coverage is measured,
  because both need an ATPG tool, which is not installed. The capture
  simulation runs 64 seeded random patterns.
- Capture cannot test the reset network (`rst_n` is held high), the SRAM
  boundary beyond one read word a bank, or the TAP, which stays in reset
  (specification, Scan capture). The `scan_en` transition is not timed by
  sign-off, which holds it constant in every mode.
- Eight mutants survive the locked testbench, inside the bars, as in 1.2 to
  1.6; two of them are caught by runs of `tb/gating_tb.sv`, and the other
  six are argued equivalent in `signoff/pending`.
- The value that a read returns in the transfer right after a write to the
  same word (the read bypass of `saq_ahb_regs`) is checked for every field
  bit at 1 and at 0 only by `read_after_write` in `tb/gating_tb.sv`, which
  CI runs and sign-off's bench check does not. The locked testbench lets
  through the bypass fault of `tests/cases/mutant_ahb_regs_delta_min.patch`,
  on which `read_after_write` fails.
- The cell count is 64,815 after synthesis of the 4K120 part (R26) against
  the plan's 50,000 (ceiling 100,000).
- Every SRAM figure rests on the typical-only view of `fakeram_256x128` with
  a 10% derate, so those figures are estimates. The power comes from a run
  without cell delays, so glitch power is left out.
- The platform has one set of extraction rules, so the three SPEF views are
  one extraction. Sign-off's DRC runs on the windows that it draws, not on
  the whole die.
- Not simulated: superblocks beyond number 2,047, frames of more than 2,048
  superblocks, the statistics counters at their limits, and any lane count
  other than 8 at the top level.
