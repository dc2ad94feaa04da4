Release 1.2 (R10)
=================

Release 1.2 is commit ``55d3a15``. R10 is ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of that commit, with an empty
``HOME``: synthesis, floorplan, placement, clock trees with the gates at
their flops' centroid and the chains by clock leaf, routing, fill and the
GDS merge, then the whole sign-off command with its release bars, every own
check with its ``-bad`` twin, and the views. The run took 29.5 minutes at 8
threads.

The clone rebuilt R9's final DEF byte for byte (``sha256``
``64d367dad9be2673``), so the ``record`` check compared every figure that
R9 wrote into ``runs/signoff.csv``, and all 17 held. ``signoff_R10.txt`` is
the excerpt of its report. Its figures equal R9's except the RTL
simulation's time.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  grid         7 of 7 items passed, 54 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 162 s
    PASS  lvs          7 of 7 items passed, 177 s
    PASS  macros       7 of 7 items passed, 180 s
    PASS  crossings    10 of 10 items passed, 214 s
    PASS  electrical   19 of 19 items passed, 346 s
    PASS  parasitics   3 of 3 items passed, 348 s
    PASS  slack        69 of 69 items passed, 350 s
    PASS  corners      14 of 14 items passed, 350 s
    PASS  coverage     3 of 3 items passed, 386 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  routing      5 of 5 items passed, 720 s
    PASS  bench        17 of 17 items passed, 738 s
    PASS  constrained  26 of 26 items passed, 833 s
    PASS  exceptions   3 of 3 items passed, 833 s
    PASS  clocks       27 of 27 items passed, 833 s
    PASS  sdc          34 of 34 items passed, 833 s
    PASS  ir           2 of 2 items passed, 857 s
    PASS  rtl          7 of 7 items passed, 953 s
    PASS  gatesim      24 of 24 items passed, 982 s
    PASS  drc          3 of 3 items passed, 1062 s
    PASS  mutants      2 of 2 items passed, 1192 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS guillemot_saq: 30 passed; not applicable: frozen, antenna, levels, faults

A release run allows nothing to be open, and no item failed. The rows of
``signoff/pending`` are the project's own open items and arguments for the
surviving mutants, under keys without a check, and the sign-off command
does not judge them.

Figures
-------

====================================  ===================  ===================
figure                                1.1 (R7)             1.2 (R10)
====================================  ===================  ===================
logic power on the workload           33.03 mW             16.46 mW
power on the workload                 50.06 mW             33.49 mW
setup, func and mbist at SS           +95.0 ps             +97.0 ps
hold, worst over modes and corners    +9.6 ps (shift, FF)  +4.3 ps (shift, FF)
synthesized cells                     75,762               65,046
placed cells                          88,667               77,618
flops behind a clock gate             0                    75.6%
hold buffers on scan links            3,222                834
die area                              45,694 um2           45,694 um2
static drop at 1.25 x, VDD and VSS    2.13%, 2.13%         1.19%, 1.21%
exceptions, sum of the bounds         25, 5.227 ns         25, 5.227 ns
port skew, clk_core at SS             14.0 ps              6.1 ps
mutants, all and control draw         96.7% and 95%        93.3% and 70.0%
coverage, lines and branches          100%, 99.6%          100%, 99.6%
====================================  ===================  ===================

The 1.1 figures are R7's, which equal R6's; its scan-link hold buffers come
from ``make hold-classes`` on the database that 1.1 kept from 1.0
(``gating.rst``).

Own checks and views
--------------------

Every own check passed and failed on its broken inputs: ``check-routed``,
``scan-sim`` (16 of 16 chains), ``reset-sim``, ``ir-map``, ``clock-skew``
(clk_core 15.1 ps at SS and 14.9 ps at FF), ``hold-classes`` (834 buffers on
scan links, at most 1,611), ``gated-share`` (75.6%), ``power-table`` (class
totals within 0.00% of the report; no earlier run was kept in the clone, so
the table stood alone) and ``views`` (every compared model edge within 5 ps
of the block at SS, TT and FF; abstract, GDS, SPEF and SDC read back; the
abstract equal to 1.1's in outline, pins, pin order and the M7 to M9
obstructions), each with its ``-bad`` twin.

Not run or not judged
---------------------

- ``antenna``, ``levels``, ``faults`` and ``frozen`` had nothing to judge.
- Sign-off's DRC ran the flow's deck on 96 of the die's 480 windows of
  10 um; ASAP7 has no LVS deck, so ``lvs`` traced metal and vias to the
  cells' pins and extracted no device.
- The SRAMs are black boxes in DRC and LVS, and their timing and power come
  from a typical-only view, so those figures are estimates.
- The three SPEF views are one extraction.
- Scan capture is neither timed nor simulated; shift is.
- The runs of ``tb/gating_tb.sv`` are not part of the sign-off command;
  ``make test`` runs them.
- The ECO steps in ``eco/`` did not run on the 1.2 database.
