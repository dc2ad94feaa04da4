Runs
====

P1 to P4 are ``make place`` runs (synthesis, floorplan, scan swap, global
placement, scan stitch, detailed placement) at 909 ps, timed at SS 0.63 V
100 C with scan flops, clock gates, 5% OCV derates and 30 ps setup
uncertainty, on ideal clocks. Area is the design area, standard cells and
SRAMs, as placed or, for R1 and R2, as routed. A run
named by a commit with ``+`` ran on that commit plus edits of the working
tree: for P2, RTL edits that a later commit holds; for H1 to H3, the flow
edits that ``hold_repair.rst`` describes, of which H3's are in ``5b80c38``.

H1 to H4 are ``make final`` runs at 8 threads in build folders of their
own, which tried the fixes of ``hold_repair.rst``. Their WNS and hold are
those of the flow's constraints on the routed database with the flow's own
SPEF (``scripts/hold_classes.tcl``'s session, which reads R2 at +19.8 ps and
+13.2 ps), and H1 stopped after the clock tree step, whose worst hold slack before
repair is its hold figure.

R1 and R2 are ``make final`` at 8 threads (through clock trees, routing,
fill and the GDS merge), each followed by a whole sign-off run on its build.
R3 is ``make signoff`` in a fresh clone, which rebuilds the level from
synthesis, runs the sign-off command and then the project's own checks. R4
is ``make signoff`` with ``--record`` on the working tree, after the fixes of
``hold_repair.rst``, and R5, the release, is ``make signoff`` with
``--release`` in a fresh clone. R6 is release 1.1's ECO, ``make eco`` on
the routed database of R4 and R5, followed by a whole sign-off run of
``guillemot_saq_eco`` with ``--record`` (``eco.rst``). R7, release 1.1, is
``make signoff`` with ``--release`` in a fresh clone, which rebuilds both
releases and signs off both configurations; its row gives the ECO
configuration's figures, and its 1.0 figures equal R5's
(``release_1.1.rst``). R8 is release 1.2's first layout, ``make final`` at
8 threads on the gated RTL with the flow changes that ``b2cd38b`` holds,
followed by a whole sign-off run, and R9 is ``make signoff`` with
``--record`` on the same layout inputs (``gating.rst``). R10, release 1.2,
is ``make signoff`` with ``--release`` in a fresh clone
(``release_1.2.rst``). R11 to R13 are release 1.3's layouts, each ``make
final`` at 8 threads and a whole sign-off run, R12 and R13 through ``make
signoff`` with ``--record`` (``capture.rst``).
Their WNS, TNS and hold are sign-off's, with extracted parasitics: WNS is the
worst setup slack of the functional and BIST modes at SS, hold the worst hold
slack over all modes (three up to R10, four from R11) and corners. Overflow and DRC are the router's.

