Guillemot-SAQ integration notes
===============================

Guillemot-SAQ comes to the chip as one hardened block, built flat in ASAP7,
as the 4K120 part ``guillemot_saq`` for 1.1 GHz or the 4K144 part
``guillemot_saq_4k144`` for 1.33 GHz. Luma enters on the west edge, one record
per superblock leaves on the east edge, configuration arrives over AHB-Lite
on the south edge, and the TAP and the 16 scan chains sit on the north edge.
The block takes its supply straight from the package bumps above it, on its
own M9 straps, and the top crosses it on M7 in 16 bands kept free for it.
This page tells the chip team how to place the block, feed it, clock it,
reset it and test it. What the ports and registers do is in
``interface.rst``, and how the block works is in ``specification.rst``.

Figures that a new layout can move are given in tables and name their run
(``runs/README.rst``). The section on release 1.7 gives those of R24 and
R25, the two parts' sign-off runs (``runs/release_1.7.rst``), and the
section on releases 1.6 and 1.6.1 those of
R22, ``make signoff --record`` on commit ``e52dea3``
(``runs/spares_1.6.rst``). The tables below are those of R20, ``make
signoff --record`` on the release 1.5 layout (commit ``f33f47f``), which
ended ``SIGNOFF PASS`` with every own check passing
(``runs/clock_tree_1.5.rst``). Release 1.5
keeps 1.4's outline, SRAM row, pins and grid, and its layout has a new
placement, new clock trees and new chains, so every clock, skew, scan,
power, drop and port figure moved, while the positions of the SRAMs, the
pins, the bumps and the bands did not. The figures of release 1.4 stand beside them. They are
those of R17, the sign-off of the 1.4 layout (``runs/outline_1.4.rst``),
which the release run R18 rebuilt byte for byte. The position tables still
give R13's positions of release 1.3 beside R17's, since R20's are R17's.
Figures that rest on the typical-only view of the SRAM are marked as
estimates and listed at the end.

Release 1.7
-----------

Release 1.7 comes as two parts from one RTL, the 4K120 part
(``guillemot_saq``, clk_core at 909 ps) and the 4K144 part
(``guillemot_saq_4k144``, clk_core at 753 ps, for 4K144 on the same two
pipes). Both have the function of release 1.6.1, whose zero-target hold is
now part of the RTL, and the same register map, pins and their order,
outline, SRAM row, bumps, bands, M7 to M9 grid, spare grid and clock plan.
Both abstracts equal release 1.4's reference in outline, pins, edges, order
and M7 to M9 (``make views``), so either part drops into the same place of
the top floorplan and grid. They differ in the clk_core period, in the
crossing bounds that follow it, in the 4K144 part's denser straps on M5 and
M6, which the abstract does not show, and in their IDs, by which software
and the tester tell them apart:

==========  ===========  ===========  =========================
part        ``ID``       IDCODE       clk_core
==========  ===========  ===========  =========================
4K120       0x5A51_0107  0x9A5C_0001  909 ps, 1.1 GHz
4K144       0x5A52_0107  0x9A5C_1001  753 ps, 1.33 GHz
==========  ===========  ===========  =========================

``ID[31:16]`` gives the part (0x5A51 or 0x5A52) and ``IDCODE[27:12]`` its
part number (0xA5C0 or 0xA5C1). Every port budget is the same absolute time
in both parts, so the top's budgets do not change with the part, but the
record's ``rec_ready`` leaves the 4K144 part's output stage 268 ps in place
of 424 ps, and the 4K144 part needs a clk_core that meets its period.

The figures of R24 (4K120) and R25 (4K144), at SS unless named:

=========================================  ============  ============
figure                                     4K120 (R24)   4K144 (R25)
=========================================  ============  ============
mean clk_core arrival, sign-off            254.8 ps      266.5 ps
mean clk_core arrival, clock-skew check    261.7 ps      276.4 ps
mean hclk arrival                          158.2 ps      181.3 ps
mean tck arrival, func                     410.8 ps      419.9 ps
mean tck arrival, shift and capture        386.2 ps      399.3 ps
setup, worst                               +98.7 ps      +36.1 ps
worst port slack, pixel stream             +227.7 ps     +117.1 ps
worst port slack, record                   +95.2 ps      +38.1 ps
worst port slack, rate target              +226.5 ps     +77.2 ps
worst port slack, AHB                      +918.5 ps     +795.1 ps
power at TT, sustained workload            32.98 mW      36.79 mW
logic power                                15.95 mW      19.76 mW
clock power                                3.46 mW       4.22 mW
drop at 1.25 times, VDD                    7.91 mV       7.97 mV
drop at 1.25 times, VSS                    7.29 mV       5.55 mV
SLVT share                                 10.2%         19.7%
=========================================  ============  ============

The port slacks come from ``make timing-classes`` with a bar of 3,000 ps
on sign-off's parasitics, whose timer reads within about 3 ps of sign-off's.
Both parts keep the block's share of the 3% drop, 8.51 mV on VDD and 7.32 mV
on VSS, so the top keeps 12.49 mV and 13.68 mV of the 21.0 mV with either
part. The mean clk_core arrival differs between the parts by 11.7 ps at SS on sign-off's figure
(254.8 and 266.5 ps), so a top tree balanced to one part must move its taps by that much
for the other; both miss the window of 247.8 +/- 10 ps that was set to keep
1.6's balance (``signoff/pending``, ``clock_mean_window``). The chains are
stitched again on each part's placement, so each part has its own pattern
set, told apart by the IDs.

Release 1.6 and 1.6.1
---------------------

Release 1.6 is the design of release 1.5 with spare cells in its layout and
revision bits that metal can change, so that a late fix needs new metal
masks only. Release 1.6.1 is the first such fix. The function of 1.6, the
register map, the pins and their order, the outline, the SRAM row, the
power grid, the bumps, the bands, the clocks, the modes, the constraints and
the port budgets are those of 1.5.

Spare cells. 78 groups of spare cells stand fixed in the layout, named
``spare*`` (``runs/spares.png``):

=============  ======  ================================================================
group          count   cells, all LVT ``_ASAP7_75t_L``
=============  ======  ================================================================
full           52      three INVx2, NAND2xp5, NOR2xp33, AND2x2, OR2x2, NAND4xp25,
                       NOR4xp25, AOI22xp5, OAI22xp5, XOR2xp5, BUFx4, DFFHQNx1,
                       TIEHIx1, TIELOx1
west strip     10      the full group without the flop
channel        16      INVx2, NAND2xp5, NOR2xp33, AOI22xp5, BUFx4, TIEHIx1, TIELOx1
=============  ======  ================================================================

The full groups stand on a 22.32 x 21.6 um staggered grid over the logic
band and the west strip, and the channel groups four up each SRAM channel, so
every standard-cell site lies within 13.8 um of a group (``make
spare-coverage``). Every spare input sits on its group's TIELO and every
output is open, so no spare switches. The 52 spare flops are non-scan
sinks of the ungated ``clk_core`` tree with D tied low, off the chains, and
count in the clock figures.

Revision bits. ``ID[15:12]`` (the metal revision) and ``IDCODE[31:28]``
(the version) each come from a TIEHI and a TIELO cell placed side by side
(``u_ahb.u_id_revision.g_bit[i]`` and ``u_tap.u_version.g_bit[i]``). A
metal-only change moves a bit by wiring its load to the other cell.

A metal-only change. A fix is written as RTL, synthesized for equivalence,
and built on the routed database from the nearest free spares, rewired in
metal with every cell left in its place, and the revision bits move with it
(``make eco``). Sign-off's ``frozen`` check of the ECO level holds the cells
of the base layers, the pins, their order and the outline.

Release 1.6.1. A superblock whose compared target (``target_sb``) is zero
now takes the hold set: the deltas stay and the record's ``action`` is 0. A
commit still restarts the deltas at the next ``pix_sof`` (``interface.rst``
and ``specification.rst`` of the patched copy, ``eco/doc.patch``). The ECO
takes 39 spares from 11 groups over the decision and rate-control logic for
a zero detect and the clear of the band registers, and moves five revision
bits:

==========  ============  =============
release     ``ID``        IDCODE
==========  ============  =============
1.6         0x5A51_0106   0x7A5C_0001
1.6.1       0x5A51_1106   0x8A5C_0001
==========  ============  =============

For the chip team these things change:

- Clock latency. The spare flops joined the ``clk_core`` tree and the tree
  is new. At SS the mean arrival at the registers is 239.8 ps for
  ``clk_core`` (276.2 ps in R20), 185.2 ps for ``hclk`` (164.3 ps), 382.0 ps
  for ``tck`` in the functional modes (410.6 ps) and 371.8 ps for ``tck`` in
  the scan modes (406.9 ps), in R22 and the same within 0.3 ps on the 1.6.1
  layout. A top balanced to 1.5's latencies moves its taps by the
  difference. The spread of ``tck`` in shift and capture is 17.9 ps at SS and
  15.8 ps at FF (``make clock-skew``).
