Release 1.3: scan capture, R11 to R13
=====================================

Release 1.3 adds scan capture (``scan_mode`` 1, ``scan_en`` 0, one ``tck``
pulse) as a fourth timing mode and simulates it on the final netlist. The
RTL change is the banks' SRAM enable, now cut by ``scan_mode`` (``d9e1e9c``),
with the IDs 0x5A51_0103 and 0x4A5C_0001. The layout flow times capture in
its repair steps beside its own constraints and shift (``a95a6fb``). All
three runs are ``make final`` at 8 threads followed by a whole sign-off run,
so every layout is a new one from synthesis on, in 1.2's outline.

- R11 is the first 1.3 layout (``a95a6fb``), signed off by a whole sign-off
  run without ``--record``. Every check passed but ``record``, which still
  held 1.2's figures. ``make hold-classes`` then counted 3,645 hold buffers,
  over the new limit of 3,000.
- R12 is ``make signoff`` with ``--record`` on ``d2cbc55``, whose repair
  is kept to the ends that miss their hold margin (``tools/repair.tcl``).
  It ended ``SIGNOFF PASS`` with 2,446 hold buffers, but its worst hold was
  +0.3 ps, on the first link of chain 4 from ``scan_in[4]`` in shift at FF.
- R13 is ``make signoff`` with ``--record`` on ``f1b3e81``, whose flow pads
  input hold by 10 ps in its shift and capture scenes. It ended ``SIGNOFF
  PASS`` with 29 checks passed and wrote ``signoff.csv`` anew
  (``signoff_R13.txt``). Every own check passed except ``capture-sim-bad``,
  which stopped because ``tests/cases/sram_enable_1_2.patch`` no longer
  applied after the comment change of ``7220632``. The patch was written
  again, and ``make capture-sim-bad`` on R13's netlist then failed all three
  broken netlists as it must.

Capture timing
--------------

Capture is timed at SS, TT and FF with extracted parasitics, like the other
modes (``constraints/capture.sdc``). Setup is never close, since a capture
path has the whole 10 ns ``tck`` period. The worst setup is the ``tdo``
output budget, which is the same in shift.

==============================  ==========  ==========  ==========
figure (ps), sign-off           R11         R12         R13
==============================  ==========  ==========  ==========
capture setup, SS               +1,873.5    +1,870.8    +1,872.0
capture setup, TT               +1,901.5    +1,900.1    +1,900.4
capture setup, FF               +1,916.9    +1,915.2    +1,915.6
capture hold, SS                +13.7       +12.5       +22.0
capture hold, TT                +10.5       +10.4       +16.3
capture hold, FF                +7.9        +6.4        +8.7
hold, every mode and corner     +7.9        +0.3        +8.7
setup, func and mbist, SS       +92.9       +95.0       +92.7
tck skew in capture, SS         15.8        17.6        17.2
tck skew in capture, FF         26.6        26.1        26.1
==============================  ==========  ==========  ==========

The skew rows are ``make clock-skew`` (no derates, register and SRAM clock
pins), whose capture figures equal shift's pin for pin. R13's worst hold,
+8.7 ps, is the same path in func, shift and capture at FF: bank 6's
``wdata_q[37]`` into its macro's ``wd_in[37]``. At SS and TT the worst
capture hold is a crossing, ``u_stats.stat_activity`` into
``u_cdc.bus_stat_activity``. The crossings between clk_core, hclk and the
TAP are timed paths in capture, with no exception, and sign-off's
``crossings`` check passes in all four modes, with ``rst_n`` held at 1 by
case analysis in capture.

Hold buffers
------------

``make hold-classes`` on each routed database:

=========================================  ==============  ==========  ==========  ==========  ==========
class                                      binding scene   1.2 (R9)    R11         R12         R13
=========================================  ==============  ==========  ==========  ==========  ==========
register to register                       fast            691         1,516       809         810
crossing                                   shift_fast      716         612         395         408
scan link, two leaves                      fast            474         551         489         484
scan link, one leaf                        fast            343         242         218         204
scan link, first flop                      shift_fast      17          27          20          25
port inputs                                shift or        469         583         456         619
                                           capture_fast
SRAM input                                 fast            65          114         59          56
capture-only endpoints                     capture         --          0           0           0
total                                                      2,775       3,645       2,446       2,606
=========================================  ==============  ==========  ==========  ==========  ==========

No chain has an endpoint that capture alone binds. Shift already times the
functional inputs of the scan flops, whose data check the kit's scan flop
makes whatever ``SE`` holds, so capture adds no new hold endpoint to those
that shift and the flow's constraints time.

R11's 3,645 buffers came from the two repair steps: 2,375 after the tree and
1,270 on the global routes. The log of the second step shows 144 ends under
the 15 ps margin at the start, with the worst at +3.0 ps, and the repair
then added 1,270 buffers while its worst end stayed at +10.8 ps. The router's
hold repair pads ends that already meet the margin as well as those that
miss it. A trial from R11's tree with the second step kept to the ends that
miss added 126 buffers, and one with a 5 ps margin still added 1,325, so the
margin was not the cause. Another trial with capture's scenes replaced by
shift's added 1,271, so capture was not the cause either. With the repair
kept to the ends that miss in both steps (R12), the tree step added 2,272
and the route step 174. R13's input pad added 160 more, almost all on
ports.

What was traced of 1.2's growth
-------------------------------

The register-to-register and crossing buffers that grew in 1.2 were traced
on R11 and R13 from the hold-class table and sign-off's worst paths.