=====  ==================  =========  =========  =========  =========  ========  ===  ==========
run    commit              stage      WNS (ps)   TNS (ps)   hold (ps)  overflow  DRC  area (um2)
=====  ==================  =========  =========  =========  =========  ========  ===  ==========
P1     ``c3be92c``         placement  -102.9     -1,817.5   --         --        --   --
P2     ``673acd9+``        placement  -50.3      --         --         --        --   23,283
P3     ``3aad2da``         placement  -45.8      -469.4     --         --        --   23,485
P4     ``9a5be39``         placement  0.0        0.0        --         --        --   23,699
R1     ``1453b9c``         sign-off   +81.4      0          -73.7      0         0    23,878
R2     ``e86f988``         sign-off   +19.2      0          +12.4      0         0    24,001
R3     ``631f377``         sign-off   +19.2      0          +12.4      0         0    24,001
H1     ``1e6c71c+``        CTS        --         --         -162.9     --        --   --
H2     ``1e6c71c+``        routed     +57.0      0          +12.7      0         0    24,156
H3     ``1e6c71c+``        routed     +18.2      0          +12.4      0         0    23,901
H4     ``5b80c38``         routed     +89.2      0          +12.2      0         0    24,005
R4     ``610b9fe+``        sign-off   +95.0      0          +8.2       0         0    24,005
R5     ``3231e11``         release    +95.0      0          +8.2       0         0    24,005
R6     ``aa7d207``         ECO        +95.0      0          +9.6       0         0    24,090
R7     ``d67bb6b``         release    +95.0      0          +9.6       0         0    24,090
R8     ``d39bc02+``        sign-off   +97.0      0          +4.3       0         0    22,954
R9     ``e18ee07``         sign-off   +97.0      0          +4.3       0         0    22,954
R10    ``55d3a15``         release    +97.0      0          +4.3       0         0    22,954
R11    ``a95a6fb``         sign-off   +92.9      0          +7.9       0         0    22,886
R12    ``d2cbc55``         sign-off   +95.0      0          +0.3       0         0    22,788
R13    ``f1b3e81``         sign-off   +92.7      0          +8.7       0         0    22,923
R14    ``1b028d7``         release    +92.7      0          +8.7       0         0    22,923
R15    ``e2d2ae3``         sign-off   +104.2     0          +11.5      0         0    22,905
R16    ``0884a8b``         sign-off   +95.5      0          +11.1      0         0    22,952
R17    ``c559342``         sign-off   +107.3     0          +8.5       0         0    22,992
R18    ``27bf492``         release    +107.3     0          +8.5       0         0    22,992
R19    ``623a24c``         sign-off   +106.6     0          +4.3       0         0    22,874
R20    ``f33f47f``         sign-off   +94.9      0          +6.1       0         0    22,844
R21    ``041ece5``         release    +94.9      0          +6.1       0         0    22,844
R22    ``e52dea3``         sign-off   +98.4      0          +8.7       0         0    22,887
R22e   ``e52dea3``         ECO        +98.4      0          +8.9       0         0    22,887
R23    ``fb59d2a``         release    +98.4      0          +8.7       0         0    22,887
R23e   ``d93da10``         ECO        +98.4      0          +8.9       0         0    22,887
R24    ``3194c55``         sign-off   +98.7      0          +0.9       0         0    22,948
R25    ``1a2e49f``         sign-off   +36.1      0          +1.3       0         0    23,177
R26    ``0d5de90``         sign-off   +115.9     0          +3.6       0         0    23,022
R27    ``838285f``         sign-off   +37.4      0          +3.0       0         0    23,238
R28    ``2597feb``         sign-off   +115.9     0          +3.6       0         0    23,021
R29    ``2597feb``         sign-off   +37.2      0          +2.9       0         0    23,238
R30    ``f85edee``         sign-off   +124.5     0          +4.8       0         0    23,021
R31    ``919da85``         sign-off   +36.8      0          +3.8       0         0    23,239
=====  ==================  =========  =========  =========  =========  ========  ===  ==========

