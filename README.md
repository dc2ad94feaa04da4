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

![placed layout](runs/placed.png)

## Test command

```
make test
```

This is what `.ci/run` runs. It checks the locked limits, the RTL and
testbench with the sign-off command (`signoff run --only
lock,design,bench,mutants,coverage`), runs the reference model's tests, synthesizes,
floorplans and places the design, proves the synthesized and placed netlists
equal to the RTL, runs `signoff run --early` on the placed DEF, and holds the
placed design to the floorplan and scan targets.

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
| `tb/` | top-level testbench |
| `model/` | bit-exact reference model and its tests |
| `tests/cases/` | inputs written by the project |
| `constraints/` | SDC by mode: `func.sdc`, `mbist.sdc`, `shift.sdc` |
| `flow/` | layout settings and hook scripts (floorplan, pins, grid, regions, scan) |
| `scripts/` | the project's own checks and reports |
| `signoff/` | sign-off configuration, locked limits and open items |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |

## Targets and results

Figures come from commit `9a5be39`: the placement is run P4 of
[runs/README.rst](runs/README.rst), a `make test` run in a fresh clone, and
the testbench and mutant figures come from the same run's sign-off function
check.

| target | required | measured | status |
|---|---|---|---|
| clk_core at SS 0.63 V 100 C, 5% OCV, 30 ps | 909 ps; trial placement within 5% (WNS >= -45 ps) | placed WNS 0.0 ps, TNS 0, worst path +24.4 ps (ideal clocks) | met at placement |
| hold at FF, 8 ps | no negative slack | not measured: no clock tree yet | open |
| throughput | mean record interval <= 4,106 cycles | `FIGURE sb_cycles 4106` | met |
| lane count | 8 to 12, nearest 50,000 cells | 8 lanes, 74,781 cells after synthesis ([runs/lanes.rst](runs/lanes.rst)) | 8 set; count is 50% over the plan |
| SLVT share | at most 25% of cells | 6.6% of placed cells | met |
| utilization at the floorplan | 52% | 51.99% | met |
| outline | about 1.2:1, wide east-west | core 228.2 x 192.2 um (1.187:1), die 232.5 x 196.6 um | met |
| pin edges, SRAM row, M7 reservation | as specified | all floorplan checks pass (`make check-floorplan`) | met |
| static IR drop | 3% at 1.25 x peak (2.4% at measured peak) | VDD 2.47%, VSS 2.34% at 95 mW, the plan's estimate x 1.25, placed design, bumps as sources | estimate only |
| equivalence with the RTL | proved | synthesized and placed netlists equivalent | met |
| testbench | ten runs pass in Verilator | 10 of 10 (sign-off `bench`) | met |
| mutants | 85% of 30, 70% of 20 | 96.7%, 95% | met |
| coverage | 90% of lines and of branches | 100% of lines, 99.6% of branches (sign-off `coverage` in a fresh clone of `bcb235f`) | met |
| sign-off constraints (early run) | `lock, placement, exceptions, constrained, sdc` pass | all pass, `SIGNOFF PARTIAL` | met |
| sign-off | `SIGNOFF PASS` on the routed design | not run: the layout stops at placement | open |

## Open items

The design is not signed off. Closed so far: the specification, reference
model, RTL at eight lanes, testbench with mutants, constraints in three
modes, and the flow through placement with its checks. Open:

- Clock trees, routing, fill, GDS, abstract and a whole sign-off run in
  every mode; hold at the FF corner; measured power and the IR map at 1.25
  times peak power.
- Two mutants survive the testbench (listed in `tb/pending` with their
  cause), inside the bars.
- The cell count is 74,781 against the plan's 50,000 (ceiling 100,000).
- Not simulated: superblocks beyond number 2,047, frames of more than 2,048
  superblocks, the statistics counters at their limits, a BIST run that
  fails, and any lane count other than 8 at the top level (the rate loop's
  own unit bench covered 8 to 12).