- Most sit on direct transfers between registers behind different clock
  gates: ``u_intake.next_mag`` into ``head_mag`` (581 buffers in R11),
  ``u_ratectl`` pair registers into the lanes' ``quant_q`` (237) and
  ``lambda_q`` (59), and ``cfg_new`` into ``cfg_run`` (97). Their clocks
  part near the root of the tree, above both gates, so the 5% early and late
  derates act on most of the insertion delay of both sides, and little of it
  is common path that the pessimism removal can credit. On R11's worst
  functional hold path, lane 5's ``er_lrate_sum[24]`` into ``lrate[24]``,
  the two clock pins are 5.2 ps apart without derates (``make
  clock-skew``), but sign-off's launch and capture clocks are 30.1 ps apart
  with them, and the common path, which ends at the tree's second level,
  gives back 7.8 ps. At FF that leaves 22.3 ps of skew against a Q-to-D
  path of 44.9 ps, and the margin of 15 ps and the uncertainty of 8 ps come
  on top. In 1.1, with no gates, neighbouring pipeline
  registers shared their leaves.
- The crossing buffers are on ``u_cdc.hold`` into ``cfg_pend`` and
  ``u_stats`` into ``u_cdc.bus_stat_*``, bound in shift at FF, where ``tck``
  reaches the two registers through the two trees, which part at the scan
  clock muxes. Without derates the two groups are 4 ps apart in capture at
  FF (R11), so here too the derates over the whole non-common insertion
  delay decide the count.
- The padding of the route step, above, added 1,270 buffers in R11 and is
  gone from R12 on. Whether it also added buffers in 1.2 was not measured,
  since 1.2's route log was not kept.

What was not done: the tree was not rebuilt to give gated neighbours more
common path, nor were the gates' groups compared with the pipeline's
transfers, so the derate cost of the gating stands. It is inside the limit.

Input hold in the flow and in sign-off
--------------------------------------

R12's +0.3 ps was on ``scan_in[4]`` into chain 4's first flop, in shift at
FF. The flow read the same routed path at +8.7 ps. Its port reference
register, from ``at_mean_arrival``, was taken in a session with both
corners loaded and arrived 6.9 ps later than the one that sign-off picks at
FF alone. ``constraints/ports.sdc`` now lowers every input's minimum delay by
``saq_input_hold_pad``, which only ``flow/timing_modes.tcl`` sets, to 10 ps
for the shift and capture scenes. In R13 the worst port input hold is no
longer the worst path, and sign-off's constraints are unchanged.

Capture simulation
------------------

``make capture-sim`` on R13's final netlist, 64 patterns from seed 1:

::

    patterns: 64 from seed 1; ce_q = 1 in all 8 banks in 32 of them, with we_q = 1 in 16
    registers off the chains: 68, unknown at the capture: 18 (TAP 6, asynchronously cleared register 2, synchronizer first stage 10)
    scan flops: 14038 on 16 chains; masked in some pattern: 293
    flop captures compared: 890466 of 898432
    64 passed, 0 failed

The 293 masked flops are 10 synchronizer second stages and 283 registers
that ``pix_ready`` and ``rec_valid`` reach. ``make capture-sim-bad`` fails
on each broken netlist:

::

    capture-sim fails on u_dispatch.u_pop_gate.u_cell with its test enable tied high: FAIL pattern 0: 13967 compared, 13 wrong (chain 5: 13)
    capture-sim fails on the 8 SRAM enables cut by scan_en instead of scan_mode, as in release 1.2: FAIL pattern 1: 13862 compared, 386 wrong
    capture-sim fails on chain 5: the flops at positions 100 and 300 exchanged: FAIL pattern 1: 13862 compared, 2 wrong (chain 5: 2)

The simulation takes about 20 s, and CI runs 8 patterns on the placed
netlist.

Other figures of R13
--------------------

=========================================  ===========  ===========
figure                                     R9, 1.2      R13, 1.3
=========================================  ===========  ===========
cells after synthesis                      65,046       64,560
cell area (um2)                            11,718       11,687
utilization, routed (sign-off)             52.7%        52.7%
SLVT share of routed cells                 10.1%        9.2%
wire length (um)                           904,698      813,619
logic power (mW), goal 25.0                16.46        16.87
clock, flops, other cells (mW)             4.01, 7.72,  4.54, 7.74,
                                           4.72         4.59
hold buffers on scan links, limit 1,611    834          713
clk_core skew, SS and FF (ps)              15.1, 14.9   13.8, 19.1
worst port skew (ps)                       16.4         16.7
static drop at 1.25x, VDD and VSS          1.19%,       1.72%,
                                           1.21%        1.51%
router violations                          0            0
=========================================  ===========  ===========

Logic power rose by 0.41 mW on the same workload and annotation, mostly in
the clock tree (0.53 mW), whose cause was not traced. The drop map is
``ir_VDD.png`` and ``ir_VSS.png`` (``make ir-map``), 1.2's beside it with
``_1.2`` in the names.

What was not run or not met
---------------------------

- The ``scan_en`` transition is not timed by sign-off, which holds it
  constant in every mode. The flow's constraints time it against clk_core:
  on R13's routed database the latest scan-enable pin settles 593.5 ps
  after the port at SS (flow session, extracted parasitics), against the
  5 ns that the protocol leaves.
- No capture pattern set was generated, and no stuck-at coverage was
  measured, since both need an ATPG tool that is not installed.
- The BIST run before scan that makes the SRAM outputs known is not
  simulated together with scan; the capture simulation sets the read words
  in the macro models.
- The control mutants stay exactly at their bar (14 of 20), with the same
  eight survivors as 1.2.
- The ECO steps in ``eco/`` were not run on the 1.3 database.