``--`` marks a figure that the run did not measure. P1 and P2 are runs on
the working tree, whose logs were not kept beyond the figures here. P3 and
P4 are ``make test`` runs in fresh clones. R1's hold figure is a miss in
shift mode, and R1 ended ``SIGNOFF FAIL`` on five checks. R2 ended
``SIGNOFF PASS``; its layout inputs are those of ``28304a3``, and
``e86f988`` adds the sign-off configuration's crossing entries that it ran
with. R3 rebuilt a DEF equal to R2's byte for byte, ended ``SIGNOFF PASS``
with the ``record`` check now held to R2's figures, and every own check and
its ``-bad`` twin passed, in 52 minutes. R4, the first sign-off of the
layout that ``hold_repair.rst`` arrives at, wrote ``signoff.csv`` anew, so
its ``record`` check compared nothing; it ended ``SIGNOFF PASS`` in
64 minutes with every own check passing. R5, the release, rebuilt R4's DEF
byte for byte, held all 16 recorded figures, and ended ``SIGNOFF PASS`` with
the release bars, every own check and the views passing, in 57 minutes
(``release.rst``). R8 ended ``SIGNOFF FAIL`` on ``record`` alone, which
still held 1.0's figures, and R9 ended ``SIGNOFF PASS`` and wrote
``signoff.csv`` anew. R10 rebuilt R9's DEF byte for byte, held all 17
recorded figures, and ended ``SIGNOFF PASS`` with the release bars, every
own check and the views passing, in 29.5 minutes. R11 ended ``SIGNOFF
FAIL`` on ``record`` alone, which still held 1.2's figures, and its 3,645
hold buffers were over the new limit of 3,000. R12 and R13 ended ``SIGNOFF
PASS`` and each wrote ``signoff.csv`` anew; R13's own checks all passed but
``capture-sim-bad``, whose patch no longer applied and was written again
(``capture.rst``). R14, release 1.3, is ``make signoff`` with ``--release``
in a fresh clone; it rebuilt R13's DEF byte for byte, held all 17 recorded
figures, and ended ``SIGNOFF PASS`` with the release bars, every own check
and the views passing, in 38.1 minutes (``release_1.3.rst``). R15 to R17
are release 1.4's layouts in the new outline, each ``make signoff``
(``outline_1.4.rst``). R15 ended ``SIGNOFF FAIL`` on ``record`` alone, which
still held 1.3's outline, and its own checks were stopped. R16 and R17
wrote ``signoff.csv`` anew and ended ``SIGNOFF PASS``; R16 then failed
``make clock-skew`` (tck at 34.9 ps in shift and capture at SS), and R17
passed every own check and its bad twin. R18, release 1.4, is ``make
signoff`` with ``--release`` in a fresh clone; it rebuilt R17's DEF byte for
byte, held all 17 recorded figures, and ended ``SIGNOFF PASS`` with the
release bars, every own check and the views passing, in 35 minutes
(``release_1.4.rst``). R19 and R20 are release 1.5's layouts with the
designed clock trees, each ``make signoff`` with ``--record``
(``clock_tree_1.5.rst``). R19 ended ``SIGNOFF PASS`` with 29 checks and
wrote ``signoff.csv`` anew, at 32.9 mW (3.44 mW of clock, 15.86 mW of
logic), 7.88 and 7.26 mV of drop at 1.25 times, 65,066 cells after
synthesis, 857 clock-net cells and 2,205 hold buffers (756 on scan links).
Every own check passed but ``clock-cells-bad``, whose LVT copy could not
swap a tck cell that the flow keeps from repair. Repair had also swapped the
scan clock muxes after the tck delays were fitted, so R19 stands as a record
and not as the release. R20 ran on ``f33f47f``, with the muxes set to SLVT
before the trees are built, and its own checks ran with the later commits up
to ``4ee8cf9``, which change only checks and their notes. It ended ``SIGNOFF PASS`` with 29
checks, wrote ``signoff.csv`` anew, and passed every own check and its bad
twin, at 32.9 mW (3.44 mW of clock, 15.85 mW of logic), 7.88 and 7.26 mV of
drop at 1.25 times, 65,066 cells after synthesis, 857 clock-net cells and
2,228 hold buffers (771 on scan links). Global routing had a total
overflow of 84 in R19 and 66 in R20, all on edges with free tracks, and in
both runs the router left 0 violations. R21, release 1.5, is ``make
signoff`` with ``--release`` in a fresh clone of ``041ece5`` beside the
locked limits (``release_1.5.rst``). It rebuilt R20's DEF byte for byte,
passed sign-off's ``lock`` and 29 other checks, held every recorded figure and
passed every own check, in 39 minutes.

R22 is ``make signoff --record`` on ``e52dea3``, the first whole run of
release 1.6: the layout with its spare groups and revision cells, signed off
(``SIGNOFF PASS``, 29 checks) with every own check and its bad twin passing,
then release 1.6.1's metal-only ECO on that routed database, signed off at
its own level (row R22e). That level failed one item of ``design``, a
thirteenth bench run where sign-off takes twelve, and passed the other 29
checks, ``frozen`` with no cell added, removed, resized or moved among them
(``spares_1.6.rst``, ``eco_1.6.1.rst``). Its area is the cells' and SRAMs'
as routed, the same at both levels. R23, the release of 1.6 and 1.6.1, is
``make signoff`` with ``--release`` in a fresh clone beside the locked limits,
at ``fb59d2a`` for the block level and, after a second pass, ``d93da10`` for
the ECO level; both ended ``SIGNOFF PASS`` and rebuilt R22's DEFs byte for
byte (``release_1.6.rst``).

R24 and R25 are release 1.7's two parts, each ``make signoff-part`` with
``--record`` in the working tree: R24 the 4K120 part on ``3194c55`` and R25
the 4K144 part on ``1a2e49f`` (``part_4k144.rst``, ``release_1.7.rst``).
R24 ended ``SIGNOFF PASS`` with 29 checks, and every own check passed but
``clock-skew`` (the mean clk_core arrival of 261.7 ps, over its window),
``clock-skew-bad`` (its late-TAP copy found no step inside the window,
mended in ``add6a5d``) and ``timing-classes-bad`` (no row to break under
the bar, mended in ``1a2e49f``). A rebuild at ``2e065cd`` gave R24's DEF
byte for byte. R25
ended ``SIGNOFF OPEN`` with 28 checks passed and the logic power goal
open (19.76 mW against 19.7 mW, ``signoff/pending``), setup +36.1 ps and
hold +1.3 ps, and its own checks passed but ``clock-skew`` (276.4 ps, over
the window); every other own check and its bad twin passed, ``clock-skew-bad`` with its resized TAP head at 27.7 ps.

