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

![routed layout](runs/routed.png)

## Test command

```
make test
```

This is what `.ci/run` runs. It checks the locked limits, the RTL and
testbench with the sign-off command (`signoff run --only
lock,design,bench,mutants,coverage`), runs the reference model's tests, synthesizes,
floorplans and places the design, proves the synthesized and placed netlists
equal to the RTL, runs `signoff run --early` on the placed DEF, holds the
placed design to the floorplan and scan targets, shifts every scan chain of
the placed netlist, and runs the four-state reset simulation. Each of the
project's own checks also runs on broken inputs, where it must fail.

## Sign-off

```
make signoff
```

rebuilds the level from a clean checkout to GDS (synthesis, floorplan,
placement, clock trees, routing, fill, GDS merge), runs the whole sign-off
command (`signoff run signoff/guillemot_saq.toml`, all checks, all three
modes at SS, TT and FF) into `build/signoff/guillemot_saq`, and then the
project's own checks on the routed design and the hand-off views.
`make signoff SIGNOFF_ARGS=--release` is the release run.

| target | check |
|---|---|
| `check-routed` | frozen outline, utilization, SLVT share, pin sides, macro orientation, routing layers and the M7 reservation of the final DEF |
| `scan-sim` | scan shift through all 16 chains of the final netlist |
| `reset-sim` | four-state run of the RTL, no unknown control output after reset |
| `ir-map` | static drop at 1.25 times the signed-off power, per rail, with the bumps (`build/flow/ir-map/`) |
| `views` | writes the hand-off views into `build/views/`, reads each back, and compares the timing models with the block's own timing at SS, TT and FF |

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
(figures in [runs/ir_map.txt](runs/ir_map.txt)), from `make ir-map` in the
release run R5. How to place, feed, clock, reset and test the block is in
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
| `tb/` | top-level testbench, the scan shift bench and the reset bench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | inputs written by the project, and the writers of broken inputs |
| `constraints/` | SDC by mode: `func.sdc`, `mbist.sdc`, `shift.sdc`, and `flow.sdc` for layout |
| `flow/` | layout settings and hook scripts by stage (floorplan, grid, scan, clock trees, routing, finishing) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits, bump feed points, the list of open items (`pending`) |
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
goal of 45,700 um2.

## Release

Release 1.0 is commit `3231e11`. `make signoff THREADS=8
SIGNOFF_ARGS=--release` in a fresh clone of it (run R5, recorded in
[runs/release.rst](runs/release.rst)) rebuilt the level to GDS, and the
sign-off command, with its release bars, gave `SIGNOFF PASS` with 30 checks
passing and 4 not applicable (frozen, antenna, levels, faults). The
project's own checks and the views all passed, and R5 rebuilt R4's layout
byte for byte in its DEF, with equal figures. The views it built are those
listed under Hand-off. What is still open is listed under Open items and in
`signoff/pending`.

## Targets and results

The level is signed off, and the figures below are those of the release
run R5, which equal R4's (the sign-off of the same layout, run R4 of
[runs/README.rst](runs/README.rst)). The sign-off report's excerpt is
[runs/signoff_R5.txt](runs/signoff_R5.txt), and
[runs/hold_repair.rst](runs/hold_repair.rst) records how the setup margin
came back.