- IR drop. The block's static drop at 1.25 times the peak is 7.87 mV on VDD
  and 7.25 mV on VSS in R22 (7.88 and 7.26 mV in R20), the same on the 1.6.1
  layout, so the top keeps 13.13 mV on VDD and 13.75 mV on VSS of the 21.0
  mV (estimates, Power and IR drop below).
- Scan content. The spare flops are off the chains, and the chains are
  stitched again on the new placement, so a pattern set for 1.5 does not
  apply; the IDs tell the parts apart.
- Clock wire. No clock net runs on M7 any more (``make clock-m7``).

The pins, with their positions and order, the outline, the SRAM row, the
grid, the bumps, the bands and the abstract's M7 to M9 are those of 1.5, and
``make views`` and ``make eco-views`` hold both releases' abstracts to them.

After 1.6.1 these spares are left: 193 INVx2, 69 NAND2xp5, 78 NOR2xp33, 54
AND2x2, 61 OR2x2, 54 NAND4xp25, 60 NOR4xp25, 78 AOI22xp5, 62 OAI22xp5, 62
XOR2xp5, 76 BUFx4 and 52 DFFHQNx1 (``build/eco/layout/1_change.rpt``).

Release 1.5
-----------

Release 1.5 is the design of release 1.4 with clock trees built to a plan.
Up to 1.4 the tree builder chose its own buffers, and similar layouts came
out with trees far apart. In 1.5 the ``clk_core`` and ``hclk`` trees are
built from named SLVT clock buffers, and the flow builds the ``tck`` tree
itself, with delays on its branches to the ``hclk`` scan clock mux and to the
TAP, so that in shift and capture the TAP and the registers behind both
muxes see ``tck`` within a few ps of each other (``specification.rst``,
Clock trees and repair). The function, the register map, the pin list, the
outline, the power grid, the clocks, the modes, the constraints and the port
budgets are those of 1.4. The chains are stitched again on the new trees, so
the revision IDs change: ``ID`` reads 0x5A51_0105 and the TAP IDCODE
0x6A5C_0001 (0x5A51_0104 and 0x5A5C_0001 in 1.4). Nothing else changes in
the RTL, which ``make equiv-release`` shows against release 1.4's RTL with
the two ID constants set alike.

For the chip team these things change:

- Scan content and chain order. A pattern set for 1.4 does not apply to 1.5,
  and the new IDs let a tester tell the parts apart. The 16 ports, the
  domains and lengths of the chains and the shift and capture protocols are
  unchanged.
- Clock latency. The trees are new. At SS the mean arrival at the registers
  is 276.2 ps for ``clk_core`` (281.8 ps in R17), 164.3 ps for ``hclk``
  (172.4 ps), 410.6 ps for ``tck`` in the functional modes (398.9 ps) and
  406.9 ps for ``tck`` in the scan modes (390.2 ps). A top balanced to 1.4's
  latencies moves its taps by the difference, and the timing models change
  with them. In shift and capture the spread of ``tck`` falls from 27.1 ps to
  16.7 ps at FF (``make clock-skew``). The first table of Clocks below gives
  every clock and corner of R20 beside R17's.
- IR drop. The block's static drop at 1.25 times the peak is 7.88 mV on VDD
  and 7.26 mV on VSS in R20, against 8.51 and 7.32 mV in R17. Of the 21.0 mV
  that the 3% limit gives each rail, the top now has 13.12 mV on VDD and
  13.74 mV on VSS, against 12.49 and 13.68 mV in 1.4 (estimates, Power and IR
  drop below).