R26 and R27 are the two parts again after the reset repair of 1.7
(``repair_1.7.rst``): R26 the 4K120 part, ``make signoff-part`` with
``--record`` on ``0d5de90``, ``SIGNOFF PASS`` with 29 checks, and R27 the
4K144 part, the same on ``bd9c663`` (``SIGNOFF FAIL`` on ``rtl``, with the
own checks) and the sign-off command again with ``--record`` on ``838285f``
after the intake's partial sums were listed as retimed, ``SIGNOFF OPEN``
with 28 passed and the logic power goal open. Both fail ``clock-skew`` and
``clock-skew-bad`` on tck's spread in the scan modes, and every other own
check passed.

R28 and R29 are the two parts with the routing stage's clock skew ECO
(``repair_1.7.rst``), each ``make final`` at 7 threads at ``2597feb`` from
R26's and R27's tree stages and the sign-off command with ``--record`` on
that build, then every own check: R28, the 4K120 part, ``SIGNOFF PASS``
with 29 checks and every own check passing, and R29, the 4K144 part,
``SIGNOFF OPEN`` with 28 passed and the logic power goal open, failing
``clock-skew`` on the mean window and ``clock-skew-bad`` on its late-TAP
copy.

R30 and R31 are the two parts with the routing stage's threshold swaps made
one cell at a time and timed under sign-off's mbist constraints, and the
4K144 part's hold ECO at -10 ps with SLVT buffers (``repair_1.7.rst``), each
``make final`` at 7 threads from R28's and R29's tree stages: R30, the 4K120
part at ``f85edee``, whose DEF ``702c1bf`` rebuilds byte for byte, ``make
signoff-part SIGNOFF_ARGS=--record``, ``SIGNOFF PASS`` with 29 checks and
every own check passing; R31, the 4K144 part, ``make final`` at ``702c1bf``
and the sign-off command with ``--record`` at ``919da85``, once the logic
power row had left ``signoff/pending`` (a first whole run at ``702c1bf``
failed on that row alone, since nothing failed under it), ``SIGNOFF PASS``
with 29 checks, and every own check passing but ``clock-skew``, which fails
on the part's mean window alone.

Records
-------

- ``lanes.rst``: the lane count chosen from the first synthesis.
- ``place_timing.rst``: the placed paths of P1 to P4 and the RTL and
  synthesis changes between them.
- ``synth_cells.rst``: cell counts of release 1.5's synthesis,
  ``synth_cells_1.4.rst`` those of release 1.4, ``synth_cells_1.3.rst``
  those of release 1.3, ``synth_cells_1.2.rst`` those of release 1.2, and
  ``synth_cells_1.0.rst`` those of the synthesis at ``9a5be39`` (all
  generated by ``scripts/synth_cells.py``).
- ``placed.png``: the placed layout of P4 (generated by
  ``scripts/layout_image.tcl``).
- ``first_pass.rst``: the clock trees, R1's failures and their fixes, and
  R2.
- ``signoff_R1.txt``, ``signoff_R3.txt``, ``signoff_R4.txt``,
  ``signoff_R5.txt``: excerpts of R1's, R3's, R4's and R5's ``report.json``
  (generated by ``scripts/report_excerpt.py``); R2's figures are R3's, which
  rebuilt the same layout.
- ``release.rst``: release 1.0, run R5, with what it built and what it did
  not run.
- ``hold_repair.rst``: the hold buffers of R2 by class and cause, and the
  runs H1 to H4 that recovered the setup margin.
- ``part_4k144.rst``: the 4K144 part, from the 1.6 layout timed at 753 ps
  to R25, by class, with the trials; ``slack_4k144.png`` shows its
  endpoints under +38 ps by slack on the 1.6 layout at 753 ps (top) and on
  R25's layout (bottom), from ``make slack-picture`` on each, stacked with
  ImageMagick's ``convert -append``.
- ``repair_1.7.rst``: the reset repair of 1.7, its tests, the layout
  trials, R26 and R27, the clock skew ECO with R28 and R29, and the
  threshold swaps and hold ECO with R30 and R31, with the excerpts
  ``signoff_R26.txt`` to ``signoff_R31.txt``; ``units_4k144.png`` and
  ``clock_tree_4k144.png`` show R31's layout by unit and its clock nets.
- ``release_1.7.rst``: release 1.7's two parts, R24 and R25, their verdicts
  and figures; ``signoff_R24.txt`` and ``signoff_R25.txt`` are excerpts.
- ``signoff.csv``: R30's and R31's main figures, one set a level, written
  by ``signoff run --record``, which later runs are held to (R2's until R4,
  R4's until R9, R9's until R12, R13's until R16, R17's until R19, R20's
  until R22, R22's until R24, R24's and R25's until R26 and R27, R26's and
  R27's until R28 and R29, R28's and R29's until R30 and R31, and R6's for
  the ECO configuration of release 1.1).
