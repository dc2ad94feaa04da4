The 4K144 part
==============

Release 1.7 adds a part with clk_core at 753 ps beside the 4K120 part at
909 ps, from the same RTL. This record follows the 4K144 part from the
1.6 layout timed at 753 ps to R25, class by class, with the trials that
failed. Every layout below was built by ``make final PART=4k144`` (8 or
fewer threads, which give the same layout), and its timing is the flow's
own unless sign-off is named.

Where it started
----------------

``make timing-classes PART=4k144`` on R23's routed 1.6 layout with
sign-off's SS parasitics read a worst setup slack of -61.0 ps at 753 ps,
with 1,111 endpoints under 0 ps and 1,965 under the +38 ps bar, in func and
mbist alike. The class table is in the specification (The 4K144 part). The
lanes' stage 2, the intake's column sums, the gather's cost sums and the
decision's margins were deep carry chains built for 909 ps, and
``rec_ready`` reached its 130 loads through nine cells at -54.7 ps.

Synthesis and start
-------------------

At 753 ps the netlist starts the floorplan at 52.77%, out of the 51.5 to
52.5% window, so synthesis aims at the shortest period in 10 ps steps that
stays inside: 820 ps gave 52.51% and 830 ps 52.46%. The first layout at 830
ps closed every class but one by repair after the trees and at global
route: the flow read +33.3 ps, sign-off +35.7 ps, and every endpoint under
the bar was ``rec_ready`` into the record's output stage.

=========================================  ===========  =========  ==========  ==========  ===========
layout                                     setup (ps)   hold (ps)  tree cells  mean (ps)   hold bufs
=========================================  ===========  =========  ==========  ==========  ===========
first, synthesis at 830 ps                 +35.7 (so)   -1.2 (so)  1,241       313.4       --
kept root buffer beside the mux            +42.3        --         785         257.2       2,418
same, hold repair to 8 ps                  +44.7 (so)   +1.3 (so)  --          --          1,328
4K144 grid (denser M5 and M6)              +34.1 (so)   -0.1 (so)  823         277.0       --
same, input hold pad 15 ps (R25's flow)    +36.1 (so)   +1.3 (so)  823         276.4       1,550
same, repair aim 50 ps in place of 80      +36.2 (so)   -3.1 (so)  --          --          --
=========================================  ===========  =========  ==========  ==========  ===========

(so) marks sign-off's slack check on that layout, the rest the flow's final
report or the project's checks.

Clock trees
-----------

The tree builder put a small cell beside the clk_core mux and drove 100 to
125 um of trunk from it to a first branch far north-east, and the west
branch with the intake's large gated groups came out one level deeper, so
every other branch was padded to it: 1,241 buffers in 10 levels and a mean
arrival of 313.4 ps at SS, against 247.8 ps in 1.6. On the 4K120 part the
same happened with 772 buffers and 293.1 ps. A BUFx16f kept 5 um from the
mux toward its loads (``flow/gate_place.tcl``) gave trees of 668 and 785
buffers in 7 to 9 levels. The builder still moves with every placement: the
4K144 grid's straps moved its tree from 257.2 to 276.4 ps, outside the
window of 247.8 +/- 10 ps, and the 4K120 part stays at 261.7 ps.

Hold
----

With the new trees hold repair to 15 ps took 2,809 buffers on the 4K120
part and 2,418 on the 4K144 part, most of them on ends that met hold by 10
to 15 ps already (in 1.6, 15 ps gave +8.7 ps at sign-off). At 10 ps the
4K120 part took 1,704 and read +0.9 ps at sign-off, and at 8 ps a ``tdi``
end missed by 1.0 ps, so repair aims at 10 ps. On the 4K144 part
``rec_ready`` into ``rec_valid`` then missed hold by 0.14 ps in shift and
capture at FF, where the flow had seen more than its 10 ps pad of the scan
scenes' input hold. The pad is 15 ps in the 4K144 part, which gave +1.3 ps.

The record port
---------------

``rec_ready`` keeps its same-cycle reload, and the layout's repair builds
its fanout. Its worst path went from -54.7 ps (1.6 layout) to +35.1 ps on
the flow's parasitics, eight cells and 169.6 ps of cells. The output stage
is clocked at the early end of the tree, 12 ps before the mean at SS, and
the budget counts from the mean with each side derated apart, which costs
about 43 ps. A later output-stage clock would spend the hold slack of the
same paths at FF (specification, The 4K144 part), so the class stays about
2 ps under the bar.

Power grid
----------

On the 4K120 grid the 4K144 part dropped VSS 10.26 mV and VDD 8.20 mV at
1.25 times, VSS at a 58 uW clock buffer between two straps 5.4 um apart on
the farthest part of the core from both VSS bump columns. Three attempts:

=============================================================  =========  =========
change                                                         VDD (mV)   VSS (mV)
=============================================================  =========  =========
VSS M5 straps beside every VDD strap east of x = 100 um, one   9.75       6.18
more M6 VSS strap in four
the same for VDD east of x = 150 um                            7.86       8.74
the same for VDD from 50 to 100 um, and a VSS strap at the     7.71       5.80
west end (kept)
=============================================================  =========  =========

R25 reads VDD 7.97 mV, VSS 5.55 mV on its own layout.

Power
-----

R25 reads 36.79 mW at TT on the sustained workload: 17.03 mW of SRAM,
9.34 mW sequential, 6.20 mW combinational and 4.22 mW of clock, so 19.76 mW
of logic against the goal of 19.7 mW (the 4K120 part's 16.3 mW x 1,328 /
1,100). The 4K120 part reads 15.95 mW in R24, and 15.95 x 1,328 / 1,100 is
19.26 mW, so the 4K144 part spends about 0.5 mW more per cycle than the
clock alone explains: its repair for 753 ps (19.7% SLVT against 10.2%, and
larger cells on the deep classes) and the detours around the denser M5
straps. Earlier 4K144 layouts read 19.79 to 20.19 mW; a repair aim of 50 ps
in place of 80 gave 19.72 mW and lost hold on ``rec_ready`` at FF.

Not run or weak
---------------

The class table's timer reads 3.4 ps under sign-off. The rec_ready class
stays under the +38 ps bar. The mean arrival misses its window on both
parts. The repair aim of 50 ps was tried once, on the R25 flow, and lost
hold on ``rec_ready``.
