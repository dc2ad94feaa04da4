Release 1.7 reset repair: R26 to R31
====================================

Three faults of the crossings let a reset of one domain act on the other,
and the BIST select's at-speed paths were timed in no sign-off mode. The
repair changes ``saq_cfg_cdc``, ``saq_stats``, ``saq_ahb_regs`` and the top's
wiring, and the mbist mode's constraints, and both parts were laid out again
from the repaired RTL: R26 is the 4K120 part (``make signoff-part
SIGNOFF_ARGS=--record`` on ``0d5de90``, whose DEF the later commits rebuild
byte for byte) and R27 the 4K144 part (the same on ``bd9c663``).

Faults and repair
-----------------

A core reset held the AHB bus. ``commit_busy`` stayed high while the core
was in reset, because the core side of the commit handshake was held
cleared and never answered, so a configuration write waited with
``hreadyout`` low for the whole reset. The hclk side now lowers its request
while it sees the core in reset, and ``saq_ahb_regs`` waits on
``commit_wait``, which leaves out a commit whose word is already held. A
commit in flight is sent again after the reset with the word in ``hold``,
never reloaded from the shadow registers, which mends the second fault (a
commit taken again after a core reset carried a value written after it).
A commit that hclk had finished is pending in the core and is dropped with
it, so ``CTRL`` never reads 0 and then 1 again without a new ``COMMIT``.

A bus reset held across a frame start lost one statistics set and sent the
next twice, because the snapshot reloaded at every frame start while its
request was up. The snapshot now loads only while the handshake is idle
(``stat_busy``), so each set crosses at most once and the words stay still
while their request is up, as the statistics crossing's bound and exception
reason state.

The mbist mode leaves the BIST select free. ``make bist-select`` reports
the worst setup and hold of the paths from it on sign-off's parasitics:

=====  ============  ==========  ============  ==========
part   setup at SS   hold at SS  setup at FF   hold at FF
=====  ============  ==========  ============  ==========
4K120  +223.3 ps     +46.5 ps    +525.9 ps     +18.9 ps
4K144  +130.8 ps     +62.6 ps    +398.8 ps     +27.8 ps
=====  ============  ==========  ============  ==========

Each is the worst of 67 endpoints: the controller's state and every bank's
entry registers (``bist_data_q``, ``bist_check_q``, ``bist_we_q``, ``ce_q``,
``data_sel_q``, ``bist_op_q``). Its bad twin, with the select held as in
func, finds no path to time.

Tests
-----

``tb/gating_tb.sv`` has three new runs, each seen failing on the RTL before
the repair (``04dd4e6``):

- ``commit_core_reset``: "hreadyout held low for 3 hclk cycles while rst_n
  is low, for a transfer issued 30 cycles after it fell, so the slave
  stalls the bus on the core reset"
- ``commit_reset_retake``: "rst_n in cycle 11, QCFG written in cycle 12:
  CTRL read 1 again 4 hclk cycles after rst_n fell, with no COMMIT written
  since it read 0"
- ``stats_hreset_frame``: "hresetn 2 hclk cycles before the set of a frame
  of 1 arrives, low over a frame of 2: sequence 1 carries the set of the
  frame that ended while hresetn was low, and the set that was crossing
  when it fell is lost"

A first repair that dropped every commit met by a core reset failed the
locked testbench's run ``resets``, which pulls ``rst_n`` low right behind a
``COMMIT`` and expects the commit applied after the reset, and was replaced
before layout. All nine gating runs pass on both parts, and
``gating-sim-bad`` fails each run on a patch that brings its fault back.

Layout
------