- ``eco.rst``: release 1.1's ECO, run R6: what changed, cells and nets,
  timing, power and drop before and after, the tests that fail on 1.0, and
  what was not run; ``signoff_R6.txt`` is its excerpt.
- ``release_1.1.rst``: release 1.1, run R7, both configurations' verdicts
  and figures; ``signoff_R7.txt`` is the excerpt of the ECO configuration's
  report.
- ``gating.rst``: release 1.2, runs R8 and R9: power by class and unit,
  cells, timing, hold and hold-buffer classes beside release 1.1's, and what
  was not run; ``signoff_R9.txt`` is R9's excerpt and ``power_R9.txt`` its
  power table by unit beside R6's (``make power-table``).
- ``release_1.2.rst``: release 1.2, run R10, its verdict and figures
  beside 1.1's; ``signoff_R10.txt`` is its excerpt.
- ``capture.rst``: release 1.3, runs R11 to R13: capture's timing, the hold
  buffers by class before and after the repair setting and the input pad,
  what was traced of 1.2's hold-buffer growth, the capture simulation, and
  what was not run; ``signoff_R13.txt`` is R13's excerpt and
  ``power_R13.txt`` its power table by unit (``make power-table``, standing
  alone since no earlier run was kept on this machine).
- ``release_1.3.rst``: release 1.3, run R14, its verdict and figures beside
  1.2's; ``signoff_R14.txt`` is its excerpt.
- ``outline_1.4.rst``: release 1.4, runs R15 to R17: the trace of 1.3's
  rises in drop and clock power against 1.2, the channel straps, the named
  tree family that was tried and taken out, and the three layouts;
  ``signoff_R17.txt`` is R17's excerpt and ``power_R17.txt`` its power table
  by unit beside R13's (``make power-table``).
- ``release_1.5.rst``: release 1.5 (R21), the release run beside the locked limits.
- ``release_1.4.rst``: release 1.4, run R18, its verdict and the own
  checks' lines; ``signoff_R18.txt`` is its excerpt.
- ``clock_tree_1.5.rst``: release 1.5, the replay of R17's database with the
  new clock checks, the tree trials, and runs R19 and R20;
  ``signoff_R20.txt`` is R20's excerpt and ``power_R20.txt`` its power table
  by unit beside R18's (``make power-table``).
- ``clock_tree.png``: the routed clock nets of R20 by level, with the tck
  trunk, its delay chains, the clock pins and the scan clock muxes (``make
  clock-tree-picture``).
- ``units.png``: the routed layout of R20 by unit, with the SRAM row and the
  M7 bands (``make unit-picture``, which runs ``scripts/unit_picture.py``);
  ``units_1.4.png`` is R17's, ``units_1.3.png`` R13's and ``units_1.2.png``
  R9's.
- ``routed_1.1.png``: the routed layout of R6, release 1.1;
  ``routed_1.0.png`` that of R4 (``scripts/layout_image.tcl``).
- ``ir_VDD.png``, ``ir_VSS.png``, ``ir_map.txt``: the static drop of R20 at
  1.25 times its measured power, with the bumps (``make ir-map``, which runs
  ``scripts/ir_map.py``); the files ending in ``_1.4`` are R17's, those
  ending in ``_1.3`` R13's, those ending in ``_1.2`` R9's, those ending in
  ``_1.1`` R6's and those ending in ``_1.0`` R5's.
- ``views.txt``: the read-back of release 1.5's hand-off views of R20, the
  comparison of the timing models with the block and of the abstract with
  1.4's (``make views-excerpt``); ``views_1.4.txt`` is R17's,
  ``views_1.3.txt`` R13's, ``views_1.2.txt`` R9's, ``views_1.1.txt`` R6's
  and ``views_1.0.txt`` R5's.

RTL freeze
----------

The RTL is frozen at its state in ``9a5be39``, from which every routed run
was built; no pass to GDS called for an RTL change. Sign-off counted 74,773
cells in R2's synthesized netlist, and 75,108 in R4's, since the crossing
bounds changed how synthesis sizes those paths. The outline measured in R2
at 52% utilization (51.99% at the floorplan) is a core of 228.15 x
192.24 um (43,860 um2) in a die of 232.47 x 196.56 um (45,694 um2). It is
frozen with the RTL: the floorplan sets it from R4 on, and sign-off holds
the die to the locked goal of 45,700 um2.