The pins, with their positions and their order along each edge, the outline,
the SRAM row, the power grid, the bumps, the 16 M7 bands and the M9 supply
columns are those of 1.4, and so are the port budgets, the clocks and their
uncertainties. The 1.5 abstract equals 1.4's in its outline, pins, edges, pin
order and M7 to M9 obstructions and supply pins (``make views`` compares it
with 1.4's abstract). Only its M1 to M6 and implant obstructions follow the
new placement and routing, as in every release, so a top placed and routed
around 1.4 needs only the new views and the new latencies.

The specification keeps every clock net off M7, but 60 clock nets still
carry 1,159 um of wire there in R20, an item that ``signoff/pending`` lists.
All of it lies on the block's own M7 tracks between the bands, none in a
band, so the top's bands are as free as in 1.4.

Release 1.4
-----------

Release 1.4 is the design of release 1.3 in a smaller outline. The outline
had been sized for the 1.0 netlist, and the 1.3 netlist, about 4% smaller
since the clock gating of 1.2, started in it at 49.8% utilization. Release
1.4 sizes the outline again at 52% starting utilization with the same rules
(``specification.rst``, Floorplan). The function, the register map, the
pin list, the clocks, the modes, the constraints and the port budgets are
those of 1.3. The chains are stitched again on the new placement, so the
revision IDs change: ``ID`` reads 0x5A51_0104 and the TAP IDCODE
0x5A5C_0001 (0x5A51_0103 and 0x4A5C_0001 in 1.3). Nothing else changes in
the RTL, which ``make equiv-release`` shows against release 1.3's RTL with
the two ID constants set alike.

For the chip team these things change:

- Outline. The die is 227.556 x 192.24 um (43,745 um2), against 232.47 x
  196.56 um (45,694 um2) in 1.3, and the core runs from (2.16, 2.16) to
  (225.396, 190.08) um. The origin stays at the die's lower-left corner, and
  the block is still placed in R0 only.
- Pin coordinates. Every pin keeps its name, layer, edge and order along its
  edge, and moves with the outline. The west and east pins close up along
  the shorter edges, the south group keeps its 0.288 um pitch and moves
  2.448 um west with the die's centre, and the north pins close up toward the
  west corner. The new positions are in Pins below, and every pin's shape is
  in the abstract.
- SRAMs. The row stays packed against the east end in the same four
  pin-facing pairs, so every SRAM moves 4.914 um west and 4.32 um down
  (Outline and placement below). The grid now adds a VDD and a VSS strap on
  M5 at both ends of each SRAM channel's rows, so each channel holds three
  straps of each rail (Bumps and power grid below).
- Scan content and chain order. A pattern set for 1.3 does not apply to 1.4,
  and the new IDs let a tester tell the parts apart. The 16 ports, the
  domains and lengths of the chains and the shift and capture protocols are
  unchanged.
- IR drop. The block's static drop at 1.25 times the peak is 8.51 mV on VDD
  and 7.32 mV on VSS in R17, against 12.03 and 10.60 mV in R13. Of the 21.0
  mV that the 3% limit gives each rail, the top now has 12.49 mV on VDD and
  13.68 mV on VSS, against 8.97 and 10.40 mV in 1.3 (estimates, Power and
  IR drop below).
- Clock latency. The trees are new. At SS the mean arrival at the registers
  is 281.8 ps for ``clk_core`` (272.0 ps in R13), 172.4 ps for ``hclk``
  (194.4 ps), 398.9 ps for ``tck`` in the functional modes (371.4 ps) and
  390.2 ps for ``tck`` in the scan modes (361.4 ps). A top balanced to 1.3's
  latencies moves its taps by the difference. The first table of Clocks
  below gives R17's means at every corner beside R20's.

The bumps keep their 4 x 4 positions from the die's lower-left corner, and
so do the 16 M7 bands, which now run the new die height. The M9 supply pins
keep their x spans and now run the new core height. The pin order, the port
budgets, the clocks and their uncertainties are unchanged.

The abstract's M8 obstruction follows the block's M8 straps, and the last
of them (VSS) ends at y = 188.36 um, because another 2.8 um slot does not fit
below the core's top edge. A strip 1.72 um high along that edge is therefore
open on M8 in the abstract (0.44 um in 1.3), as are the 2 um breaks at x =
74 to 76 um and 124 to 126 um, where the straps change net. The views check
allows openings narrower than one 2.8 um slot. M8 over the block carries
the block's power only, so the top routes nothing there, these openings
included.

Release 1.3
-----------

Release 1.3 has the function of release 1.2 and makes scan capture a test
mode that is timed and simulated. A pattern loaded through the chains
captures the logic's response on one ``tck`` pulse with ``scan_en`` low, and
the response is shifted out while the next pattern goes in (Scan capture
below). ``ID`` reads 0x5A51_0103 and the TAP IDCODE 0x4A5C_0001. The port
budgets, the register map, the record interval and the resets are those of
1.2.

For the chip team three things changed:

- SRAM enable. Each bank's macro enable is cut by ``scan_mode`` instead of
  ``scan_en``, so in capture the SRAMs are neither read nor written and
  their outputs keep the word of the last access before scan. In the
  functional, BIST and shift modes the enable is the one of 1.2. It differs
  only with ``scan_en`` high and ``scan_mode`` low, which the chip must
  never drive (Scan and test below).
- Scan content and chain order. Synthesis of the 1.3 RTL gives a netlist
  with fewer cells than 1.2's (``specification.rst``, Scan capture), so
  placement and both stitches differ and the chain order changes. A pattern
  set for 1.2 does not apply to 1.3, and the new IDs let a tester tell the
  parts apart. The 16 ports, the domains of the chains and the
  shift protocol are unchanged.
- Capture constraints. The views add ``guillemot_saq_capture.sdc``, so that
  the chip can time its own test mode with the block in capture.

Pins, pin order, outline, SRAM placement, power grid and M7 bands stayed
those of 1.2. The clock latencies moved with the new trees, and the static
drop at 1.25 times the peak rose from 1.21% (R9) to 1.72% (R13) on the
worse rail, which left the top 1.28% of the 3%. Capture is timed at SS, TT
and FF with positive hold at every corner, and the capture simulation
passes on the final netlist (Scan capture below).

Release 1.2
-----------

Release 1.2 has the function of release 1.1 and draws less power. Its
registers that hold a value for many cycles are clocked through 96 new clock
gates (the kit's ``ICGx1_ASAP7_75t_L``, 104 with the SRAM gates of 1.1), so
75.6% of the 14,106 flops see no clock edge while their group holds, and
the logic takes 16.5 mW on the sustained workload instead of 33.0 mW (R9
against R6). Nothing at a port changes except
the revision IDs: ``ID`` reads 0x5A51_0102 and the TAP IDCODE 0x3A5C_0001.
The port budgets, the register map, the record interval and the resets
are those of 1.1.

For the chip team three things change:

- Power. The block takes 33.5 mW on the sustained workload (R9) against
  50.1 mW in 1.1, and the grid load at 1.25 times the peak falls from 62.6
  to 41.9 mW (estimates, since the SRAMs' share rests on their typical-only
  view). The static drop at 1.25 times falls from 2.13% to 1.21% on the
  worse rail, which leaves the top 1.79% of the 3%.
- Scan content and chain order. The chains were stitched again by clock
  leaf once the trees were built, so a pattern set for 1.1 does not apply
  to 1.2, and the new IDs let a tester tell the parts apart. The 16 ports,
  the domains of the chains and the shift protocol are unchanged, and the
  lengths are in Scan and test below. In shift ``scan_en`` opens every
  clock gate.
- Clock latency. The clock trees are new, and they balance the flops behind
  each gate against the free ones, so a gate's own clock pin runs early by
  the gate's delay. The mean arrival at clk_core's registers is 266.3 ps at
  SS in R9, against 241.8 ps in R4, so a top balanced to 1.1's latency
  moves its taps by the difference. The clock ports drive the same cells as
  in 1.1 (``clk_core`` and ``hclk`` an input of their scan clock mux,
  ``tck`` the root buffer of its tree), so each clock pin presents the same
  cell input to the top's tree.

Pins, pin order, pin shapes, the outline, the SRAM placement, the power
grid, the bumps it was built for and the M7 bands are 1.1's. The 1.2
abstract equals 1.1's in its outline, pins, pin order and M7 to M9
obstructions (``make views`` compares it with
``tests/cases/abstract_1_1.lef``), so a top placed and routed around 1.1
needs only the new views.

Release 1.1
-----------

Release 1.1 changes one rule of the decision stage. Where a block's stored
segment runs on the same quantizer index as the lowest-cost segment, the
block keeps its stored segment, so the record's ``seg`` and ``pred`` fields
and the stored word can differ from 1.0's for the same input. Cost, rate,
distortion, ``bits``, ``dist``, the rate action, the statistics and the
throughput do not change (``specification.rst``, Release 1.1 tie rule). The
``ID`` register reads 0x5A51_0101 and the TAP IDCODE 0x2A5C_0001, so
software and the tester can tell the releases apart.

The change was made as an ECO on the routed 1.0 layout, and the hand-off
database is the ECO's. Ports, pin shapes and order, outline, the power grid,
the bumps it was built for, the M7 bands and the clock trees are those of
1.0. Every 1.0 cell keeps its place, 170 cells of the old logic are gone and
the new logic stands in the gaps. The 1.1 abstract equals 1.0's in its
outline, pins and M7 to M9 obstructions (``make views`` compares them), so a
top placed and routed around 1.0 needs no change beyond the new views.

Outline and placement
---------------------

The origin is the die's lower-left corner, and every position on this page
is in um from it.

==========================  ==============================================
item                        value
==========================  ==============================================
die                         227.556 x 192.24, corners (0, 0), (227.556, 0),
                            (227.556, 192.24) and (0, 192.24)
core                        (2.16, 2.16) to (225.396, 190.08), 223.236 x
                            187.92
margin around the core      2.16 on every side, no cells
orientation                 R0 only
SRAM row                    eight ``fakeram_256x128`` (16.72 x 84), y =
                            106.08 to 190.08, x = 45.576 to 225.376
SRAM halo                   1 at the sides, 2.16 above and below
TAP and BIST controller     west of bank 0, beside the SRAM row
logic band                  below the SRAM row, intake west, record east
==========================  ==============================================

The block must be placed in R0. The pin edges and the bump grid that the
power grid was built on (see below) hold in that orientation only, so a
mirrored or rotated copy would meet neither.

The SRAMs stand in four pin-facing pairs. The west one of each pair is
mirrored, so that the two face the 10 um channel between them. The x
columns give each SRAM's lower-left corner in R17's DEF and in R13's, and
every SRAM's lower edge lies at y = 106.08 (110.40 in R13). R20's DEF
places every SRAM at R17's position and orientation, so the table holds for
release 1.5 too.

=====  ===================================================  =======  =======  =============
bank   instance                                             x, R17   x, R13   orientation
=====  ===================================================  =======  =======  =============
0      ``u_predictor.u_bank[0].u_bank.u_sram.u_macro``      45.576   50.490   FN (MY)
1      ``u_predictor.u_bank[1].u_bank.u_sram.u_macro``      72.306   77.220   N (R0)
2      ``u_predictor.u_bank[2].u_bank.u_sram.u_macro``      91.044   95.958   FN (MY)
3      ``u_predictor.u_bank[3].u_bank.u_sram.u_macro``      117.774  122.688  N (R0)
4      ``u_predictor.u_bank[4].u_bank.u_sram.u_macro``      136.458  141.372  FN (MY)
5      ``u_predictor.u_bank[5].u_bank.u_sram.u_macro``      163.188  168.102  N (R0)
6      ``u_predictor.u_bank[6].u_bank.u_sram.u_macro``      181.926  186.840  FN (MY)
7      ``u_predictor.u_bank[7].u_bank.u_sram.u_macro``      208.656  213.570  N (R0)
=====  ===================================================  =======  =======  =============

The channels run from x = 62.296 to 72.306, 107.764 to 117.774, 153.178 to
163.188 and 198.646 to 208.656. Between the core's west edge and bank 0,
where the TAP and the BIST controller sit below the north pins, the row
leaves 43.4 um (48.3 um in 1.3).

The top routes over the block in its M7 bands alone, and the layers are
shared out as follows:

========  ===================================================================
layer     over the block
========  ===================================================================
M1 to M6  the block's own, with its shapes as obstructions in the abstract
M7        the block's own, except the 16 bands below, which are the top's
M8        the block's power straps, covered by obstructions over the core
          in the abstract, except openings narrower than 2.8 um (Release 1.4
          above)
M9        the block's VDD and VSS straps under the four bump columns, 14.4
          um wide each, which are its supply pins, and free between them
========  ===================================================================

Pins
----

All 374 signal pins are 0.024 um wide and reach 0.084 um in from the die
edge, on M4 on the west and east edges and on M5 on the south and north
edges. The table gives each group's range along its edge (y on the west
and east edges, x on the south and north edges), at the pin centres, in
R17's abstract and, beside them, in R13's. R20's abstract has every pin at
R17's position, as ``make views`` checks, so the R17 column holds for
release 1.5 too. Buses run in index order, bit 0 at the low end. The full
list, with every pin's shape, is in the abstract ``guillemot_saq.lef``
written by ``make views``, and the DEF places every pin at the same point.

=====  =====  ====================================  ========================  ========================
edge   layer  pins                                  position, R17 (um)        position, R13 (um)
=====  =====  ====================================  ========================  ========================
west   M4     ``pix_data[0]`` to ``pix_data[79]``   y = 2.796 to 101.676      y = 2.796 to 105.852
west   M4     ``pix_ready``                         y = 102.972               y = 107.148
west   M4     ``pix_sof``                           y = 104.220               y = 108.444
west   M4     ``pix_valid``                         y = 105.468               y = 109.740
east   M4     ``rec_data[0]`` to ``rec_data[127]``  y = 2.556 to 104.076      y = 2.556 to 108.300
east   M4     ``rec_ready``                         y = 104.892               y = 109.164
east   M4     ``rec_valid``                         y = 105.660               y = 109.980
south  M5     ``rt_target[0]`` to ``[31]``          x = 94.620 to 103.548     x = 97.068 to 105.996
south  M5     ``hrdata[0]`` to ``[31]``             x = 103.836 to 112.764    x = 106.284 to 115.212
south  M5     ``hreadyout``, ``hresp``              x = 113.052, 113.340      x = 115.500, 115.788
south  M5     ``clk_core``, ``rst_n``               x = 113.628, 113.916      x = 116.076, 116.364
south  M5     ``haddr[0]`` to ``[11]``              x = 114.204 to 117.372    x = 116.652 to 119.820
south  M5     ``hclk``, ``hready``, ``hresetn``,    x = 117.660 to 118.524    x = 120.108 to 120.972
              ``hsel``
south  M5     ``hsize[0]`` to ``[2]``               x = 118.812 to 119.388    x = 121.260 to 121.836
south  M5     ``htrans[0]``, ``htrans[1]``          x = 119.676, 119.964      x = 122.124, 122.412
south  M5     ``hwdata[0]`` to ``[31]``             x = 120.252 to 129.180    x = 122.700 to 131.628
south  M5     ``hwrite``                            x = 129.468               x = 131.916
north  M5     ``tck``, ``trst_n``, ``tms``,         x = 2.700, 3.804, 4.860,  x = 2.748, 3.996, 5.196,
              ``tdi``, ``tdo``, ``scan_mode``,      5.964, 7.068, 8.124,      6.396, 7.644, 8.844,
              ``scan_en``                           9.228                     10.044
north  M5     ``scan_in[0]`` to ``[15]``            x = 10.332 to 26.652      x = 11.244 to 29.484
north  M5     ``scan_out[0]`` to ``[15]``           x = 27.708 to 44.028      x = 30.684 to 48.876
=====  =====  ====================================  ========================  ========================

The west pins stand 1.248 to 1.296 um apart (1.296 to 1.344 um in R13), the
east pins 0.768 to 0.816 um (0.816 to 0.864 um) and the north pins 1.056 to
1.104 um (1.2 to 1.248 um). The south pins stand 0.288 um apart, as before,
with ``clk_core`` near the middle of the die (x = 113.778, against 116.235).
The seven north pins before the scan buses come in the order listed.

Some AHB inputs are not read, because every access is taken as a word
access: ``hsize``, ``haddr[1:0]``, ``htrans[0]`` and ``hwdata[31:24]``.
They still need a driver, like every input. ``hresp`` is a constant 0
(OKAY).

M7 bands for the top
--------------------

A third of M7 is the top's, for buses that cross the block north to south.
The bands are 4.8 um wide on a 14.4 um pitch from x = 4.8 um and run the
full die height (y = 0 to 192.24). ``flow/floorplan.tcl`` blocks them for
every wire and via of the block, the power grid included. The routed check
(``make check-routed``) fails if any M7 box of the block lies inside them.
On R20's layout it found none of the 23,857 signal and 2,050 supply boxes
on M7 inside them (23,463 and 2,050 in R17).

====  ===============  ====  ===============
band  x (um)           band  x (um)
====  ===============  ====  ===============
0     4.8 to 9.6       8     120.0 to 124.8
1     19.2 to 24.0     9     134.4 to 139.2
2     33.6 to 38.4     10    148.8 to 153.6
3     48.0 to 52.8     11    163.2 to 168.0
4     62.4 to 67.2     12    177.6 to 182.4
5     76.8 to 81.6     13    192.0 to 196.8
6     91.2 to 96.0     14    206.4 to 211.2
7     105.6 to 110.4   15    220.8 to 225.6
====  ===============  ====  ===============

Between the bands the block has its M7 power straps, a VDD and a VSS strap
0.544 um wide and 4.8 um apart in the middle of each 9.6 um gap, and its own
M7 signal wiring. The abstract
(``guillemot_saq.lef``) leaves the bands free and covers the 17 strips
between and beside them with M7 obstructions over the whole die height, so
a top router takes the bands and nothing else on M7. ``make views`` reads
the abstract back and fails if any band is under an obstruction, if any
strip is left open, or if a pin lies in a band.

Bumps and power grid
--------------------

The grid was built for package bumps on a 50 um grid at (25 + 50i, 25 + 50j)
um from the die's origin, with 16 um pads, in columns that alternate VDD
(even i) and VSS (odd i). A bump feeds the block when its whole pad lies on
the die, which gives 16 bumps, 8 per rail. The package must keep these
positions and nets exactly, because the block's M9 straps lie only under
these columns.

=========  ======  ============================  ===============================
column x   net     bumps at y                    block's M9 straps (x)
=========  ======  ============================  ===============================
25         VDD     25, 75, 125, 175              17.8 to 32.2
75         VSS     25, 75, 125, 175              67.8 to 82.2
125        VDD     25, 75, 125, 175              117.8 to 132.2
175        VSS     25, 75, 125, 175              167.8 to 182.2
=========  ======  ============================  ===============================

These are the positions of release 1.3, since the new die still holds the
same 16 whole pads. The next column (x = 225, VDD) has pads that cross the
die's east edge, and the next row (y = 225) lies above the die, so neither
feeds the block. Under each bump column there are five 1.6 um M9 straps on a
3.2 um pitch, which are the block's supply pins in the abstract. They run
the core height, from y = 1.96 (VDD) or 2.15 (VSS) to 190.09, where 1.3's
reached 194.41. Sign-off feeds the grid at three points on each strap
under each pad (``signoff/power_sources.toml``, written from the built grid
by ``scripts/bumps.tcl``), 120 points per rail, in R20 as in R17.

The grid by layer, from ``flow/pdn.tcl``:

=====  =========================================================================
layer  straps
=====  =========================================================================
M1     rails along every row
M2     rails along every row
M5     0.12 um on a 5.4 um pitch, also feeding the SRAMs' M4 pins, and a
       VDD and a VSS strap at both ends of each SRAM channel's rows
M6     0.288 um in 2.7 um slots, shared by region
M7     0.544 um, a VDD and a VSS strap 4.8 um apart in the middle of each
       9.6 um gap between the bands
M8     1.6 um in 2.8 um slots, shared by region
M9     five 1.6 um straps under each bump column
=====  =========================================================================

M8 and M9 carry power only. West of the first VSS column and east of the
last VDD column, three slots in four of M6 and M8 go to the rail that has no
bump column there, and two in four elsewhere.

The M5 straps keep a pitch anchored at the core's corner and do not follow
the SRAM pairs, and the rails of a channel's rows stop at the SRAM halos. In
1.3 that left some channels with a single strap of a rail on their rows, and
the drop along such a rail was the whole rise of 1.3's VDD drop
(``specification.rst``, Power grid). From 1.4 each channel's rows hold three
straps of each rail, and the routed check holds every point of them within
2.7 um of a strap of each rail. In R20, as in R17, the farthest points lie
2.03 to 2.70 um from one.

Power and IR drop
-----------------

Peak power is the testbench's sustained workload on high-detail noise with
every lane busy, measured by sign-off on the routed layout in functional
mode at the TT corner. Each SRAM is counted at its view's own power plus
2 mW, as if all eight were active. The grid is held to 3% static drop per
rail at 1.25 times that power.

=============================================  ==========================  ==========================
figure                                         R20, release 1.5            R17, release 1.4
=============================================  ==========================  ==========================
power on the sustained workload                32.9 mW (estimate)          33.6 mW (estimate)
of it in the eight SRAMs                       17.0 mW (estimate)          17.0 mW (estimate)
of it in logic, all but the SRAMs              15.8 mW                     16.6 mW
of the logic, registers                        7.8 mW                      7.7 mW
of the logic, the clock network                3.4 mW                      4.2 mW
of the logic, other cells                      4.6 mW                      4.6 mW
grid load, 1.25 times the peak                 41.1 mW (estimate)          42.1 mW (estimate)
static drop at the peak, VDD                   6.31 mV, 0.90% (estimate)   6.81 mV, 0.97% (estimate)
static drop at the peak, VSS                   5.81 mV, 0.83% (estimate)   5.85 mV, 0.84% (estimate)
static drop at 1.25 times, VDD                 7.88 mV, 1.13% (estimate)   8.51 mV, 1.22% (estimate)
static drop at 1.25 times, VSS                 7.26 mV, 1.04% (estimate)   7.32 mV, 1.05% (estimate)
share of the 3% used by the block, VDD         38% (estimate)              41% (estimate)
share of the 3% used by the block, VSS         35% (estimate)              35% (estimate)
left to the top at 1.25 times, VDD             13.12 mV, 1.87% (estimate)  12.49 mV, 1.78% (estimate)
left to the top at 1.25 times, VSS             13.74 mV, 1.96% (estimate)  13.68 mV, 1.95% (estimate)
=============================================  ==========================  ==========================

The power by class is sign-off's (``power_mw``, ``macro_power_mw``,
``logic_power_mw`` and the class figures in each run's ``report.json``), and
the drops at the peak and at 1.25 times are those of ``make ir-map`` on the
same run. The supply is 0.70 V, so the 3% limit is 21.0 mV per rail. The
drop runs hold every bump point at its ideal voltage, so the package, the
bumps and anything the top puts between them and the block's M9 straps are
not in these figures. Drops of the two levels add, which leaves the top the
last two rows of the table, 21.0 mV less the block's drop at 1.25 times.
``make ir-map`` holds every 1.5 layout of the block at or below R17's drop at
1.25 times on each rail (8.51 mV on VDD, 7.32 mV on VSS), so a top that
keeps to the 12.49 mV and 13.68 mV that 1.4 left it stays inside its share
with any of them.

In R20 the worst point of both rails lies on M1 at bank 7's SRAM, at
(217.0, 148.0) in the north-east corner, east of the last VDD and VSS bump
columns. In R17 the worst VDD point lay on M1 at the rail of a filler cell
at (206.5, 158.5), in the channel between banks 6 and 7, and the worst VSS
point at the same place as in R20. ``runs/ir_VDD.png`` and
``runs/ir_VSS.png`` show the drop of R20 at 1.25 times the peak with the
bumps and SRAM outlines, and ``runs/ir_map.txt`` holds the figures (``make
ir-map``). The files ending in ``_1.4`` are R17's and those ending in
``_1.3`` R13's.

Clocks
------

The three clocks are asynchronous to each other. The block makes every
crossing between them itself, with two-flop synchronizers and synchronized
handshakes.

============  ========  =======================================  ========================
clock         period    uncertainty (setup, hold)                drives
============  ========  =======================================  ========================
``clk_core``  909 ps    30 ps, 8 ps                              datapath, SRAMs, BIST
``hclk``      2.5 ns    30 ps, 8 ps                              AHB-Lite slave
``tck``       10 ns     30 ps, 8 ps                              TAP, every register in
                                                                 scan shift and capture
============  ========  =======================================  ========================

The port budgets count from the mean clock arrival at the block's
registers, not from its clock pin. A top that clocks its own registers on
these ports at the same instant as that mean arrival has the whole budget
for its launch and wires, so the top balances its tree against the
latencies below, taken as the insertion delay of the block's clock pin. The
table gives the mean arrival at the registers of each clock from its port
in R20, and in brackets the earliest and latest register. The last column
holds R17's means at SS, TT and FF. The functional and BIST modes give the
same figures, and so do shift and capture.

=========================================  ======================  ======================  ======================  ===================
clock and mode                             SS (ps), R20            TT (ps), R20            FF (ps), R20            R17 means (ps)
=========================================  ======================  ======================  ======================  ===================
``clk_core``, func and mbist               276.2 (267.9 to 287.2)  207.4 (200.6 to 218.3)  169.7 (162.0 to 180.2)  281.8, 216.3, 180.9
``hclk``, func and mbist                   164.3 (160.4 to 167.7)  122.1 (118.7 to 125.0)  98.6 (95.7 to 101.9)    172.4, 129.3, 105.8
``tck``, func and mbist                    410.6 (409.1 to 422.7)  313.9 (312.5 to 327.9)  260.9 (259.4 to 277.8)  398.9, 309.0, 258.6
``tck``, shift and capture, all registers  406.9 (398.4 to 422.7)  312.1 (305.2 to 327.9)  261.3 (253.7 to 277.8)  390.2, 301.1, 252.8
=========================================  ======================  ======================  ======================  ===================

The means are sign-off's ``clock_arrival_*`` figures, and the earliest and
latest registers come from its timing reports (``timing/MODE/CORNER/sta.tsv``
in the sign-off output), both with its derates. In R20 the latest ``tck``
register in every row is ``u_tap.tdo``, which clocks on the falling edge.
The widest of these spreads, 24.3 ps for ``tck`` in shift and capture at SS,
is sign-off's ``clock_skew_ns`` (26.9 ps in R17, for the same clock and
modes at FF).

