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

The sources hold the function of release 1.1, which keeps a block's stored
segment where it runs on the same quantizer index as the cheapest segment,
and the revision IDs of release 1.2 (`ID` 0x5A51_0102, IDCODE 0x3A5C_0001).
Release 1.2 is a power and area recovery with the same function: clock
gating of the held registers and scan chains ordered by clock leaf. It is
not yet released; the figures below are release 1.1's.

![routed layout](runs/routed.png)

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
netlist, and runs the four-state reset simulation. The tie cases of the
testbench also run on two wrong tie rules, where they must fail. Each of the
project's own checks also runs on broken inputs, where it must fail.

## Sign-off

```
make signoff
```

rebuilds the design from a clean checkout to GDS (synthesis, floorplan,
placement, clock trees, routing, fill, GDS merge), runs the whole sign-off
command (all checks, all three modes at SS, TT and FF) with
`signoff/guillemot_saq.toml` into `build/signoff/guillemot_saq`, then the
project's own checks on the routed design and its hand-off views, and ends
with the verdict. `make signoff SIGNOFF_ARGS=--release` is the release run.
The steps for a late change on the routed database stay in `eco/` (`make
eco`, with patches in `eco/*.patch` applied to a copy of the sources).

| target | check |
|---|---|
| `check-routed` | frozen outline, utilization, SLVT share, pin sides, macro orientation, routing layers and the M7 reservation of the final DEF |
| `scan-sim` | scan shift through all 16 chains of the final netlist |
| `reset-sim` | four-state run of the RTL, no unknown control output after reset |
| `ir-map` | static drop at 1.25 times the signed-off power, per rail, with the bumps (`build/flow/ir-map/`) |
| `views` | writes the hand-off views into `build/views/`, reads each back, compares the timing models with the block's own timing at SS, TT and FF, and holds the abstract to release 1.1's (`tests/cases/abstract_1_1.lef`) |

Each has a `-bad` twin that runs it on broken inputs and passes only when it
fails there. The layout stages are described in `flow/` and in the
specification's sections on the floorplan, power grid and clock trees.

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
| SDC per mode, for the integrator | `guillemot_saq_func.sdc`, `_mbist.sdc`, `_shift.sdc` |

The IR maps at 1.25 times the peak power, with the bump positions, are
[runs/ir_VDD.png](runs/ir_VDD.png) and [runs/ir_VSS.png](runs/ir_VSS.png)
(figures in [runs/ir_map.txt](runs/ir_map.txt)), from `make ir-map` on the
ECO's sign-off run R6; 1.0's are beside them with `_1.0` in their names. How to place, feed, clock, reset and test the block is in
[doc/integration.rst](doc/integration.rst).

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
| `tb/` | top-level testbench, the scan shift bench and the reset bench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | inputs written by the project, and the writers of broken inputs |
| `constraints/` | SDC by mode: `func.sdc`, `mbist.sdc`, `shift.sdc`, and `flow.sdc` for layout |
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
outline is frozen with the RTL: `flow/floorplan.tcl` sets a core of 228.15 x
192.24 um (43,860 um2) in a die of 232.47 x 196.56 um (45,694 um2), which
52% utilization gave at the freeze, and sign-off holds the die to the locked
goal of 45,700 um2. Release 1.1's change was made as patches to a copy, so
that the frozen RTL still built release 1.0; those patches are now part of
`rtl/`, `model/` and `tb/`.

## Release

| release | commit | release run | verdict | hand-off database |
|---|---|---|---|---|
| 1.0 | `3231e11` | R5, [runs/release.rst](runs/release.rst) | `SIGNOFF PASS`, 30 passed, 4 not applicable | `build/flow/final/` |
| 1.1 | `d67bb6b` | R7, [runs/release_1.1.rst](runs/release_1.1.rst) | `SIGNOFF PASS` for `guillemot_saq_eco`, 31 passed, 3 not applicable, and for `guillemot_saq`, 30 passed, 4 not applicable | `build/eco/final/`, the ECO's |

A release is rebuilt from its commit in a fresh clone:

```
git clone REPOSITORY guillemot_saq && cd guillemot_saq
git checkout d67bb6b
make signoff THREADS=8 SIGNOFF_ARGS=--release
```

with `3231e11` in place of `d67bb6b` for release 1.0. At `d67bb6b` the run
rebuilds 1.0 to GDS, then 1.1 as an ECO on that database, and signs off both.
For 1.0, R5 rebuilt R4's layout byte for byte in its DEF, with equal figures.
For 1.1, R7 rebuilt both DEFs byte for byte (those of R5 and R6), and both
configurations ended `SIGNOFF PASS` with the release bars; every own check
and the views of both releases passed. What is still open is listed under
Open items and in `signoff/pending`.

## Targets and results

Release 1.1 is signed off, and its figures below are those of R6, which the
release run R7 repeated; 1.0's (R5, equal to R4's) stand in brackets where
they differ. The sign-off reports' excerpts are
[runs/signoff_R7.txt](runs/signoff_R7.txt),
[runs/signoff_R6.txt](runs/signoff_R6.txt) and
[runs/signoff_R5.txt](runs/signoff_R5.txt), and
[runs/hold_repair.rst](runs/hold_repair.rst) records how 1.0's setup margin
came back.

