Release 1.3 (R14)
=================

Release 1.3 is commit ``1b028d7``. R14 is ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of that commit, with an empty
``HOME``: synthesis, floorplan, placement, clock trees, routing with capture
among the repair modes, fill and the GDS merge, then the whole sign-off
command in four modes with its release bars, every own check with its
``-bad`` twin (the capture simulation of 64 patterns among them), and the
views. The run took 38.1 minutes at 8 threads.

The clone rebuilt R13's final DEF byte for byte (``sha256``
``adebea2f488d2989``) from the same synthesized netlist, so the ``record``
check compared every figure that R13 wrote into ``runs/signoff.csv``, and
all 17 held. ``signoff_R14.txt`` is the excerpt of its report. Its figures
equal R13's except the RTL simulation's time. Later commits change
documents and records only.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  grid         7 of 7 items passed, 62 s
    PASS  design       14 of 14 items passed, 83 s
    PASS  crossings    12 of 12 items passed, 286 s
    PASS  lvs          7 of 7 items passed, 325 s
    PASS  macros       7 of 7 items passed, 406 s
    PASS  equiv        6 of 6 items passed, 540 s
    PASS  parasitics   3 of 3 items passed, 598 s
    PASS  electrical   25 of 25 items passed, 599 s
    PASS  slack        90 of 90 items passed, 602 s
    PASS  corners      17 of 17 items passed, 602 s
    PASS  coverage     3 of 3 items passed, 677 s
    PASS  power        4 of 4 items passed, 678 s
    PASS  bench        17 of 17 items passed, 757 s
    PASS  gatesim      24 of 24 items passed, 1032 s
    PASS  rtl          7 of 7 items passed, 1053 s
    PASS  routing      5 of 5 items passed, 1090 s
    PASS  ir           2 of 2 items passed, 1113 s
    PASS  drc          3 of 3 items passed, 1284 s
    PASS  exceptions   3 of 3 items passed, 1446 s
    PASS  constrained  33 of 33 items passed, 1446 s
    PASS  clocks       32 of 32 items passed, 1446 s
    PASS  sdc          44 of 44 items passed, 1447 s
    PASS  mutants      2 of 2 items passed, 1504 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS guillemot_saq: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS M7 reservation: 16 bands of 4.8 um on 14.4 um, none of 2201 supply and 24714 signal boxes on M7 (83003 routed nets) in one
    PASS SLVT share: 6958 of 75382 cells, 9.2%, limit 25% (fill, decap and tap cells not counted)
    PASS VDD: 12.03 mV, 1.72% at 1.25x (9.63 mV measured) at clkbuf_leaf_38__4659_ on M1 (205.2, 150.4) um; 204718 nodes
    PASS VSS: 10.60 mV, 1.51% at 1.25x (8.48 mV measured) at clkbuf_leaf_11__4659_ on M1 (166.5, 143.6) um; 204718 nodes
    FAIL skew func SS clk_core: 13452 pins, 276.9 to 321.5 ps, spread 44.7 ps (limit 30), earliest u_gather.dist_sum[349]$_DFF_P_/CLK, latest u_intake.column_sum[39][2]$_DFF_P_/CLK
    FAIL skew capture SS tck: 14114 pins, 370.4 to 415.8 ps, spread 45.4 ps (limit 30), earliest u_ahb.g_segment[4].delta_min[4]$_SDFF_PP0_/CLK, latest u_intake.column_sum[39][2]$_DFF_P_/CLK
    PASS 713 hold buffers on scan links, at most 1611
    PASS 2606 hold buffers in all, at most 3000
    FAIL 5458 hold buffers in all, at most 3000
    PASS 75.6% of the flops are behind a clock gate, at least 65.0%
    PASS M7 bands: 16 bands of 4.8 um on 14.4 um from x = 4.8 um, 0.000 um2 of them under M7 obstructions
    PASS M7 between bands: 0.000 um2 of M7 between the bands left open
    PASS GDS top cell: guillemot_saq; 200 cells, 42 layers
    PASS GDS extent: 232.470 x 196.560 um from (0.000, 0.000), against the abstract's 232.470 x 196.560 um
    FAIL FF pixel input setup: 160 of 160 port edges differ by more than 5 ps, up to +55.7 ps at pix_data[1] fall
    FAIL FF record clock-to-output: 256 of 256 port edges differ by more than 5 ps, up to -83.2 ps at rec_data[125] rise
    FAIL FF AHB input hold: 65 of 68 port edges differ by more than 5 ps, up to -25.2 ps at haddr[10] fall
    FAIL SS pixel input setup: 93 of 160 port edges differ by more than 5 ps, up to +10.2 ps at pix_data[16] rise
    FAIL SS record clock-to-output: 256 of 256 port edges differ by more than 5 ps, up to -119.8 ps at rec_data[73] rise
    FAIL SS AHB input hold: 68 of 68 port edges differ by more than 5 ps, up to -28.3 ps at hwdata[0] fall

A release run allows nothing to be open, and no item failed. The rows of
``signoff/pending`` are the project's own open items and arguments for the
surviving mutants, under keys without a check, and the sign-off command
does not judge them.

Own checks
----------

Every own check and its ``-bad`` twin passed. Among them:

::

    64 passed, 0 failed                        (capture-sim, 293 flops masked, 890466 of 898432 captures compared)
    capture-sim fails on u_dispatch.u_pop_gate.u_cell with its test enable tied high: FAIL pattern 0: 13967 compared, 13 wrong (chain 5: 13)
    capture-sim fails on the 8 SRAM enables cut by scan_en instead of scan_mode, as in release 1.2: FAIL pattern 1: 13862 compared, 386 wrong
    capture-sim fails on chain 5: the flops at positions 100 and 300 exchanged: FAIL pattern 1: 13862 compared, 2 wrong (chain 5: 2)
    PASS 713 hold buffers on scan links, at most 1611
    PASS 2606 hold buffers in all, at most 3000
    PASS skew capture SS tck: 14114 pins, 360.6 to 377.8 ps, spread 17.2 ps (limit 30)
    PASS skew capture FF tck: 14114 pins, 226.0 to 252.0 ps, spread 26.1 ps (limit 30)
    IR MAP PASS: both rails within 3.0% at 1.25x

Figures
-------

====================================  ======================  ======================
figure                                1.2 (R10)               1.3 (R14)
====================================  ======================  ======================
logic power on the workload           16.46 mW                16.87 mW
power on the workload                 33.49 mW                33.90 mW
setup, func and mbist at SS           +97.0 ps                +92.7 ps
capture setup at SS                   not timed               +1,872.0 ps
capture hold at FF                    not timed               +8.7 ps
hold, worst over modes and corners    +4.3 ps (shift, FF)     +8.7 ps (func, shift
                                                              and capture, FF)
synthesized cells                     65,046                  64,560
hold buffers, scan links and all      834, 2,775              713, 2,606
die area                              45,694 um2              45,694 um2
static drop at 1.25 x, VDD and VSS    1.19%, 1.21%            1.72%, 1.51%
exceptions, sum of the bounds         25, 5.227 ns            30, 5.227 ns
====================================  ======================  ======================

The five exceptions more than in 1.2 came with the capture mode, first in
R11; which of capture's constraints sign-off counts among them was not
broken down. The sum of the bounds is unchanged.

Not run
-------

Pattern generation and stuck-at coverage need an ATPG tool that is not
installed. The ECO steps in ``eco/`` were not run on the 1.3 database.
Everything else that is still open is listed in the README and in
``signoff/pending``.