``make clock-skew`` (``scripts/clock_skew.tcl``) measures the spread again
on the routed database with the flow's parasitics and no derates. It counts
register and SRAM clock pins, never the clock gates' own pins, which the
tree runs early by the gate's delay. It holds each spread to 30 ps, and
``tck`` in shift and capture to 25 ps from release 1.5 on. It runs at SS and
FF only, in the functional, shift and capture modes, so there is no TT or
BIST figure.

=============================  ==========  ===============  ===============  ===============  ===============
clock and mode                 clock pins  spread, SS (ps)  spread, FF (ps)  spread, SS (ps)  spread, FF (ps)
                               (R20)       (R20)            (R20)            (R17)            (R17)
=============================  ==========  ===============  ===============  ===============  ===============
``clk_core``, func             13,452      18.1             16.7             18.9             21.5
``hclk``, func                 609         5.7              5.1              4.9              7.2
``tck``, func                  53          5.6              4.1              2.1              18.7
``tck``, shift                 14,114      18.1             16.7             18.9             27.1
``tck``, capture               14,114      18.1             16.7             18.9             27.1
=============================  ==========  ===============  ===============  ===============  ===============

In both runs capture gives the same spread as shift, pin for pin. Of
clk_core's pins, 10,105 sit behind a clock gate. In R20 their mean arrival
lies 1.4 ps after that of the 3,347 free pins at SS and 0.6 ps before it at
FF (0.1 and 1.5 ps before it in R17). The check also holds the mean
``clk_core`` arrival in func at SS to R17's on the same measure, 286.9 ps,
and reads 284.0 ps on R20.

