Release 1.2: clock gating and scan-link recovery, R8 and R9
============================================================

Release 1.2 gates the clocks of the held registers and orders the scan
chains by clock leaf, with the function, pins, outline, grid and M7 bands of
release 1.1. Unlike 1.1, which was an ECO on the routed 1.0 database, 1.2 is
a new layout from synthesis on: the gated RTL (``2783ad9``), and the flow
changes of ``b2cd38b``, which place each clock gate at the centroid of its
flops before the tree is built, build the tree to 15 ps, and stitch the
chains again by leaf once the tree stands.

R8 was ``make final`` at 8 threads on ``d39bc02`` with the flow changes in
the working tree, followed by a whole sign-off run. Every check passed but
``record``, which still held the figures of release 1.0 (R4), so R8 ended
``SIGNOFF FAIL`` on that check alone: 5 of its 16 figures (power, cells,
cell area, wire length, excepted endpoints) had moved, as the gating means
them to, and ``logic_power_mw`` was not recorded at all. R9 is ``make
signoff SIGNOFF_ARGS=--record`` on ``e18ee07``, whose layout inputs equal
R8's, so it reused R8's layout and ran the sign-off command, every own check
and the views. It ended ``SIGNOFF PASS`` with 29 checks passed and wrote
``signoff.csv`` anew (``signoff_R9.txt``). The release run must hold these
figures.

Release 1.1's figures below are R6's. R6's database was rebuilt at
``d67bb6b`` for this record (``make final`` and the ECO stages, 4 threads),
and a sign-off run of its ``power`` check alone repeated R6's 50.06 mW
exactly, so the power table by unit compares like with like. The hold-buffer
classes of 1.1 come from ``make hold-classes``, with this commit's scripts,
on the 1.0 database rebuilt at ``d67bb6b``, whose clock trees and chains the
1.1 ECO kept.

Power
-----

The sustained workload, its annotation (100% of pins) and the TT corner are
those of R6. ``power_R9.txt`` holds the whole table by unit (``make
power-table``, whose class totals agree with both runs' reports to 0.00%).

=======================  ===========  ===========  ==========
figure (mW)              R6, 1.1      R9, 1.2      change
=======================  ===========  ===========  ==========
clock tree               8.51         4.01         -4.50
flops (sequential)       20.08        7.72         -12.36
other cells              4.44         4.72         +0.29
logic (goal 25.0)        33.03        16.46        -16.57
SRAMs                    17.03        17.03        0
total                    50.06        33.49        -16.57
=======================  ===========  ===========  ==========

By unit, the intake fell from 5.20 to 1.17 mW, the predictor from 3.72 to
0.19 mW and the rate controller from 1.97 to 0.08 mW, since nearly all their
flops sit behind closed gates. The lanes, which load in every cycle, fell
only from 7.62 to 7.01 mW in all. The tree and repair cells fell from 9.15
to 4.67 mW, because the leaves behind a closed gate stop. The other cells
rose by 0.29 mW, and the gather alone by 0.39 mW, a cause that was not
traced. The specification's estimate was 15.5 mW.

Cells, timing and hold
----------------------

=================================================  ===========  ===========
figure                                             R6, 1.1      R9, 1.2
=================================================  ===========  ===========
cells after synthesis (sign-off ``synth_cells``)   75,762       65,046
placed cells                                       88,667       77,618
cell area (um2)                                    12,854       11,718
utilization, routed                                55.3%        52.7%
SLVT share of routed cells (``check-routed``)      7.3%         10.1%
flops behind a clock gate (``gated-share``)        0            75.6%
clock gates (ICG cells)                            8            104
wire length (um)                                   1,009,940    904,698
setup at SS, func and mbist (ps)                   +95.0        +97.0
worst gating check, setup at SS (ps)               --           +190.8
worst gating check, hold (ps)                      --           +68.9
hold, functional, worst corner (ps)                +12.1        +13.2
hold, all modes and corners (ps)                   +9.6         +4.3
clk_core skew at register and SRAM pins, SS (ps)   --           15.1
port skew, clk_core at SS (ps)                     14.0         6.1
router violations                                  0            0
=================================================  ===========  ===========

The worst gating check is the intake's head gate (855 flops) at SS, from
``u_dispatch.coef[0]``; all 104 gates are timed in every mode and corner
(208 checks a corner in func and mbist, 234 in shift). The worst hold is
+4.3 ps in shift mode at FF, 5.3 ps less than 1.1's. ``make clock-skew``
gives a clk_core spread of 15.1 ps at SS and 14.9 ps at FF, with the gated
pins' mean arrival 0.6 ps from the free pins' at SS. The tree builder saw
9.5 ps at CTS, and routing added the rest.

::

    [INFO FLW-9302] Clock gates: 104 moved to the centroid of their clock pins, by 39.7 um on average and 258.1 um at most.
    [INFO FLW-9407] Scan links: 13200 of 14022 join flops on one clock leaf (94.1%), 51180 um between flop centres; 18 buffers of the old links removed.

Hold buffers by class, on the routed databases (``make hold-classes``):

=========================================  ==============  ===========  ===========
class                                      binding scene   1.1          1.2
=========================================  ==============  ===========  ===========
scan link, two leaves                      fast            2,411        474
scan link, one leaf                        fast            793          343
scan link, first flop                      shift_fast      18           17
crossing                                   shift_fast      417          716
register to register                       fast, shift     96           691
port inputs (pixels, rate target, AHB,     shift_fast      489          469
TAP, ``rec_ready``)
SRAM input                                 fast            5            65
clock gate enable                          --              --           0
total                                                      4,229        2,775
=========================================  ==============  ===========  ===========

Scan links now carry 834 hold buffers, against 3,222 in 1.1 and a limit of
1,611. Two classes grew, register to register (96 to 691) and the
crossings (417 to 716). Their causes were not traced for this record. None
of these buffers sits on a setup path within 60 ps of the clock, and the
total still fell by 1,454.

What was not run or not met
---------------------------

- R8 failed ``record``, as described above; R9 renewed the figures.
- The control mutants stand at 14 of 20 (70.0%), exactly the bar, against
  19 of 20 in 1.1, because the draw now falls on the new enables. Two of
  the six survivors are caught by runs of ``tb/gating_tb.sv``, which the
  sign-off command does not run, and the other four and the all-draw
  survivor in the intake are argued equivalent in ``signoff/pending``.
- The hold slack of +4.3 ps in shift mode is positive but half of 1.1's.
- The power is measured on a run without cell delays (no glitch power), and
  the SRAMs' share rests on their typical-only view.
- Scan capture is neither timed nor simulated, as in 1.1.
- The 1.1 hold classes were taken on the 1.0 database that the ECO kept,
  not on the ECO's own, so the 1.1 ECO's few added buffers are not in
  them.
