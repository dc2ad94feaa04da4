Release 1.6: spare cells and revision bits
==========================================

Release 1.6 adds spare groups and metal-programmable revision bits to 1.5's
layout. The function, pins, outline, grid, bumps, bands and constraints are
1.5's; only the IDs change in the RTL (``ID`` 0x5A51_0106, IDCODE
0x7A5C_0001), and ``make equiv-release`` proves ``rtl/`` equal to 1.5's
(``041ece5``) with the ID literals set alike. The layout that this record
describes was built by ``make final`` at 8 threads from the committed flow
of ``5785c0b`` and signed off in R22 (``make signoff --record`` on
``e52dea3``, whose layout inputs are those of ``5785c0b``).

Start
-----

Before the rebuild, ``make check-floorplan`` on R20's build (1.5) read
52.09% at the floorplan. The 1.6 netlist measures 52.27% with the spares and
the revision cells (FLW-0702 gives 52.03% for the cells before the spares),
against the plan's 52.31%, inside the window of 51.5 to 52.5%.

Groups and coverage
-------------------

``flow/spares.tcl`` (FLW-9704) placed 62 full groups on the 22.32 x 21.6 um
staggered grid and 16 channel groups, 1,094 cells and 92.9 um2. The ten full
groups in the west strip hold no flop, so 52 spare flops join the clk_core
tree. ``make spare-coverage`` measures every site of every row:

=============  ==================  ===============
region         farthest site (um)  plan (um)
=============  ==================  ===============
logic band     13.77               13.7
west strip     13.68               13.5
channel 0 to 3 11.50 each          11.9
=============  ==================  ===============

All 62 full groups hold their 16 cells (15 in the strip) and the 16 channel
groups their 7, every cell fixed. The spares of the seven types that only
full groups hold (AND2, OR2, NAND4, NOR4, OAI22, XOR2 and the flop) are up
to 94.6 um from the top of channels 2 and 3, as the plan has it.

``make revision-cells`` finds the eight pairs whole on the placed and routed
layouts, ``ID[15:12]`` reading 0x0 and ``IDCODE[31:28]`` 0x7, each unloaded
cell 0.16 to 1.11 um from its twin.

Trials
------

The first trial placed 69 groups of 15 cells on a 24 x 16 um grid aligned
to the core edges. Its coverage left 24.1 um at the band's north edge and in
the strip, so the grid moved to the plan's 22.32 x 21.6 um with the outer
rows 7.56 um in. Four grid points then fell in the 2 um gaps between SRAM
pairs and stopped the floorplan (FLW-9703); a point within 2.5 um of an SRAM
now counts as over it. The groups took a third inverter, since the 1.1 cone
draws 36% of its cells as inverters.

With a flop in every group the tree came out differently: 695 clk_core tree
buffers in 8 levels against R20's 711 in 10, the routed clk_core mean 17 ps
later at FF (190.2 ps against 173.4 ps in func), 2,722 hold buffers and the
TAP part of tck 28.6 ps wide at SS. The strip's eight flops stood 34 to 53 um
from any clk_core sink and got a leaf of their own. A trial with the spare
flops off the clock (not a release option, since L1 wants them on the tree)
gave R20's shape back, 715 buffers in 10 levels. A third trial with the
strip's groups flop-free gave 679 buffers in 9 levels, 2,314 hold buffers and
every skew check passing, and it is the release flow.

The tck delay fit stopped at FLW-9516 twice on these layouts, the hclk
branch 7.8 ps from clk_core's mean at FF. The two delay cells scale alike
between corners, so a branch whose tree scales otherwise misses one corner.
The fit now weighs an offset at SS by half, since hold at SS has about 20 ps
more margin and setup in the scan modes has the whole tck period, and stops
past 6 ps; the release layout's branches come to 0.9, 3.0 and 1.3 ps.

Clock wire on M7
----------------

The router keeps the clock nets' layer ranges only as far as it can, and the
first detailed route of the release layout left 62 clock nets with wire on
M7. A pass after detailed routing (``flow/post_detail_route.tcl``) closes
every free M7 track with 8,820 temporary obstructions that keep clear of the
wire already there, reroutes those nets incrementally and removes the
obstructions (FLW-9611 to FLW-9613). No clock net is left on M7 (``make
clock-m7``), the router left 0 violations, and the pass takes a few seconds.
Tried first on 1.5's tree stage, it moved five signal nets and left setup at
+95.7 ps against +94.9 ps, with the clk_core spread 2 ps wider, because the
wire went to M5.

Figures
-------

The flow's figures of the release layout (``make`` targets on R22's build):

============================  ==================  ==================  ============
figure                        1.6                 1.5 (R20)           limit
============================  ==================  ==================  ============
start                         52.27%              52.09%              51.5 to 52.5%
routed utilization            54.56%              54.45%              56%
clock-net cells               828, all SLVT       857                 1,000
mean clk_core, func SS        247.8 ps            284.0 ps            284.0 ps
clk_core spread SS / FF       17.9 / 15.8 ps      18.1 / 16.7 ps      30 ps
tck in shift SS / FF          17.9 / 15.8 ps      18.1 / 16.7 ps      25 ps
hold buffers, scan links      2,314, 765          2,228, 771          2,333, 900
clock nets on M7              0                   60                  0
worst setup, flow's report    +90.8 ps            +92.9 ps
============================  ==================  ==================  ============

Sign-off's figures stand in ``runs/signoff_R22.txt`` and in the README.

Not checked
-----------

The spare cells are not simulated: they have tied inputs and open outputs,
and no test drives them. The coverage figure is distance from a site to a
group's outline centre, not routed wire length.