| target | required | measured (R5) | status |
|---|---|---|---|
| clk_core at SS 0.63 V 100 C, 5% OCV, 30 ps | 909 ps, no negative slack in func and mbist | setup +95.0 ps (lane level path), TNS 0; R2 had +19.2 ps ([runs/hold_repair.rst](runs/hold_repair.rst)) | met |
| hold at SS, TT and FF, all modes | no negative slack | +8.2 ps (shift mode, FF), functional +11.5 ps (FF) | met |
| hclk, tck | 2.5 ns, 10 ns | setup and hold met in every mode and corner | met |
| crossings | bounded, every one with a scheme | 386 crossings listed; the configuration word bounded at 909 ps and the statistics at 1,818 ps, the rest at 2.5 ns; 25 exceptions, each with its reason | met |
| port budgets and skew at port registers | as specified | sign-off `clocks` and `sdc` pass, port skew 13.8 ps | met |
| throughput | mean record interval <= 4,106 cycles | `FIGURE sb_cycles 4106` | met |
| lane count | 8 to 12, nearest 50,000 cells | 8 lanes, 75,108 cells after synthesis ([runs/lanes.rst](runs/lanes.rst)) | 8 set; count is 50% over the plan |
| SLVT share | at most 25% of cells | 6.6% of routed cells (`make check-routed`) | met |
| outline | about 1.2:1, wide east-west, 52% at the start; die at most 45,700 um2 | core 228.15 x 192.24 um (1.187:1), die 232.47 x 196.56 um (45,694 um2), 52.0% at the floorplan, 55.1% routed | met |
| pin edges, SRAM row, M7 reservation | as specified | all routed checks pass; no M7 wire in the 16 bands; the bands open in the abstract | met |
| static IR drop | 3% at 1.25 x peak (2.4% at measured peak) | measured 50.0 mW: VDD 1.70%, VSS 1.70%; at 1.25 x, VDD 2.12%, VSS 2.13% ([runs/ir_VDD.png](runs/ir_VDD.png)) | met |
| routing, DRC, LVS | no violation beyond a stock block's | router 0, sign-off `routing`, `drc`, `lvs` pass | met |
| equivalence | final netlist equal to synthesis and RTL | sign-off `equiv` and `rtl` pass | met |
| scan | 16 chains, every chain shifts | 16 of 16 shift in `make scan-sim` on the final netlist | met |
| control outputs after reset | never unknown | `make reset-sim` passes | met |
| testbench, gate-level | all runs pass on RTL and netlists | `bench` 15 of 15, `gatesim` 20 of 20 | met |
| mutants | 85% of 30, 70% of 20 | 96.7%, 95% | met |
| coverage | 90% of lines and of branches | 100% of lines, 99.6% of branches | met |
| hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | `make views` writes and reads back all; models within 0.3 ps of the block's timing; the three SPEF views are one extraction | met, SPEF corners open |
| sign-off | `SIGNOFF PASS` from `make signoff` | `SIGNOFF PASS` with `--release`, 30 checks passed, 4 not applicable (R5, commit `3231e11`) | met |

## Open items

Closed: the specification, reference model, RTL at eight lanes (frozen at
`9a5be39`), testbench with mutants and coverage, constraints in three modes
with crossing bounds from their handshakes, the layout to GDS at the frozen
outline with its checks, the IR map, the hand-off views, and the sign-off
run. Open or weak, each also a row of `signoff/pending` with its figure:

- Two mutants survive the testbench, inside the bars. The one in
  `u_intake.absolute` is equivalent, since the read it inverts feeds only a
  sign test; the other is a lost reset that every reset of the block covers.
- The cell count is 75,108 against the plan's 50,000 (ceiling 100,000).
- Every SRAM figure (read and write paths, power, drop) rests on the
  typical-only view of `fakeram_256x128` with a 10% derate, so those figures
  are estimates.
- The platform has one set of extraction rules, so the three SPEF views are
  one extraction, with no separate maximum and minimum RC.
- Sign-off's DRC ran on 96 of 480 windows, as it draws them.
- Scan shift is timed and simulated; scan capture is neither.
- The worst hold slack is +8.2 ps, in shift mode at FF. About 3,200 hold
  buffers on scan links and 900 on crossing registers and inputs in shift
  mode remain; they sit on no functional setup path
  ([runs/hold_repair.rst](runs/hold_repair.rst)).
- Not simulated: superblocks beyond number 2,047, frames of more than 2,048
  superblocks, the statistics counters at their limits, a BIST run that
  fails, and any lane count other than 8 at the top level (the rate loop's
  own unit bench covered 8 to 12).
