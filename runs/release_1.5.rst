Release 1.5 (R21)
=================

Release 1.5 is commit ``041ece5``. R21 is ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of that commit that stands beside
the locked limits, with an empty ``HOME``: synthesis, floorplan, placement,
the clock trees with tck's distribution, routing, fill and the GDS merge,
then the whole sign-off command in four modes with its release bars, every
own check with its ``-bad`` twin (the clock checks, the hold classes, the
rail limits of the drop, the equivalence with 1.4's RTL and the capture
simulation of 64 patterns among them), and the views. The run took 39
minutes at 8 threads.

The clone rebuilt R20's final DEF byte for byte (``sha256``
``1bafe5a3984e0f76``), so the ``record`` check compared every figure that
R20 wrote into ``runs/signoff.csv``, and all 17 held. ``signoff_R21.txt``
is the excerpt of its report, and its figures equal R20's. The clone stood
beside the locked limits, so sign-off's ``lock`` compared them and passed,
which R18 could not: 30 checks passed and 4 were not applicable.

Verdict
-------

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 37 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  grid         7 of 7 items passed, 58 s
    PASS  design       14 of 14 items passed, 79 s
    PASS  lvs          7 of 7 items passed, 205 s
    PASS  equiv        6 of 6 items passed, 269 s
    PASS  macros       7 of 7 items passed, 269 s
    PASS  crossings    12 of 12 items passed, 317 s
    PASS  parasitics   3 of 3 items passed, 600 s
    PASS  electrical   25 of 25 items passed, 601 s
    PASS  slack        90 of 90 items passed, 604 s
    PASS  corners      17 of 17 items passed, 604 s
    PASS  routing      5 of 5 items passed, 711 s
    PASS  power        4 of 4 items passed, 729 s
    PASS  rtl          7 of 7 items passed, 770 s
    PASS  coverage     3 of 3 items passed, 846 s
    PASS  bench        17 of 17 items passed, 906 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  gatesim      24 of 24 items passed, 1107 s
    PASS  drc          3 of 3 items passed, 1255 s
    PASS  mutants      2 of 2 items passed, 1418 s
    PASS  clocks       32 of 32 items passed, 1423 s
    PASS  constrained  33 of 33 items passed, 1423 s
    PASS  exceptions   3 of 3 items passed, 1423 s
    PASS  sdc          44 of 44 items passed, 1423 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS guillemot_saq: 30 passed; not applicable: frozen, antenna, levels, faults

A release run allows nothing to be open, and no item failed. The own checks
that followed all passed, each ``-bad`` twin failing its broken inputs:

::

    PASS utilization: 11608 um2 of standard cells and 11236 um2 of SRAM on 41951 um2 of core, 54.45%, limit 56% (fill, decap and tap cells not counted)
    PASS SLVT share: 7648 of 75676 cells, 10.1%, limit 25% (fill, decap and tap cells not counted)
    IR MAP PASS: both rails within 3.0% and their rail limits at 1.25x
    PASS mean func SS clk_core: 284.0 ps (limit 286.9)
    PASS skew shift FF tck: 14114 pins, 259.8 to 276.5 ps, mean 267.4 ps, spread 16.7 ps (limit 25)
    PASS clock-cells count: 857 buffers and inverters inserted on clock nets, at most 1000
    PASS 771 hold buffers on scan links, at most 900
    PASS 2228 hold buffers in all, at most 2333
    PASS the abstract equals the reference in outline, pins and their positions, edges and order, and M7 to M9, on the frozen outline with M8 over the core
    PASS rtl/ is equivalent to release 1.4 (27bf492) with the IDs set alike

Later commits change documents and records only. The clock wire that still
reaches M7 (60 nets) is the same as R20's and stays open
(``signoff/pending``, row ``clock_m7``).
