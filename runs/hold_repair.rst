Hold buffers and the setup margin
=================================

From R1 to R2 the functional setup slack at SS fell from +81.4 ps to
+19.2 ps, while the hold buffers rose to 5,388 (3,618 at the clock tree and
1,770 at global route). R2's worst path ran from the ``rec_ready`` input to
``u_record.rec_valid``, with eleven hold buffers on it. This record sorts the
hold buffers of R2 by class, finds what asked for each class, and follows
the fixes through four layout runs (H1 to H4) to the layout that R4 signs
off.

Classes
-------

``scripts/hold_classes.tcl`` loads a stage's database with the repair
steps' timing modes (the flow's own constraints at SS and FF, shift mode at
SS and FF) and its parasitics, follows every chain of hold buffers to the
worst hold path through it, and names the scene where that path's slack is
least, which is the scene that bound the repair. ``scripts/hold_summary.py``
sums the buffers by the class of that path and counts those that sit on a
setup path at SS with less than 60 ps of slack. On R2's routed database and
SPEF (``fast`` and ``slow`` are the flow's functional constraints):

========================  ==============  =======  ================
class                     binding scene   buffers  on setup < 60 ps
========================  ==============  =======  ================
scan link                 fast            3,316    0
crossing                  shift_fast      892      0
register to register      fast            408      106
port input, pixels        fast            394      0
port input, rate target   fast            228      0
port input, AHB           shift_fast      92       0
SRAM input                fast            30       0
port input, rec_ready     fast            20       13
port input, TAP           fast            8        0
========================  ==============  =======  ================

The 119 buffers on near-critical setup paths were all on the record stage:
three on ``rec_ready`` ahead of its fanout and, for each of ``rec_valid`` and
the ``rec_data`` bits, up to eight more at the D pin. On the routed layout
these D pins had 54 to 60 ps of hold slack at FF, four times the 15 ps that
repair aims at, so most of that padding was not needed by the wires as
routed. The same held for the other classes: scan links had a median hold
slack of 25.7 ps, other endpoints 48.5 ps.

Causes
------

The padding came from estimates that did not foretell the routed wires.
Before global routing the clock tree's arrivals at FF spread from 171 to
185 ps, but global routing's estimate spread them from 182 to 213 ps, and
in the extracted layout the reset synchronizer's flops were clocked at
154 ps and ``rec_valid`` at 206 ps. The record stage at the east
edge sat at the late end, 31 ps behind the mean arrival from which the
``rec_ready`` budget counts, so its input paths needed hold delay. Each
stage padded hold against its own estimate, global route added 1,770
buffers for 811 endpoints, and the extraction then found most of them
over-padded. Setup repair aimed at zero slack on the same estimates, so
nothing was left in hand when the routed wires came out slower on setup.

Runs
----

H1 to H4 are ``make final`` at 8 threads in their own build folders. Their
setup and hold are those of the flow's constraints on the routed database
with the flow's SPEF, read by ``scripts/hold_classes.tcl``'s session. The
same reading gives +19.8 ps and +13.2 ps on R2, against sign-off's +19.2 ps
and +12.4 ps.

H1 delayed the hclk tree at its root until its mean arrival in functional
mode matched the clk_core tree's, to end the shift-mode crossing buffers.
It was stopped after the clock tree step. In shift mode tck reaches the
hclk tree through its own branch of the tck tree, which the tree builder
had already balanced, so the delay only moved the skew. Hold repair
started from -162.9 ps at ``u_cdc.u_acknowledge_sync.stage1`` and added
4,694 buffers. The change was dropped.

H2 reads the router's extraction rules in every stage
(``tools/parasitics.tcl``, in place of the platform's ``setRC.tcl``),
drops the M5 clock wire setting that would replace them, and reads the
constraints after a first estimate, so that the register picked as the
reference of the port budgets sits at the estimated mean. The clock tree
step then timed shift mode's scenes without wires, since they were defined
after the estimate, and padded 4,759 endpoints with 5,150 buffers. H3 adds
a second estimate after the constraints. It also tried the router's own
tree tuning, whose only round made skew worse and was undone, so H3 stands
for the rules with both estimates. Global route then found 333 hold
misses instead of 811, and the routed design had 4,461 hold buffers, but
setup had nothing in hand (+18.2 ps), because repair still aimed at zero.
H4 keeps H3 and has repair aim at 80 ps of setup slack
(``SETUP_SLACK_MARGIN``). Since the estimates now foretell extraction,
the margin survives routing.

===========================================  =========  =========  =========  =========
figure                                       R2         H2         H3         H4
===========================================  =========  =========  =========  =========
hold misses at the clock tree step           3,182      4,759      3,136      3,151
hold buffers, clock tree step                3,618      5,150      3,616      3,493
hold misses at global route                  811        485        333        321
hold buffers, global route                   1,770      1,029      845        736
setup at global route, estimate (ps)         +13.1      +55.0      +15.9      +86.6
setup at SS, routed (ps)                     +19.8      +57.0      +18.2      +89.2
hold at FF, routed (ps)                      +13.2      +12.7      +12.4      +12.2
``rec_ready`` setup at SS, routed (ps)       +24.3      --         --         +120.3
hold buffers on setup paths under 60 ps      119        3          0          0
placed cells                                 87,048     90,373     87,631     87,827
utilization, routed                          54.72%     55.08%     54.49%     54.73%
SLVT share                                   4.2%       8.0%       4.7%       6.6%
global route overflow (tracks)               1,285      5,309      3,248      2,037
router violations                            0          0          0          0
===========================================  =========  =========  =========  =========

H4's classes, on its own routed database:

========================  ==============  =======  ================
class                     binding scene   buffers  on setup < 60 ps
========================  ==============  =======  ================
scan link                 fast            3,222    0
crossing                  shift_fast      417      0
port input, pixels        shift_fast      297      0
port input, rate target   shift_fast      132      0
register to register      fast, shift     96       0
port input, AHB           shift_fast      52       0
SRAM input                fast            5        0
port input, rec_ready     shift_fast      3        0
port input, TAP           fast            5        0
========================  ==============  =======  ================

What stays
----------

No hold buffer of H4 lies on a setup path within 60 ps of the clock. Three
classes remain large, and each is held by a cause that costs area but no
functional slack.

- Scan links (3,222). A link joins one flop's QN to the next flop's SI with
  no logic between. Where the two flops sit on different leaves of the
  tree, up to 30 ps of skew, the SI hold time, 8 ps of uncertainty and the
  15 ps margin together exceed the flop's clock-to-QN at FF, so one buffer
  goes in. The chains are stitched by location after global placement,
  before the tree exists. Ordering each chain by clock leaf after the tree
  would need a second stitch, a new chain file and another scan
  simulation, and was not tried.
- Crossing registers in shift mode (417). In scan shift tck reaches the
  hclk tree's registers about 46 ps before the clk_core tree's at FF
  (``u_cdc.hold[197]`` at 200 ps, ``u_cdc.cfg_pend[197]`` at 246 ps), and
  the timer keeps each scan flop's D-pin hold check while ``scan_en`` is
  held at 1. Every ``hold`` to ``cfg_pend`` bit therefore gets one buffer.
  Balancing tck into the two scan clock muxes would move this skew onto
  the paths from clk_core to hclk, as H1 showed from the other side.
- Input ports in shift mode (pixel stream 297, rate target 132, AHB 52).
  Shift mode times every input against tck with a minimum delay of 0 at
  the mean tck arrival, and the intake's input registers are clocked about
  29 ps after that mean (``pix_data[61]`` to ``u_intake.beat_data[61]``:
  reference at 216 ps, capture at 245 ps, three buffers). These are the
  specification's minimum input delays in a mode that the limits name, so
  they stay. The pixel inputs keep +312 ps of setup at SS.

Sign-off of H4's layout
-----------------------

R4 is ``make signoff`` with ``--record`` on the working tree of
``610b9fe``, whose layout files are H4's; its final DEF equals H4's byte for
byte. The sign-off command gave ``SIGNOFF PASS`` with 29 checks passing
(excerpt in ``signoff_R4.txt``)::

    setup/func/SS: 0.094998 ns, u_lane[0].u.m1_sum[4] to u_lane[0].u.lv_level[0]
    hold/func/FF:  0.011496 ns
    hold/shift/FF: 0.008187 ns, haddr[9] to u_ahb.data_word[7]
    exceptions 25, max_delays_ns 5.227 (0.909 + 1.818 + 2.5)

Setup is +95.0 ps against R2's +19.2 ps and R1's +81.4 ps. Hold is 4 ps
tighter than R2's, now on an AHB input in shift mode, and still above the
4 to 6 ps by which flat timing of a block inside a top has been seen to read
worse. The two new crossing bounds are among the 25 exceptions, each with
its reason, and every one of them matches paths.
