Release 1.1 (R7)
================

Release 1.1 is commit ``d67bb6b``. R7 is ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of that commit, with an empty
``HOME``: release 1.0's synthesis and layout to GDS, release 1.1's ECO on
that routed database (``make eco``), then for each release the whole
sign-off command with its release bars and the project's own checks and
views. The run took 2 hours and 9 minutes (128.8 min) at 8 threads.

The clone rebuilt both layouts. Its 1.0 final DEF is byte for byte R4's and
R5's (``sha256`` ``4cbc34bdfe493cac``), and its ECO final DEF is byte for
byte R6's (``91b3585802b0fba6``), so the ``record`` check of each
configuration compared the figures of ``runs/signoff.csv``.

Verdicts
--------

Release 1.0, ``signoff/guillemot_saq.toml``:

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 64 s
    PASS  placement    4 of 4 items passed, 70 s
    PASS  structure    7 of 7 items passed, 85 s
    PASS  grid         7 of 7 items passed, 105 s
    PASS  design       14 of 14 items passed, 109 s
    PASS  crossings    10 of 10 items passed, 246 s
    PASS  equiv        6 of 6 items passed, 386 s
    PASS  coverage     3 of 3 items passed, 487 s
    PASS  lvs          7 of 7 items passed, 586 s
    PASS  bench        15 of 15 items passed, 590 s
    PASS  macros       7 of 7 items passed, 812 s
    PASS  parasitics   3 of 3 items passed, 992 s
    PASS  electrical   19 of 19 items passed, 993 s
    PASS  slack        69 of 69 items passed, 997 s
    PASS  corners      14 of 14 items passed, 997 s
    PASS  rtl          7 of 7 items passed, 1091 s
    PASS  power        4 of 4 items passed, 1274 s
    PASS  routing      5 of 5 items passed, 1323 s
    PASS  gatesim      20 of 20 items passed, 1656 s
    PASS  ir           2 of 2 items passed, 1688 s
    PASS  exceptions   3 of 3 items passed, 1930 s
    PASS  constrained  26 of 26 items passed, 1930 s
    PASS  clocks       27 of 27 items passed, 1931 s
    PASS  sdc          34 of 34 items passed, 1932 s
    PASS  drc          3 of 3 items passed, 2364 s
    PASS  mutants      2 of 2 items passed, 2477 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS guillemot_saq: 30 passed; not applicable: frozen, antenna, levels, faults

Release 1.1, ``signoff/guillemot_saq_eco.toml``:

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 116 s
    PASS  size         2 of 2 items passed, 120 s
    PASS  structure    7 of 7 items passed, 135 s
    PASS  grid         7 of 7 items passed, 142 s
    PASS  design       14 of 14 items passed, 200 s
    PASS  frozen       7 of 7 items passed, 414 s
    PASS  equiv        6 of 6 items passed, 416 s
    PASS  macros       7 of 7 items passed, 424 s
    PASS  crossings    10 of 10 items passed, 548 s
    PASS  lvs          7 of 7 items passed, 679 s
    PASS  parasitics   3 of 3 items passed, 857 s
    PASS  electrical   19 of 19 items passed, 857 s
    PASS  slack        69 of 69 items passed, 865 s
    PASS  corners      14 of 14 items passed, 865 s
    PASS  coverage     3 of 3 items passed, 934 s
    PASS  power        4 of 4 items passed, 1464 s
    PASS  routing      5 of 5 items passed, 1588 s
    PASS  bench        17 of 17 items passed, 1780 s
    PASS  rtl          7 of 7 items passed, 2045 s
    PASS  ir           2 of 2 items passed, 2108 s
    PASS  exceptions   3 of 3 items passed, 2147 s
    PASS  constrained  26 of 26 items passed, 2148 s
    PASS  clocks       27 of 27 items passed, 2149 s
    PASS  sdc          34 of 34 items passed, 2150 s
    PASS  gatesim      24 of 24 items passed, 2276 s
    PASS  drc          3 of 3 items passed, 2630 s
    PASS  mutants      2 of 2 items passed, 2729 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS guillemot_saq_eco: 31 passed; not applicable: antenna, levels, faults

A release run allows nothing to be open: a failed item that a row of
``signoff/pending`` names still fails. None did. The rows of
``signoff/pending`` are the project's own open items, under keys without a
check, and the sign-off command does not judge them.

Figures
-------

====================================  ===================  ===================
figure                                1.0 (R7)             1.1 (R7)
====================================  ===================  ===================
setup, func and mbist at SS           +95.0 ps             +95.0 ps
hold, worst over modes and corners    +8.2 ps (shift, FF)  +9.6 ps (shift, FF)
synthesized cells                     75,108               75,762
placed cells                          87,827               88,667
cells added, removed, moved, resized  --                   1,010, 170, 0, 0
nets rerouted                         --                   1,758
die area                              45,694 um2           45,694 um2
power on the workload                 50.04 mW             50.06 mW
static drop at measured power         1.70% (11.92 mV)     1.70% (11.93 mV)
exceptions, sum of the bounds         25, 5.227 ns         25, 5.227 ns
port skew                             13.8 ps              14.0 ps
mutants                               96.7% and 95%        96.7% and 95%
coverage, lines and branches          100%, 99.6%          100%, 99.6%
====================================  ===================  ===================

``signoff_R7.txt`` is the excerpt of the ECO configuration's report;
the 1.0 configuration's figures equal R5's (``signoff_R5.txt``). The drop at
1.25 times the measured power was VDD 2.13% and VSS 2.13% for 1.1 (``make
ir-map``), and VDD 2.12% and VSS 2.13% for 1.0, against 3%.

Own checks and views
--------------------

For each release every own check passed and failed on its broken inputs:
``check-routed``, ``scan-sim`` (16 of 16 chains), ``reset-sim`` (1.0's RTL,
then the patched RTL), ``ir-map`` and ``views`` (models within 0.3 ps of the
block at SS, TT and FF; abstract, GDS, SPEF and SDC read back; for 1.1 the
abstract equal to 1.0's in outline, pins and the M7 to M9 obstructions),
each with its ``-bad`` twin. ``make views`` wrote 1.1's views into
``build/views/`` and 1.0's into ``build/views-1.0/`` of the clone.

Not run or not judged
---------------------

- ``antenna``, ``levels`` and ``faults`` had nothing to judge in either
  configuration, and ``frozen`` nothing in 1.0's.
- Sign-off's DRC ran the flow's deck on 96 of the die's 480 windows of
  10 um in each configuration; ASAP7 has no LVS deck, so ``lvs`` traced
  metal and vias to the cells' pins and extracted no device.
- The SRAMs are black boxes in DRC and LVS, and their timing and power come
  from a typical-only view, so those figures are estimates.
- The three SPEF views are one extraction.
- Scan capture is neither timed nor simulated; shift is.
- The ECO added no register, so its step for new registers had nothing to
  do.
