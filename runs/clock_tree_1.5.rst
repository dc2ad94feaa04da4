Release 1.5: clock trees by design, the replay, trials, R19 and R20
=====================================================================

Release 1.5 keeps 1.4's function, pins, outline, grid and constraints, and
designs the clock trees (specification, Clock trees and repair). The tree
builder builds clk_core and hclk from twelve named SLVT buffer sizes without
its timing-driven skew, and ``flow/tck_tree.tcl`` builds tck: a trunk to the
scan clock muxes, the TAP's leaves, and delays on the branches into
``u_hclk_mux``, to the TAP and to the TAP's falling-edge register, each
fitted at SS and FF together. Only the IDs change in the RTL (``121ce1d``),
which ``make equiv-release`` proves against 1.4's RTL at ``27bf492``.

Replay of R17
-------------

R17's placed database was rebuilt from ``27bf492`` in a clone of its own
(R18's build) and run through the tree stage with 1.4's settings. The new
checks were then run on that tree stage and on the routed database:

- ``make clock-skew`` fails tck in shift and capture at FF, 27.1 ps against
  the new 25 ps, from ``u_cdc.u_status_sync.stage1[1]`` (hclk part, 240.5
  ps) to bank 6's ``wdata_q[4]`` (clk_core part, 267.6 ps). The parts at FF
  have means of 260.4 ps (TAP), 255.4 ps (clk_core) and 245.3 ps (hclk), so
  hclk sits about 10 ps early, and the TAP's band is 18.7 ps, set by
  ``u_tap.tdo`` behind its inverter. At SS the parts lie within 7 ps.
- ``make clock-cells`` fails: 1,449 buffers and inverters on clock nets
  against 1,000, 485 of them LVT and 277 SLVT cells outside the family.
- After the tree stage the replay had 2,210 hold buffers (476 on the
  crossings, 456 on scan links between leaves, 346 on ``pix_data``, 311
  register to register), and 2,333 once routed.
- The mean clk_core arrival at SS reads 286.9 ps on ``make clock-skew``,
  where sign-off's ``clock_arrival`` figure of the same layout is 281.8 ps.

Trials
------

The choices were made at the tree stage on the 1.5 placement, each trial a
copy of the sources with one change, and the promising ones were routed.
These trials ran on intermediate versions of the scripts and were not kept.

=====================================  ==============  ==================  ===========  =============================================
trial                                  clk_core/hclk   clk_core latency,   hold after   outcome
                                       buffers         tree stage (ps)     tree stage
=====================================  ==============  ==================  ===========  =============================================
1.4's settings                         708 / 145       244.0 to 254.0      2,164        the builder chose SLVT by itself this time
R16's list, 12 buffer and 9 inverter   1,071 / 113     268.8 to 288.4      2,154
six buffer sizes, BUFx24 root          1,027 / 96      330.3 to 339.7      3,387        hold -18.9 ps after repair
the 12 buffer sizes, named             723 / 95        283.0 to 291.6      2,955        the builder's TAP balance cost tck hold
SLVT library named                     1,219 / 97      291.1 to 297.6      2,167
root and tree buffer named             1,042 / 79      315.1 to 329.6      3,387
BUFx10 alone                           1,014 / 112     307.5 to 319.6      2,265
12 sizes, tck built by the flow        726 / 95        266.0 to 277.3      2,385        routed: tck 48.3 ps at SS, 2,650 hold buffers
the same, -max_skew 25                 732 / 53        245.8 to 258.5      2,131        routed: tck 28.2 ps at FF, 2,342 hold buffers
the same, -no_timing                   711 / 92        278.0 to 290.3      2,097        routed: tck 29.3 ps at SS, 2,284 hold buffers
=====================================  ==============  ==================  ===========  =============================================

Naming the family alone (the first seven rows) gave trees 20 to 90 ps later
than the builder's own choice on the same placement, which it made with a
deep tree joined in twos to fours (CTS-0995) that it did not build from a
list. Leaving tck out of the builder took about 17 ps off the clk_core tree
built from the same list. The builder's timing-driven
mode spent skew on data paths, and without it the tree stage left 288 fewer
hold buffers for the same skew, at 12 ps more latency.

The first versions of ``flow/tck_tree.tcl`` sized each delay from one trial
chain and missed by up to 130 ps, because the cells load each other and the
trunk, and a spanned cell's delay depends on the cell it drives. Pairs of
spanned cells, every built chain measured, and a least-squares fit of the two
types over all of them brought each part within 1.5 to 3.8 ps at the tree
stage. Two routed trials then failed tck's 25 ps: ``u_tap.tdo`` came 41 ps
after the TAP's other registers at SS on a leaf of its own, and 20 ps before
them once its inverter was moved up the TAP's chain. The chain's cells pass
the falling edge of tck later than the rising one (about 1.5 ps a cell at SS
once routed, and 0.3 ps at FF), so no one chain serves both edges, and the
falling-edge register now has a chain of its own. A trial whose delays were
sized on the flow's own scenes stopped at the tree stage: the flow's
constraints hold ``scan_mode`` at 0, so tck does not reach the muxed
registers there.

R19
---

R19 is ``make signoff`` with ``--record`` on ``623a24c``, the design with
the falling-edge branch. At the tree stage tck's parts came within 3.3 ps of
clk_core's mean (FLW-9508):

::

  tck: hclk delay of 0 pairs of BUFx16f_ASAP7_75t_SL and 8 BUFx2_ASAP7_75t_SL, 3.3 ps from clk_core's mean at worst.
  tck: tap delay of 2 pairs of BUFx16f_ASAP7_75t_SL and 16 BUFx2_ASAP7_75t_SL, 1.5 ps from clk_core's mean at worst.
  tck: fall delay of 4 pairs of BUFx16f_ASAP7_75t_SL and 9 BUFx2_ASAP7_75t_SL, 3.3 ps from clk_core's mean at worst.

Sign-off passed with 29 checks: clock power 3.44 mW, logic power 15.86 mW,
mean clk_core arrival at SS 276.4 ps, setup +106.6 ps, hold +4.3 ps. Routed,
tck spread 18.1 ps at SS and 16.9 ps at FF in shift and capture, with the
TAP's band (5.7 and 4.0 ps) and hclk's (7.1 and 6.2 ps) inside clk_core's;
2,205 hold buffers, 756 on scan links; 857 clock cells, all of the family.
Every own check passed but ``clock-cells-bad``, whose LVT copy could not swap
a tck cell that the flow keeps from repair; the copy now clears that keep
first (``cd4a8c8``). The plan's review then found that repair had swapped
the scan clock muxes to SLVT after the tck delays were fitted, which moved
clk_core 3.7 ps at SS against them, and that no script held the mean
arrival or bounded the fits (P2 to P4 in ``doc/design_review.rst``). R19's
figures stand as a record and not as the release.

R20
---

R20 is ``make signoff`` with ``--record`` on ``f33f47f``: the muxes at SLVT
before the trees and kept, a 5 ps bound on each fit, the parts reported
after repair, ``make clock-skew`` holding the mean arrival and ``make
ir-map`` each rail's drop. The fits were those of R19. After repair the
parts stood apart by up to 6.3 ps (FLW-9518), since legalization spreads the
stacked delay cells:

::

  tck at SS after repair: clk_core 405.2, hclk 403.9, TAP 411.5, falling-edge registers 405.6 ps.
  tck at FF after repair: clk_core 256.5, hclk 254.0, TAP 258.5, falling-edge registers 260.0 ps.

Global routing had a total overflow of 66 (at most 4 on an edge), its
tightest spot at the mouth of the east channel at 104%, and repair there
added 276 hold buffers; the router left 0 violations. Sign-off passed with
29 checks and wrote ``signoff.csv`` anew (``signoff_R20.txt``), and every own
check and its bad twin passed, the views among them. From ``make
clock-skew``:

::

  PASS mean func SS clk_core: 284.0 ps (limit 286.9)
  PASS skew shift FF tck: 14114 pins, 259.8 to 276.5 ps, mean 267.4 ps, spread 16.7 ps (limit 25)
    part TAP: 53 pins, 263.3 to 267.4 ps, mean 264.6 ps, spread 4.1 ps
    part clk_core: 13452 pins, 259.8 to 276.5 ps, mean 267.5 ps, spread 16.7 ps
    part hclk: 609 pins, 263.5 to 268.6 ps, mean 266.1 ps, spread 5.1 ps

================================  ============  ============  ============  ================
figure                            R17 (1.4)     R19           R20           plan
================================  ============  ============  ============  ================
clock power (mW)                  4.24          3.44          3.44          3.5
logic power (mW)                  16.61         15.86         15.85         15.8 to 16.0
cells the flow puts on clocks     1,449         857           857           857
mean clk_core arrival, SS (ps)    281.8         276.4         276.2         276 to 279
tck spread, shift SS / FF (ps)    18.9 / 27.1   18.1 / 16.9   18.1 / 16.7   18 / 17
clk_core spread, SS / FF (ps)     18.9 / 21.5   18.1 / 16.9   18.1 / 16.7   18 / 17
hold buffers, all / scan links    2,333 / 796   2,205 / 756   2,228 / 771   2,268 / 798
``hold`` to ``cfg_pend``          389           205           198           210
setup, func and mbist, SS (ps)    +107.3        +106.6        +94.9         +93 to +100
hold, every mode and corner (ps)  +8.5          +4.3          +6.1
VDD / VSS drop at 1.25 x (mV)     8.51 / 7.32   7.88 / 7.26   7.88 / 7.26   8.3 / 7.2
SLVT share                        9.3%          9.8%          10.1%
routed utilization                54.81%        54.53%        54.45%
clock nets with wire on M7        167           60            60            none
================================  ============  ============  ============  ================

The mean arrival and the power are sign-off's, the spreads, hold classes,
drop and utilization the project's checks, and the M7 count a read of the
final DEF. ``make scan-en-settle`` gives 519.0 ps at SS and 288.6 ps at FF
from the ``scan_en`` port to the latest scan-enable pin. Clock power fell by
0.80 mW, all of it in the clock class (``power_R20.txt``).

Not run or not met
------------------

- No clock net is to run on M7. Three tries left 80, 60 and 60 clock nets
  there: global routing's clock range alone, the router's per-net ranges on
  every net of the trees (``tools/clock_layers.tcl``), and those with a
  length bound that routes clock nets first. The router keeps the ranges
  only as far as it can. In R20 the M7 wire lies on the free tracks between
  the top's bands, none in a band.
- The TAP's mean after repair is reported at the tree stage and not bounded
  there; only the routed spread is checked.
- The trials ran on intermediate scripts and were not kept; their figures
  come from their logs and the project's checks at the time.
- DRC ran on sign-off's windows only, as in earlier releases.
