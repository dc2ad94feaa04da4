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

The sources hold release 1.5. Its function is that of releases 1.1 to 1.4,
which keep a block's stored segment where it runs on the same quantizer
index as the cheapest segment, with 1.2's 104 clock gates (75.6% of the
14,106 flops sit behind one), scan chains ordered by clock leaf, 1.3's scan
capture (`scan_mode` 1, `scan_en` 0, one `tck` pulse) as a fourth timed mode
beside func, mbist and shift, and 1.4's outline (a die of 227.556 x 192.24
um). Release 1.5 designs the clock trees. The tree builder builds the
clk_core and hclk trees from twelve named SLVT buffer sizes without its
timing-driven skew, and the flow builds tck itself: a trunk from its pin to
the scan clock muxes, the TAP's leaves, and delays into `u_hclk_mux`, to the
TAP and to the TAP's falling-edge register, each fitted at SS and FF so that
every part of tck lines up with clk_core in shift and capture (specification,
Clock trees and repair). Pins, outline, grid, bumps, bands and constraints
are 1.4's. Only the revision IDs change in the RTL (`ID` 0x5A51_0105, IDCODE
0x6A5C_0001), which `make equiv-release` proves against 1.4's RTL. The
figures below are those of R20, `make signoff --record` on `f33f47f`, which
ended `SIGNOFF PASS` with every own check passing. Release 1.5 is signed off:
the release run R21 of commit `041ece5` ended `SIGNOFF PASS` and rebuilt
R20's DEF byte for byte.

![placement by unit, routed, with the SRAM row and the M7 bands](runs/units.png)

The picture shows the routed cells of R20 coloured by unit, with the eight
SRAMs along the north edge and the 16 M7 bands that the top routes in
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
netlist's share of gated flops, and runs the clock-gating testbench, whose
runs must also fail on broken enables and on two mutants. The tie cases of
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
project's own checks on the routed design and its hand-off views, and ends
with the verdict. `make signoff SIGNOFF_ARGS=--release` is the release run.
The steps for a late change on the routed database stay in `eco/` (`make
eco`, with patches in `eco/*.patch` applied to a copy of the sources).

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
| `equiv-release` | `rtl/` equivalent to release 1.4's RTL (`27bf492`), register by register, with the two ID constants set alike |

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
layout into `build/views/`. None is committed.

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
| `eco/` | steps of a late change: patches applied to a copy of the sources under `build/eco/`, and the ECO's layout steps on the routed database |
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
(`121ce1d`); its synthesis gives 65,066 cells (R19, R20).

## Release

| release | commit | release run | verdict | hand-off database |
|---|---|---|---|---|
| 1.0 | `3231e11` | R5, [runs/release.rst](runs/release.rst) | `SIGNOFF PASS`, 30 passed, 4 not applicable | `build/flow/final/` |
| 1.1 | `d67bb6b` | R7, [runs/release_1.1.rst](runs/release_1.1.rst) | `SIGNOFF PASS` for `guillemot_saq_eco`, 31 passed, 3 not applicable, and for `guillemot_saq`, 30 passed, 4 not applicable | `build/eco/final/`, the ECO's |
| 1.2 | `55d3a15` | R10, [runs/release_1.2.rst](runs/release_1.2.rst) | `SIGNOFF PASS`, 30 passed, 4 not applicable | `build/flow/final/` |
| 1.3 | `1b028d7` | R14, [runs/release_1.3.rst](runs/release_1.3.rst) | `SIGNOFF PASS`, 30 passed, 4 not applicable | `build/flow/final/` |
| 1.4 | `27bf492` | R18, [runs/release_1.4.rst](runs/release_1.4.rst) | `SIGNOFF PASS`, 29 passed, 5 not applicable (`lock` among them, since the clone had no locked limits beside it) | `build/flow/final/` |
| 1.5 | `041ece5` | R21, [runs/release_1.5.rst](runs/release_1.5.rst) | `SIGNOFF PASS`, 30 passed, 4 not applicable, `lock` compared with the locked limits beside the clone | `build/flow/final/` |

A release is rebuilt from its commit in a fresh clone:

```
git clone REPOSITORY guillemot_saq && cd guillemot_saq
git checkout COMMIT
make signoff THREADS=8 SIGNOFF_ARGS=--release
```

with the release's commit from the table in place of `COMMIT`: `041ece5`
for release 1.5, `27bf492` for release 1.4, `1b028d7` for release 1.3, `55d3a15` for
release 1.2, `d67bb6b` for release 1.1, and `3231e11` for release 1.0. Each
release's locked limits stand in its own commit, so an older release is
rebuilt in a clone of its own, with no newer limits beside it: 1.4's die
goal of 44,000 um2 fails the 45,694 um2 of the older outline. The release
run of the newest release stands beside the locked limits, so that sign-off's
`lock` compares them. At `041ece5` the run rebuilds 1.5 to GDS and signs it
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