In shift and capture ``tck`` reaches the TAP's 53 registers directly and the
other registers through the two muxes, and from release 1.5 on the check
reports these three parts apart. In R20 they are the same in shift and in
capture, and each part's band lies inside that of ``clk_core``:

================  ======  =================================  =================================
part of ``tck``   pins    SS: earliest, mean, latest (ps)    FF: earliest, mean, latest (ps)
================  ======  =================================  =================================
TAP               53      414.5, 419.2, 420.0                263.3, 264.6, 267.4
``clk_core``      13,452  410.3, 419.2, 428.4                259.8, 267.5, 276.5
``hclk``          609     419.1, 422.1, 424.8                263.5, 266.1, 268.6
all               14,114  410.3, 419.3, 428.4                259.8, 267.4, 276.5
================  ======  =================================  =================================

On R17's layout, rebuilt by R18 and read by this check for release 1.5, the
parts' means at FF were 260.4 ps (TAP), 255.4 ps (``clk_core``) and 245.3 ps
(``hclk``), so ``hclk`` sat about 10 ps early (``runs/clock_tree_1.5.rst``).

Port skew is the largest distance of a register on a port path from the
mean arrival of its clock. Sign-off's figure (``port_skew_ns``) is the
largest over all modes and corners, 17.0 ps in R20, for ``tck``'s ten port
registers in the functional modes at FF, where ``u_tap.tdo`` lies farthest
from the mean (16.1 ps in R17, for the same registers and corner). Capture
counts fewer port registers than shift, since ``scan_in`` is held at 0 in
capture.

=============================  =========  ======  ======  ======  =========  ======  ======  ======
clock and mode                 registers  SS      TT      FF      registers  SS      TT      FF
                               (R20)      (R20)   (R20)   (R20)   (R17)      (R17)   (R17)   (R17)
=============================  =========  ======  ======  ======  =========  ======  ======  ======
``clk_core``, func and mbist   246        6.0     5.1     7.5     246        3.9     6.1     8.0
``hclk``, func and mbist       400        3.9     3.3     3.3     400        3.1     3.2     4.4
``tck``, func and mbist        10         12.1    14.0    17.0    10         0.3     11.3    16.1
``tck``, shift                 685        15.8    15.8    16.5    686        11.2    11.2    14.5
``tck``, capture               671        15.8    15.8    16.5    671        10.1    10.0    14.5
=============================  =========  ======  ======  ======  =========  ======  ======  ======

The port skews, in ps, are those of sign-off's ``clocks`` check in each
run's ``report.json``.

Two scan clock muxes, ``u_clk_core_mux`` and ``u_hclk_mux``
(``saq_clock_mux``), put ``tck`` on the ``clk_core`` and ``hclk`` trees when
``scan_mode`` is 1. They are plain AND-OR gates, so ``scan_mode`` is a static
input. The top changes it only while ``clk_core`` and ``hclk`` are held low,
as the shift and capture constraints assume.

The reset synchronizer's scan bypass is an AND-OR gate of the same kind, so
the top also holds ``rst_n`` low whenever ``scan_mode`` changes. With
``rst_n`` high, a fall of ``scan_mode`` can drop the core reset for the
time between the switching of the gate's two terms, about one inverter delay
in the current netlist, and clear ``pix_ready`` and ``rec_valid``, the two
asynchronously cleared registers. With ``rst_n`` low the core reset stays
low through the change. ``hresetn`` and ``trst_n`` reach no gate that
``scan_mode`` drives, so their level does not matter for the change itself.
After scan every chain register and the TAP hold test data, so the top
asserts ``rst_n``, ``hresetn`` and ``trst_n`` before functional use, as at
power-up. The specification's section on changing ``scan_mode`` gives the
reasoning.

