Releases 1.6 and 1.6.1 (R23)
============================

Releases 1.6 and 1.6.1 are commit ``d93da10``: its sources build 1.6, and
its ``eco/`` builds 1.6.1 as a metal-only change on 1.6's routed database.
It differs from ``fb59d2a``, at which the block level was signed off, by
documents and the ECO's make dependency below.
R23 is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a fresh clone
(``/work/rel16``) that stands beside the locked limits, with an empty
``HOME``: synthesis, floorplan with the spare groups, placement, the clock
trees, routing with the clock nets' second route, fill and the GDS merge,
the whole sign-off command of ``guillemot_saq`` with its release bars, every
own check with its bad twin and the views; then the ECO (patched copy, its
synthesis, the change on spares, the incremental route and final stage),
the sign-off command of ``guillemot_saq_eco`` with its release bars, and the
ECO's own checks and views.

The clone was made at ``17a6d70`` and its layout and ECO were built in its
own empty build folder while R22 ran. The commits up to ``fb59d2a`` were
then pulled into it. Of those, ``4f5ce0d`` changed the ECO's bench list and
the rest documents and records, so the make steps rebuilt the ECO's source
copy and reused the layout, whose inputs had not changed. Its final DEF
equals R22's byte for byte (``sha256`` ``6bfb69fc5eab3a7b``), and so does the
ECO's (``1ec821a3f9f6953e``).

1.6
---

::

    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 64 s
    PASS  equiv        6 of 6 items passed, 115 s
    PASS  macros       7 of 7 items passed, 160 s
    PASS  crossings    12 of 12 items passed, 229 s
    PASS  lvs          7 of 7 items passed, 241 s
    PASS  bench        17 of 17 items passed, 440 s
    PASS  parasitics   3 of 3 items passed, 469 s
    PASS  electrical   25 of 25 items passed, 470 s
    PASS  slack        90 of 90 items passed, 472 s
    PASS  corners      17 of 17 items passed, 472 s
    PASS  coverage     3 of 3 items passed, 495 s
    PASS  power        4 of 4 items passed, 531 s
    PASS  rtl          7 of 7 items passed, 731 s
    PASS  routing      5 of 5 items passed, 851 s
    PASS  ir           2 of 2 items passed, 857 s
    PASS  gatesim      24 of 24 items passed, 1075 s
    PASS  drc          3 of 3 items passed, 1109 s
    PASS  exceptions   3 of 3 items passed, 1167 s
    PASS  constrained  33 of 33 items passed, 1168 s
    PASS  clocks       32 of 32 items passed, 1169 s
    PASS  sdc          44 of 44 items passed, 1169 s
    PASS  mutants      2 of 2 items passed, 1273 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS guillemot_saq: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the 17 figures that R22 wrote for this level, and all
held.

1.6.1
-----

The first pass of R23 signed the ECO level off with ``SIGNOFF FAIL``:
``gatesim``, ``size``, ``equiv`` and ``record`` failed because the clone had
no synthesis of the patched copy, which ``make eco`` did not ask for, and
``make eco-equiv-layout`` failed for the same reason. From ``d93da10`` the
ECO's final stage depends on that synthesis. The commit was pulled into the
clone, and ``make eco`` then built the patched synthesis and the final
stage again, and the ECO level's sign-off with its release bars and the
ECO's own checks ran once more:

::

    PASS  rebuilt      1 of 1 items passed, 0 s
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 37 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  grid         7 of 7 items passed, 52 s
    PASS  design       14 of 14 items passed, 129 s
    PASS  frozen       4 of 4 items passed, 158 s
    PASS  crossings    12 of 12 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 247 s
    PASS  lvs          7 of 7 items passed, 292 s
    PASS  macros       7 of 7 items passed, 358 s
    PASS  electrical   25 of 25 items passed, 441 s
    PASS  parasitics   3 of 3 items passed, 441 s
    PASS  slack        90 of 90 items passed, 444 s
    PASS  corners      17 of 17 items passed, 444 s
    PASS  coverage     3 of 3 items passed, 505 s
    PASS  rtl          7 of 7 items passed, 598 s
    PASS  power        4 of 4 items passed, 800 s
    PASS  bench        17 of 17 items passed, 811 s
    PASS  ir           2 of 2 items passed, 1036 s
    PASS  routing      5 of 5 items passed, 1122 s
    PASS  constrained  33 of 33 items passed, 1211 s
    PASS  exceptions   3 of 3 items passed, 1211 s
    PASS  clocks       32 of 32 items passed, 1211 s
    PASS  sdc          44 of 44 items passed, 1212 s
    PASS  gatesim      24 of 24 items passed, 1282 s
    PASS  drc          3 of 3 items passed, 1345 s
    PASS  mutants      2 of 2 items passed, 1501 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS guillemot_saq_eco: 31 passed; not applicable: antenna, levels, faults

``record`` compared the 17 figures that R22 wrote for this level, and all
held. ``frozen`` kept every cell of 1.6 in place and size, the goals held
the four cell figures at 0, and the ECO's DEF equals R22's (``sha256``
``1ec821a3f9f6953e``). Every ECO own check passed: ``eco-check-routed`` with
no clock net on M7, ``eco-ir-map``, ``eco-views``, ``eco-revision-cells``
(``ID[15:12]`` 0x1, ``IDCODE[31:28]`` 0x8), ``eco-spare-coverage`` and
``eco-equiv-layout``. Excerpts: ``signoff_R23.txt`` and
``signoff_R23_eco.txt``.

The block level took about 60 minutes with its own checks; the second pass
of the ECO level took 28 minutes. The release commit is ``fb59d2a`` for the
sources, with ``d93da10`` for the ECO's make dependency; a rebuild from
``d93da10`` runs both levels in one ``make signoff``.