Release 1.5's figures are those of R20, `make signoff --record` on the 1.5
layout ([runs/clock_tree_1.5.rst](runs/clock_tree_1.5.rst), excerpt
[runs/signoff_R20.txt](runs/signoff_R20.txt)); release 1.4's (R17, repeated
by its release run R18) stand beside them. The power table by unit is
[runs/power_R20.txt](runs/power_R20.txt), and
[runs/hold_repair.rst](runs/hold_repair.rst) records how 1.0's setup margin
came back.

| target | required | 1.5 (R20) | 1.4 (R17) | status |
|---|---|---|---|---|
| clock power | at most 3.8 mW (sign-off's `clock_power_mw`) | 3.44 mW | 4.24 mW | met |
| logic power, sustained workload | at most 16.3 mW (`power_mw` less `macro_power_mw`), same workload and annotation | 15.85 mW (clock 3.44, flops 7.79, other 4.62), 100% of pins annotated | 16.61 mW (4.24, 7.74, 4.63) | met |
| total power | as measured | 32.88 mW, SRAMs 17.03 (estimate) | 33.64 mW | |
| clock tree cells | every buffer and inverter the flow inserts on a clock net from the named SLVT family, at most 1,000; the RTL's cells listed by name | 857 (803 from the tree builder, 54 of tck's distribution), all of the family; 104 `ICGx1` and 2 `AO22x2` listed (`make clock-cells`) | 1,448 tree buffers, 485 LVT | met |
| mean clk_core arrival at SS | no later than 281.8 ps (sign-off's `clock_arrival`) | 276.2 ps; 284.0 ps on `make clock-skew`, which read 286.9 ps on R17 | 281.8 ps | met |
| clock skew at register and SRAM pins | at most 30 ps a clock in func, shift and capture at SS and FF; tck in shift and capture at most 25 ps | clk_core 18.1 ps SS, 16.7 ps FF; hclk 5.7, 5.1; tck in shift and capture 18.1, 16.7, with the TAP (5.6, 4.1 ps) and hclk (5.7, 5.1 ps) inside clk_core's band (`make clock-skew`) | clk_core 18.9, 21.5; tck 18.9, 27.1 | met |
| hold buffers | at most 900 on scan links and 2,333 in all, each class against the plan | 771 on scan links of 2,228 in all (plan 798 and 2,268); `hold` to `cfg_pend` 198 against R17's 389 (`make hold-classes`) | 796 of 2,333 | met |
| clk_core at SS 0.63 V 100 C, 5% OCV, 30 ps | 909 ps; at least +90 ps in func and mbist | setup +94.9 ps, TNS 0 | +107.3 ps | met |
| scan capture timing | setup and hold at least 0 at SS, TT and FF | setup +1,870.2 ps at SS; hold +26.5, +18.7, +6.1 ps at SS, TT, FF | +1,879.3; +27.6, +19.5, +8.5 | met |
| gating checks | timed in every mode and corner | sign-off `slack` passes, 90 of 90 items | same | met |
| hold at SS, TT and FF, all modes | positive | +6.1 ps (func, mbist, shift and capture, FF) | +8.5 ps | met |
| port skew at port registers | within sign-off's limits (45.5 ps at clk_core) | sign-off `clocks` passes, 17.0 ps worst | 16.1 ps | met |
| hclk, tck | 2.5 ns, 10 ns | setup and hold met in every mode and corner | met | met |
| crossings | bounded, every one with a scheme, in every mode | 386 crossings, 30 exceptions, each with its reason; `crossings` passes in all four modes | same | met |
| throughput | mean record interval <= 4,106 cycles | `FIGURE sb_cycles 4106` | 4106 | met |
| lane count | 8 to 12, nearest 50,000 cells | 8 lanes, 65,066 cells after synthesis | 64,693 | 8 set; count is 30% over the plan |
| SLVT share | at most 25% of cells | 10.1% of routed cells (`make check-routed`) | 9.3% | met |
| outline, pins, SRAM row, grid, M7 bands, abstract | 1.4's | the abstract equals 1.4's in outline, pins with their positions, edges and order, and M7 to M9 (`make views`); 52% start unchanged, 54.45% routed (`make check-routed`, bound 56%) | 54.81% routed | met |
| clock routing layers | upper levels M4 to M6, leaves M2 to M6, never M7 | 60 clock nets carry 1.16 mm of their 32.5 mm on M7's free tracks between the top's bands, none in a band (see Open items) | 167 nets on M7 | not met |
| static IR drop | 3% at 1.25 x peak, and each rail at most 1.4's (VDD 8.51 mV, VSS 7.32 mV) | 32.9 mW measured: at 1.25 x, VDD 7.88 mV (1.13%), VSS 7.26 mV (1.04%) ([runs/ir_VDD.png](runs/ir_VDD.png), `make ir-map`) | 8.51 mV, 7.32 mV | met, VSS by 0.06 mV |
| routing, DRC, LVS | router overflow 0, no violation beyond a stock block's | router 0, sign-off `routing`, `drc`, `lvs` pass | same | met |
| equivalence | final netlist equal to synthesis and RTL; RTL equal to 1.4's but for the IDs | sign-off `equiv` and `rtl` pass; `make equiv` proves synthesis equal to the RTL; `make equiv-release` proves `rtl/` equal to 1.4's with the IDs set alike | against 1.3's | met |
| scan | 16 chains; every chain shifts, and capture is timed and simulated | 16 of 16 shift in `make scan-sim`; 64 capture patterns pass in `make capture-sim`, 890,466 of 898,432 flop captures compared, 293 flops masked | same | met; no ATPG |
| `scan_en` settling | measured | 519.0 ps at SS and 288.6 ps at FF after the port (`make scan-en-settle`) | not measured | measured |
| control outputs after reset | never unknown | `make reset-sim` passes | passes | met |
| testbench, gate-level | all runs pass on RTL and netlists | `bench` 17 of 17 (12 runs), `gatesim` 24 of 24 | same | met |
| gating tests | short core reset, `hresetn` alone, `rst_n` alone, BIST then a frame, each failing on a broken enable | 6 runs of `tb/gating_tb.sv` pass, 6 patches caught (`make gating-sim`, `gating-sim-bad`, in `make test`) | same | met |
| mutants | 85% of 30, 70% of 20 | 93.3%, 70.0% (at the bar) | 93.3%, 70.0% | met |
| coverage | 90% of lines and of branches | 100% of lines, 99.6% of branches | same | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC per mode | `make views` writes and reads back all; every compared model edge within 5 ps of the block; the three SPEF views are one extraction | same | met, SPEF corners open |
| sign-off | `SIGNOFF PASS` from `make signoff` | `SIGNOFF PASS` in R20 (29 checks passed, `record` renewed) and with `--release` in R21 (30 passed, `lock` compared), commit `041ece5`, every own check and its bad twin passing | `SIGNOFF PASS` (R17, R18) | met |

## Open items

Closed: the specification, reference model, RTL at eight lanes, testbench
with mutants and coverage, constraints with crossing bounds, the layout to
GDS with its checks, the IR map, the hand-off views, the sign-off runs of
releases 1.0 to 1.4, and scan capture timed and simulated. For release 1.5:
the clock trees by design (the named SLVT family, tck's trunk and delays
fitted at SS and FF, the falling-edge register's own branch, the muxes fixed
before the trees), the checks of tck's parts, the mean arrival, the clock
cells, the hold classes against the plan and each rail's drop against 1.4's,
the views against 1.4's abstract, the IDs with the equivalence against 1.4's
RTL, the plan and its review, the `scan_en` settling time, and R20's
sign-off. Clock power fell from 4.24 to 3.44 mW and tck's spread in the scan
modes at FF from 27.1 to 16.7 ps. Open or weak, each also a row of
`signoff/pending` where it concerns a sign-off item:

- 60 clock nets of R20 carry 1.16 mm of their 32.5 mm of wire on M7, on
  its free tracks between the top's bands, against the plan's rule that no
  clock net goes on M7. The router keeps the layer ranges of
  `tools/clock_layers.tcl` and global routing's clock range only as far as
  it can; on a trial of this layout 27 of these nets had M7 in their guides
  and the rest took it in detailed routing, and a routing priority for the
  clock nets changed nothing (three tries, `runs/clock_tree_1.5.rst`).
- The margins are thin in places: VSS drop 7.26 mV against 1.4's 7.32 mV,
  setup +94.9 ps against +90, hold +6.1 ps, and 2,228 hold buffers against
  2,333, where the plan's tolerance is 235.
- After repair at the tree stage the TAP's mean ran 6.3 ps after clk_core's
  at SS, because legalization spreads the stacked delay cells that the fit
  measured in place; only the routed spread is checked.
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
  in 1.2 to 1.4, and the control draw sits exactly at its bar (14 of 20).
  Two of them are caught by runs of `tb/gating_tb.sv`, which the sign-off
  command does not run. The other six are argued equivalent in
  `signoff/pending`.
- The cell count is 65,066 after synthesis against the plan's 50,000
  (ceiling 100,000).
- Every SRAM figure (read and write paths, power, drop) rests on the
  typical-only view of `fakeram_256x128` with a 10% derate, so those figures
  are estimates. The power comes from a run without cell delays, so glitch
  power is left out.
- The platform has one set of extraction rules, so the three SPEF views are
  one extraction, with no separate maximum and minimum RC.
- Sign-off's DRC runs on the windows that it draws, not on the whole die.
- The abstract's M8 obstruction leaves narrow openings where the regional
  straps change net, and a strip along the core's top edge.
- Release 1.4's review row O3 named `make ir-map` as the check of each
  rail's drop against 1.3's, but the script held each rail to 3% alone; the
  rail limits are checked from release 1.5 on.
- Not simulated: superblocks beyond number 2,047, frames of more than 2,048
  superblocks, the statistics counters at their limits, and any lane count
  other than 8 at the top level (the rate loop's own unit bench covered 8
  to 12). A failing BIST run is simulated only in `gating_tb` run
  `bist_stuck`.
- The ECO steps in `eco/` for a late change have not run on the 1.2 to 1.5
  databases.