Resets
------

Each clock domain has its own reset, and a reset of one domain leaves the
others running. ``interface.rst`` gives the full effect of each. At power-up
the top asserts all three. The four-state reset simulation (``make
reset-sim``) starts that way and releases ``rst_n``, then ``trst_n``, then
``hresetn``. No other order is simulated at power-up, although each reset
acts on its own domain only.

===========  ====================  ==================================  ==========================================
reset        assertion, release    alone, it                           first access after it
===========  ====================  ==================================  ==========================================
``rst_n``    asynchronous, then    drops ``pix_ready`` and             ``pix_ready`` is high again by the third
             released through a    ``rec_valid`` at once, clears the   rising ``clk_core`` edge after ``rst_n``
             synchronizer, so      core, returns the configuration in  rises, and a beat offered in that first
             ``clk_core`` must     force to the reset values, drops a  cycle is taken
             run for the release   pending commit and stops a BIST
                                   run
``hresetn``  synchronous to        returns the AHB registers and       a transfer whose address phase is in the
             ``hclk``, released    ``CTRL`` to their reset values,     first ``hclk`` cycle after it rises is
             on an ``hclk`` edge   keeps ``hreadyout`` high and takes  served
             and timed as an AHB   no transfer while low, and keeps
             input                 the configuration in force
``trst_n``   asynchronous, also    puts the TAP in Test-Logic-Reset    ``IDCODE`` is selected from the first
             with ``tck``          with ``IDCODE`` selected, and lets  ``tck`` cycle after it rises
             stopped               a BIST run go on to its end
===========  ====================  ==================================  ==========================================

Note that a core reset drops the configuration that software committed.
The AHB registers keep their values, so software writes ``CTRL.COMMIT``
again after every ``rst_n`` to restore it. ``hresetn`` is sampled on
``hclk`` edges, so ``hclk`` must run while it is low.

Scan and test
-------------

Scan has 16 chains. They are stitched by location after global placement,
and stitched again by clock leaf once the clock trees are built, so that
13,452 of the 14,022 links (95.9%) join flops on one leaf in R20 (13,130 in
R17). Chains 0 to 14 hold registers of the ``clk_core`` domain and chain 15
those of the ``hclk`` domain, and in shift ``tck`` clocks all of them
through the scan clock muxes. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``. The lengths are those of ``scan_chains.txt`` in the final
layouts of R20 and R17. They are the same in both, but the order of the
flops on each chain differs from 1.4's.

==========================  ============  ===============  ===============
chains                      domain        flops per chain  flops per chain
                                          (R20)            (R17)
==========================  ============  ===============  ===============
0, 5 and 10                 ``clk_core``  895              895
1 to 4, 6 to 9, 11 to 14    ``clk_core``  896              896
15                          ``hclk``      601              601
==========================  ============  ===============  ===============

That is 14,038 of the block's 14,106 registers in R20, as in R17. The other
68 are the TAP's registers, the two stages of the reset synchronizer, the
two asynchronously cleared handshake outputs (``pix_ready`` and
``rec_valid``) and the first stages of the crossing synchronizers. ASAP7's scan flop has an inverting output, so every
link inverts. A bit shifted in appears at position ``k`` inverted when
``k`` is odd, and ``scan_out`` shows the last flop inverted.

Both scan modes, shift and capture, are timed by sign-off and simulated on
the final netlist. In shift ``scan_mode`` and ``scan_en`` are 1, ``clk_core``
and ``hclk`` are held low, and ``tck`` clocks every chain. The shift
simulation (``make scan-sim``, all 16 chains of the final netlist) also holds
``rst_n`` and ``hresetn`` high and ``trst_n`` low, and changes ``scan_in`` on
the falling edge of ``tck``. In the functional and BIST modes ``scan_mode``
and ``scan_en`` are 0. With ``scan_mode`` at 1 the reset synchronizer passes
``rst_n`` straight through, and in shift ``scan_en`` opens every clock gate,
all 104 of them. Capture is described in the next section.

``scan_en`` must be 0 whenever ``scan_mode`` is 0, so a ``scan_en`` shared
with other blocks must stay low while this block runs. From release 1.3 the
SRAM macro enable is cut by ``scan_mode`` alone. With ``scan_en`` high and
``clk_core`` running in functional use, the clock gates would open, every
scan flop would take ``SI`` as in 1.2, and the shifting ``ce_q`` and
``we_q`` of each bank would now also read and write its macro.

The TAP follows IEEE 1149.1, with a 4-bit instruction register that resets
to ``IDCODE``. Unlisted codes select ``BYPASS``, and ``tdo`` changes on the
falling edge of ``tck``.

