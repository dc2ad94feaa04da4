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
project's own checks on the routed design:

| target | check |
|---|---|
| `check-routed` | utilization, SLVT share, pin sides, macro orientation, routing layers and the M7 reservation of the final DEF |
| `scan-sim` | scan shift through all 16 chains of the final netlist |
| `reset-sim` | four-state run of the RTL, no unknown control output after reset |
| `ir-map` | static drop at 1.25 times the signed-off power, per rail, with the bumps (`build/flow/ir-map/`) |

Each has a `-bad` twin that runs it on broken inputs and passes only when it
fails there. The hand-over views are in `build/flow/final/`: the GDS, the
DEF, the netlist, and the abstract `guillemot_saq.lef`, whose M7
obstructions include the 16 bands reserved for the top's buses. The layout
stages are described in `flow/` and in the specification's sections on the
floorplan, power grid and clock trees.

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
| `signoff/` | sign-off configuration, locked limits, bump feed points |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, sign-off excerpts, layout picture, IR maps |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## RTL freeze

The RTL is frozen at its state in commit `9a5be39`, which the routed runs R1
and R2 were built from; the first pass to GDS called for no RTL change.
Later RTL changes need a reason from a report, a review or a failing test.
At the freeze the synthesized netlist has 74,773 cells (sign-off's
`synth_cells` in R2), and the measured outline at 52% utilization (51.99% at
the floorplan) is a core of 228.15 x 192.24 um (43,860 um2) in a die of
232.47 x 196.56 um (45,694 um2).

## Targets and results

The level is signed off: `make signoff` in a fresh clone of commit
`631f377` (run R3 of [runs/README.rst](runs/README.rst)) rebuilt it to GDS,
the sign-off command gave `SIGNOFF PASS` with 30 checks passing, and the
project's own checks all passed. R3's layout is byte for byte that of R2,
whose figures are below. The record of the pass is
[runs/first_pass.rst](runs/first_pass.rst), and the sign-off report's
excerpt is [runs/signoff_R3.txt](runs/signoff_R3.txt).

| target | required | measured (R2) | status |
|---|---|---|---|
| clk_core at SS 0.63 V 100 C, 5% OCV, 30 ps | 909 ps, no negative slack in func and mbist | setup +19.2 ps (`rec_ready` input), TNS 0 | met |
| hold at SS, TT and FF, all modes | no negative slack | +12.4 ps (FF), shift mode +12.4 ps | met |
| hclk, tck | 2.5 ns, 10 ns | setup and hold met in every mode and corner | met |
| port budgets and skew at port registers | as specified | sign-off `clocks` and `sdc` pass, port skew 16 ps | met |
| throughput | mean record interval <= 4,106 cycles | `FIGURE sb_cycles 4106` | met |
| lane count | 8 to 12, nearest 50,000 cells | 8 lanes, 74,773 cells after synthesis ([runs/lanes.rst](runs/lanes.rst)) | 8 set; count is 50% over the plan |
| SLVT share | at most 25% of cells | 4.2% of routed cells (`make check-routed`) | met |
| utilization at the floorplan | 52% | 51.99%; 55.1% routed, cells and SRAMs | met |
| outline | about 1.2:1, wide east-west | core 228.15 x 192.24 um (1.187:1), die 232.47 x 196.56 um | met |
| pin edges, SRAM row, M7 reservation | as specified | all routed checks pass; no M7 wire in the 16 bands | met |
| static IR drop | 3% at 1.25 x peak (2.4% at measured peak) | measured 50.4 mW: VDD 1.70%, VSS 1.66%; at 1.25 x, VDD 2.13%, VSS 2.08% ([runs/ir_VDD.png](runs/ir_VDD.png)) | met |
| routing, DRC, LVS | no violation beyond a stock block's | router 0, sign-off `routing`, `drc`, `lvs` pass | met |
| equivalence | final netlist equal to synthesis and RTL | sign-off `equiv` and `rtl` pass | met |
| crossings | every crossing with a scheme | 386 crossings, all listed, `crossings` passes | met |
| scan | 16 chains, every chain shifts | 16 of 16 shift in `make scan-sim` on the final netlist | met |
| control outputs after reset | never unknown | `make reset-sim` passes | met |
| testbench, gate-level | all runs pass on RTL and netlists | `bench` 15 of 15, `gatesim` 20 of 20 | met |
| mutants | 85% of 30, 70% of 20 | 96.7%, 95% | met |
| coverage | 90% of lines and of branches | 100% of lines, 99.6% of branches | met |
| sign-off | `SIGNOFF PASS` from `make signoff` | `SIGNOFF PASS`, 30 checks passed, 4 not applicable (R3) | met |

## Open items

The level is signed off (R3). Closed: the specification, reference model,
RTL at eight lanes (frozen at `9a5be39`), testbench with mutants and
coverage, constraints in three modes, the layout to GDS with its checks, the
IR map, and the sign-off run. Open or weak:

- Two mutants survive the testbench (listed in `tb/pending` with their
  cause), inside the bars.
- The cell count is 74,773 against the plan's 50,000 (ceiling 100,000).
- The functional setup slack is +19.2 ps at SS, on the `rec_ready` input;
  R1 had +81.4 ps before shift-mode hold repair joined the flow.
- Every SRAM figure (read and write paths, power, drop) rests on the
  typical-only view of `fakeram_256x128` with a 10% derate, so those figures
  are estimates. Sign-off's DRC ran on 96 of 480 windows, as it draws them.
- Not simulated: superblocks beyond number 2,047, frames of more than 2,048
  superblocks, the statistics counters at their limits, a BIST run that
  fails, and any lane count other than 8 at the top level (the rate loop's
  own unit bench covered 8 to 12). The scan simulation checks shift only,
  not capture.
