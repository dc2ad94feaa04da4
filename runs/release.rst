Release 1.0 (R5)
================

Release 1.0 is commit ``3231e11``. R5 is ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of that commit: synthesis, layout
to GDS, the whole sign-off command with its release bars, then the project's
own checks and the hand-off views. The run took 57 minutes at 8 threads.

The clone rebuilt the layout of R4. Its final DEF is byte for byte R4's
(``sha256`` ``4cbc34bdfe493cac``), and so are the sign-off figures that
``runs/signoff.csv`` holds, which the ``record`` check compared.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  size         2 of 2 items passed, 64 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  design       14 of 14 items passed, 102 s
    PASS  grid         7 of 7 items passed, 103 s
    PASS  equiv        6 of 6 items passed, 211 s
    PASS  crossings    10 of 10 items passed, 246 s
    PASS  lvs          7 of 7 items passed, 578 s
    PASS  macros       7 of 7 items passed, 641 s
    PASS  bench        15 of 15 items passed, 676 s
    PASS  parasitics   3 of 3 items passed, 859 s
    PASS  electrical   19 of 19 items passed, 860 s
    PASS  slack        69 of 69 items passed, 864 s
    PASS  corners      14 of 14 items passed, 864 s
    PASS  power        4 of 4 items passed, 968 s
    PASS  coverage     3 of 3 items passed, 1040 s
    PASS  rtl          7 of 7 items passed, 1496 s
    PASS  ir           2 of 2 items passed, 1590 s
    PASS  constrained  26 of 26 items passed, 1796 s
    PASS  exceptions   3 of 3 items passed, 1796 s
    PASS  clocks       27 of 27 items passed, 1796 s
    PASS  sdc          34 of 34 items passed, 1797 s
    PASS  routing      5 of 5 items passed, 1844 s
    PASS  gatesim      20 of 20 items passed, 1872 s
    PASS  drc          3 of 3 items passed, 2180 s
    PASS  mutants      2 of 2 items passed, 2272 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS guillemot_saq: 30 passed; not applicable: frozen, antenna, levels, faults

A release run allows nothing to be open: a failed item that a row of
``signoff/pending`` names still fails. None did. The rows of
``signoff/pending`` are the project's own open items, under keys without a
check, and the sign-off command does not judge them.

Figures
-------

=====================================  ======================================
figure                                 R5 (equal to R4)
=====================================  ======================================
setup, func and mbist at SS            +95.0 ps
hold, worst over modes and corners     +8.2 ps (shift mode, FF)
synthesized cells                      75,108
placed cells, utilization              87,827, 55.1%
die area                               45,694 um2 (goal at most 45,700)
power on the sustained workload        50.0 mW, 17.0 mW of it SRAM
static drop at measured power          1.70% (11.92 mV), worst rail
static drop at 1.25 times              VDD 2.12%, VSS 2.13%
exceptions, sum of the bounds          25, 5.227 ns (0.909 + 1.818 + 2.5)
crossings                              386
port skew                              13.8 ps
mutants, coverage                      96.7% and 95%; 100% lines, 99.6%
                                       branches
=====================================  ======================================

``signoff_R5.txt`` is the report's excerpt. Its figures equal R4's but for
the simulator's run time. The GDS file's digest differs from R4's
(``7c41f36824d7b4bd`` against ``65516888cb684765``) although the DEF is
equal; the two GDS files were not compared further, and ``drc`` and ``lvs``
passed on both.

Own checks and views
--------------------

Every own check passed and failed on its broken inputs:
``check-routed`` (frozen outline, 54.73% routed utilization against 56%,
SLVT 6.6%, pins, SRAMs, the M7 bands), ``scan-sim`` (16 of 16 chains),
``reset-sim``, ``ir-map`` (VDD 2.12%, VSS 2.13% at 1.25 times, limit 3%)
and ``views`` (every compared model edge within 0.3 ps of the block at SS,
TT and FF, limit 5 ps; abstract, GDS, SPEF and SDC read back), each with its
``-bad`` twin. ``ir_VDD_1.0.png``, ``ir_VSS_1.0.png``, ``ir_map_1.0.txt`` and
``views_1.0.txt`` are R5's, and equal to R4's.

Views built
-----------

``make views`` wrote these into ``build/views/`` of the clone, read each one
back and compared the timing models with the block's own timing
(``runs/views_1.0.txt`` is R5's excerpt):

- ``guillemot_saq.gds``, the signed-off GDS with fill;
- ``guillemot_saq.lef``, the abstract with the 16 M7 bands open and M7
  blocked between them;
- ``guillemot_saq_ss.lib``, ``guillemot_saq_tt.lib``,
  ``guillemot_saq_ff.lib``, one session each;
- ``guillemot_saq.v``, the final netlist;
- ``guillemot_saq_ss.spef``, ``guillemot_saq_tt.spef``,
  ``guillemot_saq_ff.spef``;
- ``guillemot_saq_func.sdc``, ``guillemot_saq_mbist.sdc``,
  ``guillemot_saq_shift.sdc``.

Not run or not judged
---------------------

- ``frozen``, ``antenna``, ``levels`` and ``faults`` had nothing to judge:
  the configuration freezes nothing, ASAP7 has no antenna rules, the block
  has no hardened sub-block, and no ``[[fault]]`` is listed.
- Sign-off's DRC ran the flow's deck on 96 of the die's 480 windows of
  10 um, as it draws them; ASAP7 has no LVS deck, so ``lvs`` traced metal
  and vias to the cells' pins and extracted no device.
- The SRAMs are black boxes in DRC and LVS, and their timing and power come
  from a typical-only view, so those figures are estimates.
- The three SPEF views are one extraction, since the platform has one set
  of extraction rules.
- Scan capture is neither timed nor simulated; shift is.
- The crossing check verifies structure only; the ``trst_n`` entry is
  listed with a reason and not verified.