| target | required | measured, 1.1 (R6), [1.0 (R5)] | status |
|---|---|---|---|
| clk_core at SS 0.63 V 100 C, 5% OCV, 30 ps | 909 ps, no negative slack in func and mbist | setup +95.0 ps (lane level path), TNS 0, the ECO's new logic +98.1 ps; [+95.0 ps] | met |
| ECO margin | setup within 10 ps of 1.0's, hold positive, no limit eased | setup unchanged, hold +9.6 ps | met |
| hold at SS, TT and FF, all modes | no negative slack | +9.6 ps (shift mode, FF), functional +12.1 ps (FF); [+8.2, +11.5 ps] | met |
| hclk, tck | 2.5 ns, 10 ns | setup and hold met in every mode and corner | met |
| crossings | bounded, every one with a scheme | 386 crossings listed; the configuration word bounded at 909 ps and the statistics at 1,818 ps, the rest at 2.5 ns; 25 exceptions, each with its reason | met |
| port budgets and skew at port registers | as specified | sign-off `clocks` and `sdc` pass, port skew 14.0 ps [13.8 ps] | met |
| throughput | mean record interval <= 4,106 cycles | `FIGURE sb_cycles 4106` | met |
| lane count | 8 to 12, nearest 50,000 cells | 8 lanes, 75,762 cells after synthesis of the patched RTL [75,108] ([runs/lanes.rst](runs/lanes.rst)) | 8 set; count is 50% over the plan |
| SLVT share | at most 25% of cells | 7.3% of routed cells [6.6%] (`make check-routed`) | met |
| outline | about 1.2:1, wide east-west, 52% at the start; die at most 45,700 um2 | core 228.15 x 192.24 um (1.187:1), die 232.47 x 196.56 um (45,694 um2), 52.0% at the floorplan, 55.3% routed [55.1%] | met |
| pin edges, SRAM row, M7 reservation | as specified | all routed checks pass; no M7 wire in the 16 bands; the bands open in the abstract, which equals 1.0's outside the block's own layers | met |
| ECO change | cells added at most 1,700, nets rerouted at most 2,400; kept cells, pins, outline and clock trees frozen | 1,010 added, 170 removed, 0 moved, 0 resized, 1,758 nets rerouted; sign-off `frozen` passes | met |
| static IR drop | 3% at 1.25 x peak (2.4% at measured peak) | measured 50.1 mW: VDD 1.70%, VSS 1.70%; at 1.25 x, VDD 2.13%, VSS 2.13% ([runs/ir_VDD.png](runs/ir_VDD.png)); [50.0 mW, 2.12%, 2.13%] | met |
| routing, DRC, LVS | no violation beyond a stock block's | router 0, sign-off `routing`, `drc`, `lvs` pass | met |
| equivalence | final netlist equal to synthesis and RTL | sign-off `equiv` and `rtl` pass, against the patched RTL and its synthesis | met |
| scan | 16 chains, every chain shifts | 16 of 16 shift in `make scan-sim` on the ECO's final netlist | met |
| control outputs after reset | never unknown | `make reset-sim` passes on the patched RTL | met |
| testbench, gate-level | all runs pass on RTL and netlists | `bench` 17 of 17 (12 runs), `gatesim` 24 of 24; [15 of 15, 20 of 20] | met |
| 1.1 tests against 1.0 | the new cases fail on the 1.0 RTL | `make eco-sim-1.0` at `d67bb6b` passes: IDs, vectors, frames and 8 tie cases fail on 1.0 | met |
| mutants | 85% of 30, 70% of 20 | 96.7%, 95% | met |
| coverage | 90% of lines and of branches | 100% of lines, 99.6% of branches | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make views` writes and reads back all from the ECO's database; models within 0.3 ps of the block's timing; the three SPEF views are one extraction | met, SPEF corners open |
| sign-off | `SIGNOFF PASS` from `make signoff` for each configuration | `SIGNOFF PASS` for both with `--release` (R7, commit `d67bb6b`): `guillemot_saq_eco` 31 checks passed, `guillemot_saq` 30 | met |

## Open items

Closed: the specification, reference model, RTL at eight lanes (frozen at
`9a5be39`), testbench with mutants and coverage, constraints in three modes
with crossing bounds from their handshakes, the layout to GDS at the frozen
outline with its checks, the IR map, the hand-off views, and the sign-off
run of release 1.0; for release 1.1 the tie rule and IDs as patches, the 1.1
model and testbench with their directed cases, the ECO stage with its own
sign-off configuration, the 1.1 views and IR maps, and R6's sign-off. Open
or weak, each also a row of `signoff/pending` with its figure:

- Two mutants survive the testbench in both releases, inside the bars. The
  one in `u_intake.absolute` is equivalent, since the read it inverts feeds
  only a sign test; the other is a lost reset that every reset of the block
  covers.
- The cell count is 75,108 (1.0) and 75,762 (1.1) against the plan's 50,000
  (ceiling 100,000).
- Every SRAM figure (read and write paths, power, drop) rests on the
  typical-only view of `fakeram_256x128` with a 10% derate, so those figures
  are estimates.
- The platform has one set of extraction rules, so the three SPEF views are
  one extraction, with no separate maximum and minimum RC.
- Sign-off's DRC ran on 96 of 480 windows, as it draws them, in both
  releases, so ECO cells outside those windows were not checked by its deck.
- Scan shift is timed and simulated; scan capture is neither.
- The worst hold slack is +9.6 ps in 1.1 (+8.2 ps in 1.0), in shift mode
  at FF. About 3,200 hold buffers on scan links and 900 on crossing
  registers and inputs in shift mode remain; they sit on no functional
  setup path
  ([runs/hold_repair.rst](runs/hold_repair.rst)).
- Not simulated: superblocks beyond number 2,047, frames of more than 2,048
  superblocks, the statistics counters at their limits, a BIST run that
  fails, and any lane count other than 8 at the top level (the rate loop's
  own unit bench covered 8 to 12).
- The ECO's step for new registers (clock from the nearest leaf, stitch into
  the nearest chain) had nothing to do in 1.1, which adds no register, and
  its trial on a made-up register is not part of the project. Its handling
  of a changed output port has not run either ([runs/eco.rst](runs/eco.rst)).
