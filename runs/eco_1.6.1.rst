Release 1.6.1: the zero-target hold as a metal-only ECO
=======================================================

Release 1.6.1 holds the deltas of a superblock whose compared target
``target_sb`` is zero, and its record's ``action`` is then 0. The change
stands as patches in ``eco/`` (specification and interface, model, RTL and
testbench), applied to a copy of the sources under ``build/eco/src``, so
that ``rtl/`` still builds 1.6. ``make eco`` builds it on the routed 1.6
database of R22 with every cell in its place. The figures here are those of
R22 (``make signoff --record`` on ``e52dea3``), which signed off 1.6 and then
this ECO at its own level.

Function
--------

The patched bench passed 13 runs in R22, the new ``+test=zero_target``
among them. Sign-off takes at most twelve runs, and its ``design`` check of
the ECO level failed on the thirteenth, so from ``4f5ce0d`` the patched
design file runs the zero-target cases after the rate run as one run,
``+test=rate_zero_target``, which passes every case. The cases are a zero target after moving deltas, target 1 and 2^31 right after
zero, a zero target with a commit landing in the frame's last superblock and
across ``pix_sof``, a zero target in the first superblock after ``rst_n``,
``hresetn`` and ``trst_n``, every single-bit target, and a sweep of target
changes around the cycle where ``target_sb`` loads. On the unpatched 1.6 RTL
that run fails with 60 errors. The patched model passes its 59 tests and
``make eco-equiv`` proves the patched synthesis equal to the patched RTL.

Nothing functional can tell whether ``band_below`` is cleared: with a zero
target ``band_low`` is the negative band, so ``band_below`` is never set.
A probe mutant without that clear survives the bench, and the clear stays,
since the rule states both flags.

Steps
-----

======================  =======  ===================================================
step                    time     what it does
======================  =======  ===================================================
``eco-src``, synthesis  1 min    copy and patches, synthesis of the patched copy
1 change                2 s      finds ``target_sb`` and the band registers by query,
                                 takes the nearest free spares, moves five revision bits
2 route                 6 s      incremental global route of the touched nets, detailed
                                 route, 0 violations
3 final                 19 s     the flow's final stage (reports, abstract, GDS merge)
                                 and the timing of the new paths
======================  =======  ===================================================

The times come from the stamps of the ECO's build at 6 threads.

Change
------

The ``target_sb`` registers are scan flops with a QN output only, so eight
NAND4s, each over the QN of four bits that lie near each other, are high for
any set bit of their four. Two NOR4s beside them give the two halves' zero,
and an AND2 the target's. A first version gated each band register's D
input with the nonzero flag. On a trial of the 1.6 layout that took the
stage 7 compare paths to +66.9 ps, because the nearest free AND2s stood up
to 40 um away, and the detect's NOR4 drove 40 um at a 494 ps edge. The band
registers are scan flops, so the clear now goes through their scan mux: SE
is ``scan_en`` or zero, and SI is ``scan_en`` and the chain's link. In
functional mode a zero target loads 0 and any other target loads D; shift is
as before, and the compare paths keep their delay.

=============================  =====  ======  ===========================
function                       cells  groups  distance from the target
                                              point (um)
=============================  =====  ======  ===========================
NAND4xp25, any bit of four     8      8       9.7 to 44.8
NOR4xp25, half zero            2      2       8.3, 16.1
AND2x2, target zero            1      1       15.3
OR2x2, SE of the band regs     1      1       0.3
BUFx4, SE of each half         2      2       10.0, 19.8
AND2x2, SI gate                7      7       23.4 to 40.8
NAND2xp5 and INVx2, SI gate    9 + 9  9       8.4 to 46.2
=============================  =====  ======  ===========================

39 spares from 11 groups, all in the logic band over the decision and rate
controller (``runs/spares.png``, ``build/eco/layout/1_change.rpt``). The
ECO moved ``ID[12]`` to its TIEHI and ``IDCODE[31:28]`` from 0111 to 1000,
and ``make eco-revision-cells`` reads 0x1 and 0x8. 111 nets were rerouted,
67 of them with wires removed first; the router left 0 violations and no
clock net on M7 (``make clock-m7`` on the ECO DEF).

Timing of the new paths
-----------------------

From ``eco/timing.tcl`` on the final wires with the flow's constraints:

=========================================  ============  ============
path                                       setup at SS   hold at FF
=========================================  ============  ============
``target_sb`` to a band register's SE      +231.0 ps     +80.3 ps
band register D (the compare), worst       +117.4 ps
worst of the layout                        +90.8 ps      +11.3 ps
=========================================  ============  ============

The longest detect path runs from ``target_sb[8]`` through a NAND4 (103 ps),
a NOR4 (157 ps), the AND2, the OR2 and a BUFx4 to SE at 808 ps, against
1,039 ps required. No net of the layout breaks a slew or load limit in that
report.

Sign-off
--------

R22 signed off this ECO at its own level (``signoff_R22_eco.txt``): 29
checks passed and ``design`` failed on its bench count, as above.

::

    FAIL  design       13 of 14 items passed, 120 s
            fail bench/runs: 13 runs (at most 12)
    PASS  frozen       4 of 4 items passed, 138 s
    PASS  equiv        6 of 6 items passed, 144 s
    PASS  electrical   25 of 25 items passed, 434 s
    PASS  slack        90 of 90 items passed, 439 s
    PASS  rtl          7 of 7 items passed, 974 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF FAIL guillemot_saq_eco (not signed off): 29 passed; failed: design; not applicable: antenna, levels, faults, record

The goals held ``cells_added``, ``cells_removed``, ``cells_resized`` and
``cells_moved`` at 0 each.

============================  ==============  ==============
figure                        1.6 (R22)       1.6.1 (R22)
============================  ==============  ==============
setup at SS, func and mbist   +98.4 ps        +98.4 ps
hold, worst                   +8.7 ps         +8.9 ps
capture setup, hold at FF     +1,876.2, +8.7  +1,876.8, +8.9
clock power                   3.39 mW         3.39 mW
logic power                   15.82 mW        15.82 mW
mean clk_core arrival at SS   239.8 ps        240.0 ps
port skew                     11.6 ps         11.4 ps
drop at 1.25 x, VDD / VSS     7.87 / 7.25 mV  7.87 / 7.25 mV
synthesized cells             64,612          64,884 (patched copy)
nets rerouted                                 112
============================  ==============  ==============

The release run R23 signs off both levels again (``release_1.6.rst``).
