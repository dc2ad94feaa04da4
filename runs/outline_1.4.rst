Release 1.4: the outline at 52%, R15 to R17
===========================================

Release 1.4 is the design of 1.3 in an outline sized at 52% starting
utilization for the 1.3 netlist (``851c532``): core 223.236 x 187.92 um, die
227.556 x 192.24 um, 43,745 um2 against 45,694 um2. The RTL changes only in
its IDs (``ea85101``), which ``make equiv-release`` shows against 1.3's RTL.
Before the new layout was judged, the two rises of 1.3 against 1.2 were
traced on layouts that share the old outline: the static drop at 1.25 times
(VDD 8.34 to 12.03 mV) and the clock power (3.95 to 4.48 mW in the tree).

Trace of 1.3's rises
--------------------

R9 was rebuilt from ``55d3a15`` in a clone of its own (``make final``, then
sign-off's ``power`` and ``ir`` alone). Its final DEF has R9's hash
(64d367dad9be2673), and ``make ir-map`` and ``make power-table`` give R9's
figures again. R13's database and sign-off run were kept from the 1.3
release.

**Drop.** The drop at the SRAMs did not change: 6.70 against 6.67 mV
measured on VDD at bank 7, 6.81 against 6.77 mV on VSS. The rise is local.
R13's worst VDD node is ``clkbuf_leaf_38__4659_`` (BUFx12f, 19.8 uW) in the
east SRAM channel, 3.5 um from the only VDD strap on that channel's rows,
and its worst VSS node ``clkbuf_leaf_11__4659_`` (27.6 uW) sits 3.7 um from
the only VSS strap of channel 2. The rails of a channel's rows stop at the
SRAM halos, and the M5 pitch, anchored at the core's corner, leaves each of
the four channels with one strap of one rail on its rows, in both layouts.
R9 had no strong buffer there (0.2 and 0.9 uW within 10 um of those nodes,
against 31.8 and 34.3 uW in R13). Sign-off's own drop script on R13's
database, with one M5 strap more in channels 2 and 3, gave 8.37 mV and
8.51 mV at 1.25 times, with the worst node back on bank 7's SRAM.

**Clock power.** All of the 361 extra cells on clock nets are tree buffers
from the tree builder itself; repair puts none on a clock net. Replayed on
each run's placed database, the builder gives each run's tree exactly. On
R9's placement it keeps to the SLVT family, and on R13's it mixes in 618 LVT
buffers and builds deeper upper levels:

===============  ===============  ===============
clock tree       R9               R13
===============  ===============  ===============
tree buffers     1,197, all SLVT  1,558, 618 LVT
upper levels     314, 0.85 mW     585, 1.45 mW
leaves           883, 3.09 mW     973, 3.03 mW
clk_core's tree  3.87 mW          4.39 mW
clock wire       35,464 um        34,458 um
===============  ===============  ===============

Named to the SLVT buffers and inverters, the builder gives 1,268 buffers on
R13's placement. Both changes together on 1.3 (a floorplan with channel
straps and the named family) gave 8.76 mV and 8.42 mV at 1.25 times and
3.99 mW of clock power. Timing, skew and the hold count were not signed off
on that trial.

Fixes in the flow
-----------------

``flow/pdn.tcl`` now adds a VDD and a VSS strap on M5 within 1.5 um of both
row ends of every SRAM channel, unless the pitch already puts one there
(``cbbd6e7``), with vias to M2 and M6 from the grid's second pass. Check
"channel straps" of ``make check-floorplan`` and ``make check-routed``
holds every point of a channel's rows within 2.7 um of a strap of each rail.
On the 1.4 floorplan without the added straps the farthest points were 4.32
to 5.24 um from a strap, and with them 2.70 um.

The named tree family went into ``flow/cts.mk`` (``0884a8b``) and was taken
out again (``c559342``), because R16 then missed the skew limit in shift and
capture (below). The cause of the clock-power rise is known, and not fixed.