The repaired RTL changes a few hundred cells, but global placement moves
throughout and the clock tree builder picks its clusters from the placement.
Trials on the repaired RTL, by ``make clock-skew`` and ``make clock-cells``
on each routed layout (the flow's own parasitics):

=============================  ========  =======  ===========  ===========  ============================
trial                          clk_core  mean at  clk_core     tck in scan  result
                               buffers   SS (ps)  spread SS    SS / FF
=============================  ========  =======  ===========  ===========  ============================
R24 (4K120, before)            669       261.7    14.1         17.8 / 22.9
4K120, first repair            1,126     267.0    19.9                      1,000-cell limit broken
4K120, clusters 32 / 40 um     1,131     later                              dropped
4K120, present RTL             672       254.7    25.0         27.5 / 25.6  sign-off setup +80.7 ps
4K120, repair aim 110 (R26)    672       255.6    25.0         28.7 / 29.4  signed off
R25 (4K144, before)                      276.4    21.7         21.8 / 22.3
4K144, builder's choice        1,310                                        1,000-cell limit broken
4K144, -max_skew 20            705       282.4    25.5         25.5 / 18.1  19.87 mW of logic
4K144, BUFx12f trunks          1,195     253.6    19.2         20.9 / 25.8  1,319 clock cells, hold -2.3
4K144, trunks, clusters 30     786       273.1    24.4         24.4 / 35.9  hold -2.6 ps, then ECO (R27)
=============================  ========  =======  ===========  ===========  ============================

The 4K120 part's repair now aims at 110 ps of setup, over its +90 ps
target, since at 80 ps the rec_ready class into the record's output stage
read +80.7 ps at sign-off. The 4K144 part's tree is built from BUFx12f
trunk cells in clusters of at most 30 sinks and 40 um. SLVT cells whose
path, input drivers and loads keep the part's margin (120 and 60 ps) become
LVT at the end of routing, 2,410 and 3,560 cells, with the worst setup slack
unchanged. A hold ECO in the 4K144 part buffers the one record input end
that sign-off read 2.6 ps short at FF in the scan modes
(``u_record.spare_valid``, 67.0 ps of setup to spare).

Results
-------

R26 ended ``SIGNOFF PASS`` with 29 checks. R27 ended ``SIGNOFF FAIL`` on
``rtl`` at ``bd9c663``: synthesis at 830 ps merged and renamed 39 bits of
the intake's partial column sums, which the check could not pair, and
``make equiv PART=4k144`` proves that netlist equal to the RTL. With those
registers listed as retimed, the sign-off command run again with
``--record`` on ``838285f`` ended ``SIGNOFF OPEN``, 28 passed, with the logic
power goal open. Excerpts: ``signoff_R26.txt``, ``signoff_R27.txt``.

::

  R26  SIGNOFF PASS guillemot_saq: 29 passed; not applicable: frozen, antenna, levels, faults, record
  R27  SIGNOFF OPEN guillemot_saq_4k144 (not signed off): 28 passed; open: goals
       fail logic_power_mw: 19.92 (at most 19.7)

=========================  ===========  ===========  ===========  ===========
figure                     R24          R26          R25          R27
=========================  ===========  ===========  ===========  ===========
setup at SS (ps)           +98.7        +115.9       +36.1        +37.4
hold (ps)                  +0.9         +3.6         +1.3         +3.0
logic power (mW)           15.95        15.99        19.76        19.92
clock power (mW)           3.46         3.47         4.22         4.31
clock cells                790          809          823          912
mean clk_core at SS (ps)   261.7        255.6        276.4        273.1
tck spread in scan (ps)    17.8/22.9    28.7/29.4    21.8/22.3    24.4/35.9
hold buffers (scan links)  1,704 (137)  1,929 (160)  1,550 (166)  1,934 (257)
drop VDD / VSS (mV)        7.91/7.29    7.84/7.23    7.97/5.55    7.72/5.10
SLVT share                 10.2%        9.7%         19.7%        18.1%
routed utilization         54.70%       54.88%       55.25%       55.39%
=========================  ===========  ===========  ===========  ===========

Every other own check of both parts passed with its bad twin:
``check-routed``, ``scan-sim``, ``capture-sim``, ``reset-sim``, ``ir-map``,
``clock-cells``, ``hold-classes``, ``gated-share``, ``power-table``,
``views``, ``equiv-release``, ``revision-cells``, ``spare-coverage``,
``clock-m7``, ``check-part``, ``gating-sim``, ``timing-classes`` and
``bist-select``. CI (``.ci/run`` in a clean clone with an empty ``HOME``)
passed 42 of 42 steps on ``bd9c663``.

Not met or not run
------------------

- The 4K144 part's logic power grew from 19.76 to 19.92 mW against its
  19.7 mW goal. Each tree that the builder made from the repaired RTL's
  placement and that kept to 1,000 clock cells read 19.87 mW or more, and
  the threshold swaps moved the power at TT little.
- ``make clock-skew`` fails on both parts, on tck in shift and capture:
  28.7 / 29.4 ps on the 4K120 part and 24.4 / 35.9 ps on the 4K144 part,
  against 25 ps, where R24 and R25 passed. ``clock-skew-bad`` fails with it,
  since its late-TAP copy finds no step between the two limits on a layout
  already over the first.
- The 4K144 part's setup stays under its +38 ps target (+37.4 ps), and its
  mean clock arrival outside its window (273.1 ps), both nearer than R25.
- A leaf-resizing trim of the tree (clusters toward the mean) was tried on
  the 4K120 trial's database and dropped: the late leaves sat behind clock
  gates whose whole branch was late, and resizing the leaf drivers moved
  the spread from 24.0 to 27.5 and 22.7 ps over three rounds.
- No release run was made; each part was signed off in the working tree.

Trials after R27
----------------

Two changes of the routing stage were tried on R26's and R27's trees
(their clock tree stage databases, rebuilt byte for byte) and taken out
again; neither is in the flow.

Threshold swaps to RVT. On R27's routed layout, with sign-off's TT
libraries, parasitics and workload activity, every SDFH flop swapped to RVT
took the flops from 9.34 to 8.86 mW, and every LVT logic cell swapped took
the rest of the logic from 10.51 to 10.13 mW, so RVT promised up to
0.86 mW. A step at the end of routing (commit ``2c307c7``, taken out in
``594cb53``) swapped LVT cells to RVT where the cell, its input drivers and
its loads kept 130 ps (4K120) and 80 ps (4K144) of setup on the global
routing estimate, and flops only where each input kept 15 ps of hold in
every fast scene, the scan modes included. It swapped 29,595 cells (6,934
flops) in the 4K120 part and 21,606 (3,716 of 7,850 candidate flops) in the
4K144 part. In the 4K144 part the routed layout then read +32.8 ps of setup
on the flow's own extraction, against +37.5 ps for R27, and sign-off's
power and slack (T2 below) gave 19.81 mW of logic power (R27: 19.92),
+36.5 ps of setup (R27: +37.4) and -2.8 ps of hold at FF in shift and
capture, on ``rec_ready`` into ``u_record.spare_valid``, which the hold ECO
no longer met under its margin. The hold guard kept most flops LVT, the
power stayed over both 19.7 mW and R25's 19.76 mW, and the setup miss would
have grown.

Clock leaf trim. The routed clock arrivals of a leaf differed from the
placement estimate, on which the tree is built, by -0.6 to +14.3 ps in the
4K120 part, and from a global routing's estimate by only -2.0 to +4.2 ps
(4K144: +0.6 to +8.0 ps). A step before the routing stage's global routing
therefore routed the design globally once, and put BUFx2 cells (12.3 ps at
SS and 7.6 ps at FF each) ahead of the driver of each leaf whose earliest
pin lay more than 20 ps under tck's latest pin in the capture scenes, where
the leaf's own latest pin kept room. It trimmed 68 leaves of the 4K120 part
(28 without room) and 35 of the 4K144 part (54 without room), with the RVT
swaps above (T1). ``make clock-skew`` on the routed layouts:

=====================  ===============  ===============  ===============
layout                 tck in scan,     clk_core, func   setup, flow's
                       SS / FF (ps)     SS / FF (ps)     extraction (ps)
=====================  ===============  ===============  ===============
R26                    28.7 / 29.4      28.7 / 29.4      +99.3
T1, 4K120              29.0 / 27.7      28.7 / 23.6      +102.7
R27                    24.4 / 35.9      24.4 / 26.0      +37.5
T1, 4K144              25.5 / 37.4      25.3 / 29.7      +31.5
=====================  ===============  ===============  ===============

In all four the earliest pin in the scan modes is the TAP's falling-edge
``tdo``, whose leaf had no room at SS, and in T1 the 4K144 part's hold ECO
met 41 record input ends under its margin, against 3 in R27. Sign-off's
power and slack on T1's 4K144 layout: 19.78 mW of logic power, and hold at
FF in shift and capture -1.3 ps on ``rec_ready`` into ``u_record.rec_data``.

T1 and T2 are ``signoff run --only power,slack`` of the 4K144 part in a
working tree at ``2c307c7``, T1 with the uncommitted trim step as well.

Clock skew ECO: R28 and R29
---------------------------

``make clock-skew`` failed on R26 and R27 on tck's spread in the scan
modes: 28.7 / 29.4 ps (4K120, SS / FF) and 24.4 / 35.9 ps (4K144) against
25 ps, with the 4K144 part's falling-edge ``tdo`` 9.8 ps early at FF. The
routing stage now ends its detailed routing with a skew ECO
(``flow/skew_eco.tcl``, ``2597feb``; specification, Skew ECO after
routing), and both parts were laid out again from their tree stages, which
are R26's and R27's: R28 is the 4K120 part and R29 the 4K144 part, each
``make final`` at 7 threads in a second working tree at ``2597feb`` and the sign-off
command with ``--record`` on that build, then the own checks.

Trials on R26's and R27's routing stage, which shaped the step:

- The ECO's first measure read about 10 ps below ``make clock-skew`` at SS
  and found another earliest pin at FF than the check's ``tdo``: it took
  the mean of the early and late arrivals, and a later form divided a
  falling-edge arrival by the derate with the edge's own 5 ns in it. Read as the check reads it, the late arrival
  with the derate taken out of the latency only, it equalled the check on
  R27's routed database (397.4 to 421.7 ps at SS, 258.1 to 293.9 ps at FF).
- A buffer that splits a net leaves that net's extraction unfit, so new
  buffers are judged by an expected delay. The tck chains' BUFx2 gave 15.2
  to 15.6 ps at SS and 9.1 to 9.4 ps at FF; ahead of a leaf driver, once
  routed, 20.4 to 22.2 ps and 11.7 to 12.6 ps, so the first pass scales
  the chain figure by 1.4 and later passes take the routed one.
- Larger tree buffers mostly made their leaves later, through their own
  input load; the family's sizes are therefore timed each, within two
  steps. On the 4K120 part the late leaves sit behind the banks' read-data
  clock gates, which no buffer size moved; the gates' SLVT and larger cells
  did (ICGx1 LVT to ICGx2 SLVT on bank 1).
- The clock nets' second route off M7 moved leaves after the ECO: the
  4K144 part read 24.0 ps at FF in the ECO and 24.6 ps on the check. Each
  pass now takes its nets off M7 before it measures.
- A BUFx16f over 41 leaves, moved by legalization, made them 10 ps later
  once routed (the 4K120 part at 35.1 ps at SS), so a change moves eight
  leaves at most.
- Where two leaves held an edge, no single change lowered the spread and
  the ECO stopped at 25.0 ps at FF on the 4K120 part; the reach of the
  leaves out of a 22.5 ps window now counts as well.
- The 4K144 part's mean clk_core arrival at SS lies above its window, and
  the first full trial raised it from 273.149 to 273.194 ps, which reads
  273.2 ps. Each pass now ends with the mean 0.05 ps or more below where
  the ECO found it, by other sizes for the drivers of the latest leaves.

The routing stage's hold ECO in the 4K144 part judged its record input
ends on the global routing estimate, since the router's extraction reaches
its timer only with an option of its own (``tools/extraction.tcl``); it now
judges them on the extracted wires, as its comment said, and buffered one
end, ``u_record.spare_valid``, as in R27.

Results. R28 ended ``SIGNOFF PASS`` with 29 checks and every own check
passed with its bad twin. R29 ended ``SIGNOFF OPEN``, 28 passed, with the
logic power goal open; of its own checks ``clock-skew`` fails on the mean
window alone and ``clock-skew-bad`` fails, since its late-TAP copy, which
resizes the head of the TAP's branch and reroutes it, reads 30.2 to 31.2 ps
at SS with a clk_core pin latest (432.2 ps) and finds no copy between 25
and 30 ps with the TAP latest. Every other own check passed with its bad
twin. Excerpts: ``signoff_R28.txt``, ``signoff_R29.txt``.

::

  R28  SIGNOFF PASS guillemot_saq: 29 passed; not applicable: frozen, antenna, levels, faults, record
  R29  SIGNOFF OPEN guillemot_saq_4k144 (not signed off): 28 passed; open: goals
       fail logic_power_mw: 19.92 (at most 19.7)

The ECO made 17 changes on 15 cells of the 4K120 part's trees, all
resizes, among them the read-data clock gates of banks 0 and 1 and the
rate controller's target gate to SLVT, and 15 changes on 12 cells of the
4K144 part's, among them one new BUFx2 ahead of ``tdo``'s inverter, which a
later pass resized to BUFx4, over four passes each (FLW-9807 and FLW-9815
in the routing stage's log).

=========================  ===========  ===========  ===========  ===========
figure                     R26          R28          R27          R29
=========================  ===========  ===========  ===========  ===========
setup at SS (ps)           +115.9       +115.9       +37.4        +37.2
hold (ps)                  +3.6         +3.6         +3.0         +2.9
logic power (mW)           15.99        15.99        19.92        19.92
clock power (mW)           3.47         3.47         4.31         4.31
clock cells                809          809          912          913
mean clk_core at SS (ps)   255.6        255.9        273.1        273.1
tck spread in scan (ps)    28.7/29.4    21.2/23.2    24.4/35.9    22.2/24.6
clk_core spread, func      28.7/29.4    21.2/23.2    24.4/26.0    22.2/24.6
hold buffers (scan links)  1,929 (160)  1,929 (160)  1,934 (257)  1,934 (257)
drop VDD / VSS (mV)        7.84/7.23    7.84/7.23    7.72/5.10    7.72/5.09
BIST select setup SS (ps)  +223.3       +223.2       +130.8       +126.8
routed utilization         54.88%       54.88%       55.39%       55.39%
=========================  ===========  ===========  ===========  ===========

The 4K144 part's setup miss grew by 0.2 ps: its worst path, ``rec_ready``
into ``u_record.rec_data[50]``, has the same data and capture delays as in
R27 and starts 0.2 ps later (the input's external delay from 738.4 to
738.6 ps), since the port budget counts from the register nearest the mean
clock arrival and the ECO moved the arrivals around that mean. Its mean
clk_core arrival came down from 273.149 to 273.085 ps, and its hold at FF
in the scan modes from +2.96 to +2.95 ps.

Threshold swaps and the hold ECO: R30 and R31
---------------------------------------------

R29 left the 4K144 part's logic power at 19.92 mW against its 19.7 mW goal
and R25's 19.76 mW. On R29's routed layout, with sign-off's TT libraries,
parasitics and workload activity, every SLVT logic cell swapped to LVT
would have saved 0.32 mW, every clock tree cell 0.29 mW (the trees stay
SLVT by design) and every LVT flop swapped to RVT 0.45 mW. The routing
stage's swap step had put every candidate on LVT at once and then taken
back, pass by pass, each swap whose cell or neighbours fell under the
margin, so a path with many candidates lost all of them: 3,593 of 14,928
candidates stayed.

Changes, in ``flow/power_recovery.tcl`` and ``flow/route.mk``:

- ``e898aba``: one candidate at a time, the most slack first, on the
  extracted wires; a swap stays where the cell, its input drivers and its
  loads keep the margin and no setup end within 10 ps over the margin loses
  slack. The 4K144 part's margin is 42 ps (was 60 on the global routing
  estimate); the 4K120 part keeps 120 ps. Tried on R29's routed layout,
  this took 9,706 more cells to LVT and the logic power to 19.69 mW with
  the worst setup unchanged at +37.17 ps; without the watched ends it read
  +37.03 ps.
- ``f85edee``: the first layout with that step kept the flow's worst setup,
  but ``make timing-classes`` read +34.7 ps with 60 ends under +38 ps: the
  flow's constraints leave scan_en free, and under them a lane multiplier
  path into ``u_lane[2].u.m1_sum[9]`` read +43.9 ps where sign-off's read
  +34.7 ps. The step now also times sign-off's mbist constraints at SS
  (mbist leaves the BIST select free and so times every func path).
- ``f86c6f9`` and ``702c1bf``: on that layout the routing stage's hold ECO
  read ``u_record.spare_valid`` over its -12.5 ps margin in the padded scan
  scenes and left it, and sign-off (``signoff run --only power,slack``)
  read its hold at +0.008 ps at FF in shift and capture, with 19.693 mW of
  logic power and +36.8 ps of setup. The margin is now -10 ps, 5 ps over
  the 15 ps pad. It then buffered four ends (``spare_valid`` and
  ``rec_data[110]``, ``[112]`` and ``[117]``); with LVT buffers, which cost
  about 20 ps at SS, sign-off put ``rec_data[110]`` at +34.5 ps of setup,
  so the buffer is now an SLVT BUFx2.

R30 is the 4K120 part, ``make final`` at 7 threads at ``f85edee`` from
R28's tree stage and ``make signoff-part SIGNOFF_ARGS=--record``; the
layout at ``702c1bf`` rebuilds its DEF byte for byte (sha256
``6777ce241dab43fc``). R31 is the 4K144 part, ``make final`` at 7 threads
at ``702c1bf`` from R29's tree stage and ``make signoff-part
SIGNOFF_ARGS=--record``, whose sign-off run failed on ``goals`` alone since
nothing failed under the logic power row of ``signoff/pending``; with that
row gone (``919da85``), the sign-off command with ``--record`` on the same
build. Every own check of both parts passed with its bad twin, but the 4K144
part's ``clock-skew``, on the mean window alone; ``clock-skew-bad`` passed
on both, its late-TAP copy at 27.8 ps (4K120) and 27.1 ps (4K144) with a
TAP register latest. Excerpts: ``signoff_R30.txt``, ``signoff_R31.txt``.

::

  R30  SIGNOFF PASS guillemot_saq: 29 passed; not applicable: frozen, antenna, levels, faults, record
  R31  SIGNOFF PASS guillemot_saq_4k144: 29 passed; not applicable: frozen, antenna, levels, faults, record

=========================  ===========  ===========  ===========  ===========
figure                     R28          R30          R29          R31
=========================  ===========  ===========  ===========  ===========
SLVT cells swapped         --           6,706        3,593        13,159
setup at SS (ps)           +115.9       +124.5       +37.2        +36.8
hold (ps)                  +3.6         +4.8         +2.9         +3.8
logic power (mW)           15.99        15.91        19.92        19.69
clock power (mW)           3.47         3.47         4.31         4.31
sequential power (mW)      --           7.86         9.34         9.34
combinational power (mW)   --           4.59         6.27         6.05
clock cells                809          809          913          913
mean clk_core at SS (ps)   255.9        255.8        273.1        273.1
tck spread in scan (ps)    21.2/23.2    21.2/23.2    22.2/24.6    22.2/24.6
hold buffers (scan links)  1,929 (160)  1,929 (160)  1,934 (257)  1,937 (257)
drop VDD / VSS (mV)        7.84/7.23    7.84/7.23    7.72/5.09    7.71/5.09
BIST select setup SS (ps)  +223.2       +223.2       +126.8       +126.8
SLVT share                 9.7%         4.2%         18.1%        6.2%
=========================  ===========  ===========  ===========  ===========

The 4K144 part's setup figure reads 0.4 ps under R29's: its worst path,
``rec_ready`` into ``u_record.rec_data[50]``, has the same cells and
delays, and its input budget counts from another register near the mean
clock arrival, 0.4 ps later (``u_predictor.u_bank[4].u_bank.wdata_q[100]``
at 284.0 ps against ``u_lane[2].u.m1_coef[5]`` at 283.6 ps). It stays over
R25's +36.1 ps, the figure before the reset repair, and under the +38 ps
target. The 4K120 part's setup rose by 8.6 ps; its worst path is now
``u_intake.beat_count[5]`` into ``u_intake.half_value[7][10]``.

The 4K144 part's logic power meets its goal by 0.007 mW. Sign-off reads
the power of the layout deterministically from the workload, but any later
change of the part's layout may lose that margin.