======  ==========  ======  =================================================
code    name        length  data register
======  ==========  ======  =================================================
0001    IDCODE      32      0x9A5C_0001 in the 4K120 part, 0x9A5C_1001 in
                            the 4K144 part (earlier releases in the
                            interface's release table), manufacturer field
                            left 0 for the chip to assign
1000    MBIST       3       capture {running, fail, done}, and a 1 in bit 0
                            at Update-DR starts a BIST run unless one is
                            running
1111    BYPASS      1       capture 0
======  ==========  ======  =================================================

The memory BIST runs March C- on all eight SRAMs at once, on ``clk_core``,
which must run. ``pix_ready`` is high again 2,573 ``clk_core`` cycles after
the start request (``specification.rst``, Memory BIST). While it runs
``pix_ready`` is low and the predictor's previous-frame data is marked
invalid, so the frame after a BIST run has no predicted blocks. At its end
every SRAM word is zero, and ``done`` and ``fail`` stay until the next run
or a core reset. They read through the TAP and in the ``STATUS`` register
(bit 2 done, bit 3 fail, bit 4 running). Superblocks already in the pipeline
when a run starts finish, and their records leave.

Scan capture
------------

In capture every scan flop takes its functional input on one ``tck`` pulse,
so a pattern tests the logic between the chains. This is stuck-at capture at
the 10 ns test clock. Capture at speed would need an on-chip clock
controller, which the block does not have. No patterns and no stuck-at
coverage come with the block, because they need an ATPG tool, which is not
installed.

A capture can load an SRAM macro's outputs into a bank's ``rdata``, and
those outputs keep the word of the macro's last access, a write included,
which returns the old word. The test controller makes that word known before
scan with a BIST run (step 0). March C- ends by reading every row, row 255
last, and compares each read with the whole expected word, so when BIST
passes every macro's outputs hold 0.

The chip's test controller drives the block's pins in the order below.
``clk_core`` and ``hclk`` stay low and ``scan_mode`` stays high from step 1
to step 8.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - step
     - pins
   * - 0
     - ``clk_core``, ``hclk`` and ``tck`` running, a core reset, and
       ``pix_valid`` held low from then on. BIST runs through the TAP: the
       instruction MBIST (1000), then a 1 in bit 0 of its data register at
       Update-DR. ``pix_ready`` is high again 2,573 ``clk_core`` cycles
       after the start request. ``done`` (bit 0 of the MBIST register, the first bit out on
       ``tdo`` after Capture-DR, or ``STATUS`` bit 2) shows its end, and
       ``fail`` (bit 1, or ``STATUS`` bit 3) must be 0. Then ``clk_core``,
       ``hclk`` and ``tck`` stop low.
   * - 1
     - ``rst_n`` low, then ``scan_mode`` high
   * - 2
     - ``rst_n`` and ``hresetn`` high, and held high through every shift and
       capture
   * - 3
     - ``trst_n`` either pulsed low and then held high with ``tms`` high, or
       held low until step 9. Either keeps the TAP in Test-Logic-Reset with
       ``tdo`` at 0, and the second also keeps its status synchronizer
       cleared. The same rule serves shift alone.
   * - 4
     - ``scan_en`` high, and the first pattern shifted in
   * - 5
     - the pattern's primary inputs applied, and held through the capture
       pulse
   * - 6
     - ``scan_en`` low
   * - 7
     - one ``tck`` pulse
   * - 8
     - ``scan_en`` high, and the response shifted out while the next
       pattern goes in. Steps 5 to 8 repeat for every pattern.
   * - 9
     - ``scan_en`` low, then ``rst_n`` low, then ``scan_mode`` low, and all
       three resets asserted before functional use, as at power-up

The pins follow this waveform from step 3 to step 9. ``tms`` and ``trst_n``
stay as step 3 sets them.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - pin
     - waveform
   * - ``tck``
     - 10 ns period and 50% duty. Around the capture pulse the rising edges
       are at least 10 ns apart, so the low time before and after it may be
       longer.
   * - ``scan_in``
     - changes at a falling edge of ``tck``
   * - primary inputs
     - change only at a falling edge of ``tck``, at least 5 ns before the
       next rising edge
   * - ``scan_en``
     - changes only at a falling edge of ``tck``, at least 5 ns before the
       next rising edge
   * - ``scan_out``
     - strobed before each shift edge (a rising edge of ``tck``), no
       earlier than 3 ns before it, which is its output budget

Sign-off holds ``scan_en`` constant in every mode (0 in func, mbist and
capture, 1 in shift), so no sign-off check times its edges. The layout flow
times it instead. Its own constraints (``constraints/flow.sdc``) leave
``scan_en`` free and time it against ``clk_core`` at 909 ps, which bounds
its arrival at every scan flop and clock gate to under one core period,
against the 5 ns that the waveform leaves. ``make scan-en-settle``
(``scripts/scan_en_settle.tcl``) measures the latest arrival itself on the
routed database at SS and FF, in the flow's constraints with the final
parasitics and no derates, over the scan-enable pins of every scan flop and
clock gate. It is a measurement with no limit, not one of the checks that
``make signoff`` runs. On R20's database the latest scan-enable pin settles
519.0 ps after the ``scan_en`` port at SS (``u_lane[4].u.m1_sum[9]``) and
288.6 ps at FF, over all 14,142 scan-enable pins. R17's database was not
measured. On R13's routed database the latest scan-enable pin settled 593.5
ps after the port at SS, in the flow's timing with extracted parasitics.

``rst_n`` must stay high through capture. With ``scan_mode`` at 1 the reset
bypass passes it straight to the synchronous reset of every ``clk_core``
register, so a low ``rst_n`` at the pulse would reset the core instead of
capturing its response, and the capture constraints hold it at 1. ``tck`` is
low while ``scan_mode`` rises, because a high ``tck`` would give the trees
one edge, which can make one more access in each SRAM. ``scan_en`` falls
with ``tck`` low so that each clock gate's latch takes its functional enable
before the pulse.

In capture each clock gate follows its functional enable, since its test
enable is ``scan_en``, and a group behind a closed gate keeps its loaded
value. The SRAMs are neither read nor written, because ``scan_mode`` cuts
their macro enable.

Leaving scan mode can access each SRAM once. At the first ``clk_core`` edge
after step 9 the macro enable is ``ce_q`` again, so a bank whose ``ce_q``
was loaded 1 by the last pattern reads its macro, or writes the loaded
``wdata_q`` where ``we_q`` was loaded 1 as well. The core is in reset at
that edge, and the reset clears ``prev_valid``, so the word is never
compared. Where the SRAM contents matter after test, the last load sets every
``ce_q`` to 0.

A pattern sets the scan flops and the inputs, and nothing else. The
registers below stay off the chains, and they and the SRAM outputs can hold
values that no load sets. The chip's patterns either set them as the table
says or mask every scan flop whose captured value depends on them.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - source
     - registers
     - in capture
   * - TAP
     - ``u_tap.state``, ``ir``, ``ir_shift``, ``dr_shift``, ``bypass``,
       ``bist_start``, ``tdo``
     - set by step 3. The TAP stays in Test-Logic-Reset, so ``bist_start``
       and ``tdo`` are 0.
   * - TAP status synchronizer
     - ``u_tap.u_status_sync.stage1`` and ``stage2``
     - unknown after a ``trst_n`` pulse, because they follow the BIST flags,
       which are chain flops, and 0 while ``trst_n`` is held low. They reach
       nothing that is observed, since the TAP never enters Capture-DR.
   * - synchronizer first stages, ``clk_core``
     - ``u_cdc.u_request_sync.stage1``,
       ``u_cdc.u_stat_acknowledge_sync.stage1``,
       ``u_mbist.u_start_sync.stage1``
     - hold what the last shift edge left, except
       ``u_mbist.u_start_sync.stage1``, which holds ``bist_start`` (0) once
       the TAP is reset. Each one's ``stage2`` captures it.
   * - synchronizer first stages, ``hclk``
     - ``u_cdc.u_acknowledge_sync.stage1``,
       ``u_cdc.u_core_reset_sync.stage1``,
       ``u_cdc.u_stat_request_sync.stage1``,
       ``u_cdc.u_status_sync.stage1`` (5 bits)
     - hold what the last shift edge left. Each one's ``stage2`` captures
       it.
   * - asynchronously cleared registers
     - ``u_intake.pix_ready``, ``u_record.rec_valid``
     - hold what the last shift edge left. ``pix_ready`` reaches
       ``u_intake.beat_data``, ``beat_sof``, ``beat_valid`` and
       ``beat_new``. ``rec_valid`` reaches ``u_record.rec_data`` and
       ``spare_valid``, and through ``rec_free`` and the superblock start
       ``u_dispatch.state``, ``coef``, ``coef_hot``, ``issue_valid``,
       ``issue_done``, ``last_issued``, ``sb_start``, ``rec_reserve``,
       ``sb_index``, ``sb_sof`` and ``sb_activity``. The capture simulation
       masks these.
   * - SRAM outputs
     - the read port of each bank's macro
     - 0 after a BIST run that passed (step 0), and unknown without one. A
       bank's ``rdata`` takes the word when its ``access_done`` is loaded
       1.

The reset synchronizer's two stages are also off the chains, but they hold
1 from the second ``tck`` edge after ``rst_n`` rises, and in scan mode the
bypass leaves them out. At the outputs, ``pix_ready`` and ``rec_valid`` are
unknown in capture, since they come straight from the two asynchronously
cleared registers. ``tdo`` is 0, ``hresp`` is a constant 0, and every other
output comes from a scan flop.

Capture cannot test logic that the protocol holds still. No other test of
the block covers the reset network either (the bypass, the ``core_rst_n``
tree, every synchronous reset term and the clears of ``pix_ready`` and
``rec_valid``), nor the TAP, which stays in reset. At the SRAM boundary no
flop observes the macro's inputs and ``rdata`` sees one word, and MBIST
tests the array behind it. Scan shift tests the clock gates' test enables,
which must open for the chains to shift. The specification's section on scan
capture gives the list with its reasons.

``guillemot_saq_capture.sdc``, among the views, times capture. ``tck`` is the
only clock, at 10 ns with the uncertainties and derates of the other modes.
``scan_mode`` is held at 1, ``scan_en``, ``scan_in``, ``clk_core`` and
``hclk`` at 0, and ``rst_n`` at 1. Every port keeps its budget (Port budgets
below), and the paths between the ``clk_core``, ``hclk`` and ``tck``
registers are timed with no exception. ``trst_n`` keeps its 2.5 ns bound,
as in every mode. Sign-off times capture at SS, TT and FF like the other
modes, with extracted parasitics.

=================  ==========  ==========  ===============  ==========  ==========  ==========
capture (ps)       SS, R20     TT, R20     FF, R20          SS, R17     TT, R17     FF, R17
=================  ==========  ==========  ===============  ==========  ==========  ==========
worst setup        +1,870.2    +1,892.0    +1,903.6         +1,879.3    +1,913.6    +1,932.4
worst hold         +26.5       +18.7       +6.1 (estimate)  +27.6       +19.5       +8.5
=================  ==========  ==========  ===============  ==========  ==========  ==========

Setup is never close, because a capture path has the whole 10 ns period,
and its worst path is the ``tdo`` output budget, as in shift. In R20 the
worst hold at SS and TT is a crossing, ``u_cdc.sof_early_seen``
(``clk_core``) into the first stage of its ``hclk`` synchronizer,
``u_cdc.u_status_sync.stage1[0]``, which capture times as a path on one
clock. At FF it is bank 6's ``addr_q[1]`` into its macro's ``addr_in[1]``,
the block's worst hold in every mode, which rests on the SRAM's typical-only
view. In R17 the worst hold at SS was the crossing from
``u_cdc.stat_request`` into ``u_cdc.u_stat_request_sync.stage1``, and at TT
and FF the rate controller's ``chosen_index[60]`` into its broadcast copy
``u_ratectl.g_pair[3].copy_index[60]``, which passes through no SRAM. In both
runs each of these figures equals shift's, and sign-off's crossings check
passes in capture. The skew of ``tck`` in capture is also that of shift
(Clocks above). In R20 sign-off's spread, with derates, is 24.3 ps at SS and
its port skew in capture 16.5 ps at FF (26.9 and 14.5 ps in R17, both at
FF). Without derates ``make clock-skew`` measures 18.1 ps at SS and 16.7 ps
at FF (18.9 and 27.1 ps in R17), within the 25 ps that release 1.5 allows
``tck`` in the scan modes (30 ps in 1.4).

The capture simulation (``make capture-sim``) compares every scan flop of
the final netlist that no unknown value reaches with the synthesized netlist
before scan (``specification.rst``, Scan capture). It starts in scan mode,
with ``scan_mode``, ``rst_n`` and ``hresetn`` high from its first instant,
pulses ``trst_n`` with ``tms`` high as in step 3, and sets each macro's read
word directly, in place of step 0, to a random word that differs from every
stored word, so that a capture which read or wrote a macro would show. It
then runs steps 4 to 8 for every pattern. Steps 0 to 2 and 9 are not
simulated.

On R20's final netlist it ran 64 patterns from seed 1, of which 32 load
``ce_q`` = 1 in all eight banks and 16 of those also ``we_q`` = 1, and all
64 passed. Of the 68 registers off the chains, 18 are unknown at the
capture pulse: 6 in the TAP, the two asynchronously cleared registers and 10
synchronizer first stages. The simulation masks 293 of the 14,038 scan
flops in some pattern, the 10 synchronizer second stages and 283 registers
that ``pix_ready`` and ``rec_valid`` reach, and compares 890,466 of the
898,432 flop captures (99.1%). R17's run gave the same counts.

Port budgets
------------

Each budget is the part of the clock period that lies outside the block,
counted from the mean clock arrival at the block's registers. No
combinational path runs from an input to an output, and every output leaves
a register.

========================================  ======  ==========  ========  =========
ports                                     edge    clock       input     output
========================================  ======  ==========  ========  =========
``pix_valid``, ``pix_sof``, ``pix_data``  west    clk_core    320 ps
``pix_ready``                             west    clk_core              320 ps
``rec_ready``                             east    clk_core    455 ps
``rec_valid``, ``rec_data``               east    clk_core              455 ps
``rt_target``                             south   clk_core    410 ps
AHB-Lite inputs, ``hresetn`` among them   south   hclk        1.0 ns
``hreadyout``, ``hresp``, ``hrdata``      south   hclk                  1.0 ns
``tms``, ``tdi``, ``scan_mode``,          north   tck         3.0 ns
``scan_in``, ``scan_en``
``tdo``, ``scan_out``                     north   tck                   3.0 ns
========================================  ======  ==========  ========  =========

Sign-off assumed that every input is driven by ``BUFx4_ASAP7_75t_L`` and
that every output drives 10 fF. In the scan modes every budget counts from
the mean arrival of ``tck``. ``rst_n`` and ``trst_n`` are asynchronous and
are bounded at 2.5 ns from their pins instead of timed, except that capture
holds ``rst_n`` at 1. ``rt_target`` is a level and is registered every
cycle. Each superblock uses the value
registered as its last work item enters the lanes, so a value held from the
superblock's first beat to its record is the one used.

================  ==============================================  ==============================================
worst port path   R20, release 1.5                                R17, release 1.4
================  ==============================================  ==============================================
input setup       +94.9 ps at SS, ``rec_ready`` to                +114.1 ps at SS, ``rec_ready`` to
                  ``u_record.rec_data[51]``                       ``u_record.rec_data[24]``
input hold        +22.9 ps at FF in shift and capture,            +16.3 ps at FF in shift mode, ``scan_in[0]``
                  ``hwdata[13]`` to                               to the first flop of chain 0
                  ``u_ahb.shadow_band[13]``                       (``u_mbist.bist_addr[2]``)
output setup      +210.8 ps at SS, ``u_record.rec_valid`` to      +207.2 ps at SS, ``u_record.rec_valid`` to
                  ``rec_valid``                                   ``rec_valid``
output hold       +51.0 ps at FF in shift and capture,            +43.8 ps at FF in shift and capture,
                  ``u_record.rec_data[88]`` to ``rec_data[88]``   ``u_ahb.hrdata[30]`` to ``hrdata[30]``
================  ==============================================  ==============================================

The figures are the worst rows of each run's sign-off timing reports
(``timing/MODE/CORNER/sta.tsv``) over the four modes and three corners.
In R20 the tightest scan input is ``scan_in[9]``, +26.2 ps at FF in shift,
into the first flop of chain 9 (``u_gather.cost_sum[490]``). In R17 the
tightest input hold outside the scan inputs was +22.5 ps at FF in shift and
capture, from ``pix_data[44]`` to ``u_intake.beat_data[44]``.

``rec_ready`` is the tightest port for setup, because it loads the record's
output stage in the same cycle. In R20 its path to ``rec_data[51]`` is also
the block's worst setup.

Hand-off views
--------------

``make views`` writes the views of the final layout into ``build/views/``,
and ``make signoff`` builds them too. The views of release 1.5 are those of
R20's layout, and the full pin list is in the abstract.

=====================================  ========================================================
file                                   contents
=====================================  ========================================================
``guillemot_saq.gds``                  layout with fill, as signed off
``guillemot_saq.lef``                  abstract with outline, pins, M9 supply pins, obstructions
``guillemot_saq_ss.lib``,              timing model for each corner, each written in a session
``guillemot_saq_tt.lib``,              of its own from the functional constraints without
``guillemot_saq_ff.lib``               ``set_driving_cell``
``guillemot_saq.v``                    final netlist
``guillemot_saq_ss.spef``,             parasitics for SS, TT and FF; the platform has one
``guillemot_saq_tt.spef``,             extraction model, so the three are one extraction, the
``guillemot_saq_ff.spef``              same that timing sign-off reads
``guillemot_saq_func.sdc``,            constraints of each mode, with the clocks, uncertainties
``guillemot_saq_mbist.sdc``,           and port budgets above
``guillemot_saq_shift.sdc``,
``guillemot_saq_capture.sdc``
=====================================  ========================================================

The timing models leave out the driving cell, so their arcs start at the
pins, and the top times its own drivers into them. Their clock-to-output
delays leave out the 5% on-chip variation, which their setup and hold
values keep, so the top applies its 5% derates to the model cell as to any
other. ``make views`` times each model as a cell and compares it with the
block's own timing on every bit of the pixel input setup, the record
clock-to-output and an AHB input hold. It holds the abstract to release
1.4's (``tests/cases/abstract_1_4.lef``, reduced from the abstract of R18)
in its outline, in pin names, directions, layers, positions, edges and order
along each edge, and in the M7, M8 and M9 shapes, which must be equal. The M1
to M6 and implant obstructions follow the placement and routing and are not
compared.

==================================  ========================================  ========================================
views check                         R20, release 1.5                          R17, release 1.4
==================================  ========================================  ========================================
abstract and GDS extent             227.556 x 192.24 um                       227.556 x 192.24 um
pins                                374 signal pins, names, directions,       374 signal pins, names, directions,
                                    layers, positions, edges and order as     layers, edges and order as in 1.3's
                                    in 1.4's
M7                                  16 bands open, 17 strips blocked, as in   16 bands open, 17 strips blocked
                                    1.4's
M8                                  38 shapes as in 1.4's, no 2.8 um square   no 2.8 um square of the core open
                                    of the core open
M9                                  20 supply straps as in 1.4's, at 1.3's    20 supply straps at 1.3's x spans
                                    x spans                                   over the new core height
port edges compared per corner      160 pixel setup, 256 record               160, 256, 68
                                    clock-to-output, 68 AHB hold
largest model difference            0.8 ps (SS, ``rec_data[88]``              0.8 ps (SS, ``rec_data[33]``
                                    clock-to-output)                          clock-to-output)
==================================  ========================================  ========================================

Every compared edge must lie within 5 ps of the block. ``runs/views.txt``
holds the comparison of R20, release 1.5, and ``runs/views_1.4.txt`` that of
R17. The files ending in ``_1.3``, ``_1.2``, ``_1.1`` and ``_1.0`` hold those
of the earlier releases.

ASAP7's maximum and minimum RC corners are not separate here. The
platform ships one set of extraction rules, and sign-off extracts with it
at every corner, so the SPEF views carry the same wire capacitance at SS, TT
and FF.

Estimates
---------

``fakeram_256x128`` has one Liberty view, at the typical corner. Sign-off
derates its delays by 10% each way at every corner and counts its power as
the view's own plus 2 mW. The figures that rest on that view are therefore
estimates:

- the power on the workload and the SRAMs' share of it (32.9 and 17.0 mW
  in R20, 33.6 and 17.0 mW in R17), and the grid load at 1.25 times (41.1
  mW, 42.1 mW in R17)
- the static drop of both rails, at the peak and at 1.25 times, and the
  shares of the 3% that follow from it
- the timing of the SRAM read and write paths inside the block, whose
  tightest is a hold of +6.1 ps at FF, in every mode, from bank 6's
  ``addr_q[1]`` into its macro's address pin ``addr_in[1]`` (R20), which is
  the block's worst hold. In R17 it was +16.8 ps, from bank 6's ``we_q``
  into its macro's write enable pin ``we_in``.

The power also leaves out glitches, because the workload's activity comes
from a run without cell delays. No port path passes through an SRAM, so the
port budgets, the slacks at the ports, the clock arrivals and the port skews
do not rest on its view. Without the SRAM paths the worst hold in R20 is
+11.0 ps at FF, in every mode, on the scan link from bank 0's
``wdata_q[9]`` to bank 4's ``wdata_q[106]``. The block's worst hold in R17
did not pass through an SRAM. It was +8.5 ps at FF, in every mode, from the
rate controller's ``chosen_index[60]`` to ``g_pair[3].copy_index[60]``.