Layouts
-------

R15 is the first 1.4 layout, ``make signoff`` on ``e2d2ae3`` with 1.3's
flow. At the floorplan ``make check-floorplan`` measured 52.04% (tie cells
counted), inside the window of 51.5 to 52.5%. The global route was read
before detailed routing: a total overflow of 53 and at most 4 on one
edge, the tightest spot at the mouth of the east channel (106% of what
detailed routing can fill, none of the die over 100%), setup +98.9 ps and
hold +15.0 ps in the flow's estimate. The picture showed the
denser band with the guides' order kept and the west strip holding the TAP
and BIST controller. No setting was changed: the router left 0 violations.
Sign-off passed every check but ``record``, which still held 1.3's outline,
wire length and logic power. The drop was 10.72 mV (1.53%) at 1.25 times,
again at a clock buffer in the east channel, and 8.74 mV on VSS in channel
2. The own checks did not run on R15, because the flow changes of
``cbbd6e7`` started a new layout under them; its skew was measured later on
the kept database.

R16 is ``make signoff`` with ``--record`` on ``0884a8b``, with the channel
straps and the named tree family. Sign-off passed with 29 checks, and the
drop fell to 8.19 mV and 7.28 mV. ``make clock-skew`` failed: in shift and
capture at SS the TAP's registers, which tck reaches without a mux, came out
at 331.3 ps, and the registers behind the scan clock muxes up to 366.2 ps,
34.9 ps apart against the limit of 30. The SLVT-only tree had 862 buffers,
but its clk_core latency rose by about 30 ps against R15's, and the builder
did not delay the TAP's branch to match.

R17 is ``make signoff`` with ``--record`` on ``c559342``: the channel
straps, the builder choosing its buffers. Its global route had a total
overflow of 135 (at most 4 on an edge), the tightest spot in channel 2 at
101%, setup +93.2 ps and hold +15.0 ps in the flow's estimate, and the
router left 0 violations. Sign-off passed with 29 checks and wrote
``signoff.csv`` anew (``signoff_R17.txt``), and every own check and its bad
twin passed, the views among them. The builder mixed LVT buffers in again
(485 of 1,448), and the tree's clock power, 4.18 mW, lies between 1.2's and
1.3's. The worst drop is a filler cell's rail in the east channel, and VSS's
is at bank 7's SRAM, as in 1.2. The same layout was first built in a folder
of its own at 6 threads and gave the same figures.

================================  ===========  ===========  ===========  ===========
figure                            R15          R16          R17          R13 (1.3)
================================  ===========  ===========  ===========  ===========
setup, func and mbist, SS (ps)    +104.2       +95.5        +107.3       +92.7
hold, every mode and corner (ps)  +11.5        +11.1        +8.5         +8.7
tree buffers                      897          862          1,448        1,558
clock power, tree (mW)            3.71         3.69         4.18         4.48
logic power (mW)                  16.23        16.14        16.61        16.87
VDD drop at 1.25 x (mV)           10.72        8.19         8.51         12.03
VSS drop at 1.25 x (mV)           8.74         7.28         7.32         10.60
tck skew, shift SS / FF (ps)      13.4 / 23.0  34.9 / 26.0  18.9 / 27.1  17.2 / 26.1
hold buffers, scan links / all    not run      864 / 2,399  796 / 2,333  713 / 2,606
routed utilization                not run      54.71%       54.81%       52.3%
================================  ===========  ===========  ===========  ===========

R13's routed utilization is the check's own measure in the old core. The
drop figures are ``make ir-map``; sign-off's ``ir`` passed in every run.

Not run or not checked
----------------------

- The trial of both fixes on 1.3 was not signed off for timing, skew or hold.
- No tree with an LVT-only list, and no balancing of the TAP's branch with
  the SLVT family, was tried.
- DRC ran on sign-off's windows only, as in earlier releases.
