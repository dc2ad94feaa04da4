Placed timing at 909 ps
=======================

The goal for the trial placement was a worst setup slack no worse than
-45 ps (5% of the period) at SS with scan flops, clock gates, 5% OCV and
30 ps uncertainty in. Four placements led there.

P1: first placement (``c3be92c``)
---------------------------------

WNS -102.9 ps, TNS -1,817.5 ps. The failing paths, by unit:

==========================================================  ==========
path                                                        slack (ps)
==========================================================  ==========
``u_mbist`` element and select to every bank's write data    -103
predictor ``read_index`` to bank write data                   -60
dispatch coefficient index to ``issue_coef`` (64:1 select)    -58
lane ``sq_carry`` to gather ``cost_sum``                      -46
gather sums to decision ``pair_less`` (35-bit compares)       -22
==========================================================  ==========

From the report::

    u_dispatch.coef[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)        81.34
    u_dispatch._0713_/Y (INVx1_ASAP7_75t_L)   fanout 12        205.86
    u_dispatch._0937_/Y (OA332x1_ASAP7_75t_L)                  681.99
    u_dispatch.issue_coef[8]$_DFF_P_/D                         912.49
                                                    slack      -57.79

The dispatch decoded its 6-bit coefficient index into the select of a 64:1
mux in one stage, and the decode's fanout needed a chain of buffers. The BIST
address, data and enables drove 1,024 write-data flops across the SRAM row
through each bank's mux. The decision compared 35-bit sums in one piece.

P2: synthesis aims beyond the layout's derate (``673acd9+``)
------------------------------------------------------------

With part of the RTL fixes in, WNS was -50.3 ps on the intake's activity
tree (``partial_a`` to ``partial_b``), which synthesis had built as a chain of
17 full adders. Synthesis now targets a 10% late derate, 5% beyond the
layout's, so that it picks faster adders where paths are close. On the same
netlist this took placed WNS from -50.3 ps to 0.0 ps, and the placed area
went down from 23,283 to 23,140 um2.

P3: the committed RTL before the path fixes (``3aad2da``)
---------------------------------------------------------

WNS -45.8 ps, TNS -469.4 ps, 0.8 ps outside the goal, with the dispatch
select and the decision compares still the worst paths. The floorplan, scan
and placement checks all passed.

P4: path fixes in the RTL (``9a5be39``)
---------------------------------------

The dispatch now moves a one-hot copy of the coefficient position with the
index, so the select is a plain AND-OR. Each bank registers the BIST
controls at its entry, so their fanout stays local. The decision compares
in 7-bit groups, the gather copies its set select and uses prefix adders,
and the lane's error stage uses a prefix adder. Issue order, idle cycles
and records are unchanged (all ten testbench runs, the rate-loop unit bench
at 8 to 12 lanes).

=====================================  =========  =========
figure                                 P3         P4
=====================================  =========  =========
WNS (ps)                               -45.8      0.0
TNS (ps)                               -469.4     0.0
worst clk_core slack (ps)              -45.8      +24.4
cells after synthesis                  --         74,781
placed area (um2)                      23,485     23,699
utilization at the floorplan           52.00%     51.99%
core (um)                              228.6 x    228.2 x
                                       190.1      192.2
SLVT share of placed cells             9.0%       6.6%
early static drop VDD / VSS            2.43% /    2.47% /
                                       2.27%      2.34%
=====================================  =========  =========

The closest paths in P4 are ``u_stats.stat_activity`` (+24.4 ps) and the
intake's activity tree and row transform (+26 to +27 ps). Across 14
placements of one netlist, paths that were not changed moved by up to about
60 ps, so one run's margin is no guarantee. The clock tree and routing will
move these figures. The other groups have wide margins: hclk +869 ps, tck
+1,851 ps, the recovery checks of ``rec_valid`` and ``pix_ready`` +514 ps.

The early static drop is at the plan's estimate of 60 mW of logic and
16 mW of SRAM, times 1.25 (95 mW), with the bumps as sources. It is an
estimate until the routed design's power is measured.

Not checked in these runs: hold (no clock tree yet), global-route
congestion, DRC, and the shift and mbist modes, which only the early
sign-off run reads (all its checks passed on P3 and P4).
