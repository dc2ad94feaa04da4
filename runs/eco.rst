Release 1.1 ECO, run R6
=======================

Release 1.1 changes the decision stage's tie rule and the two revision IDs
(``eco/rtl.patch``). R6 is ``make eco`` at ``aa7d207`` on the routed 1.0
database (the layout of R4 and R5, DEF sha256 ``4cbc34bdfe493cac``), followed
by ``signoff run signoff/guillemot_saq_eco.toml --record`` at 8 threads. It
ended ``SIGNOFF PASS``: 30 checks passed, and antenna, levels, faults and
record (which wrote the ``guillemot_saq_eco`` rows of ``signoff.csv``) were
not applicable. The excerpt is ``signoff_R6.txt``.

What changed
------------

Synthesis of the patched copy gave 75,770 cells against 75,116 for 1.0, with
the same 14,092 registers, and ``make eco-equiv`` proved it equal to the
patched RTL. Most of the cell difference is synthesis choosing other gates
elsewhere, so the ECO does not take that netlist whole. Step 1 simulates the
1.0 and 1.1 netlists on the same 65,536 random vectors at every register,
macro and input, and finds the 67 registers whose next state differs: the
decision's 48 ``segments`` and 16 ``predicted`` bits, ``u_ahb.hrdata[0]``
(the ``ID`` read) and ``u_tap.dr_shift[28]`` and ``[29]`` (the IDCODE
capture). Random vectors are not a proof; sign-off's ``equiv`` and ``rtl``
of the final netlist are.

=======================================  ==========  ==================================
step                                     time (s)    result
=======================================  ==========  ==================================
1 compare the netlists                   50          67 registers changed, none new
2 new registers                          6           none to create
3 copy the cones, sweep                  4           545 cells copied, 170 swept
4 place the new cells                    4           0.67 um mean legalization move
5 repair on placement estimates          176         221 isolation buffers, repair cells
6 incremental global and detailed route  11          1,413 nets rerouted, 0 violations
7 repair and route on the routed wires   62          66 nets rerouted, 0 violations
8 fillers, final stage, GDS              43          1,074 fillers left out, 1,637 new
=======================================  ==========  ==================================

The whole stage takes about 6 minutes at 8 threads (5 min 34 s for steps 5
to 8 after a change of ``eco/repair.tcl``). Every step saves its database
as ``build/eco/layout/N_step.odb`` with a report beside it.

A first sign-off run on the same layout stopped in ``equiv``, ``rtl``,
``structure`` and ``crossings``: the isolation buffers and their output nets
had the same names (``eco_isolation_N``), which a netlist cannot hold. The
nets are now ``eco_isolation_N_out`` (``aa7d207``), and steps 5 to 8 ran
again before R6.

Cells and nets
--------------

Sign-off's ``frozen`` check compares the final DEF with 1.0's. Every kept
cell stands where it stood, at its size, and the clock trees are unchanged.
The 170 removed cells are the gates and old repair buffers that the new
cones left without loads (127 in ``u_decision``, 14 in ``u_ahb``, 4 in
``u_tap``, 25 buffers), each listed under ``except`` in the configuration.

==================  =====  ===============
figure              R6     goal
==================  =====  ===============
``cells_added``     1,010  at most 1,700
``cells_removed``   170    --
``cells_resized``   0      --
``cells_moved``     0      --
``nets_rerouted``   1,758  at most 2,400
==================  =====  ===============

Of the 1,010 cells added, 545 are the copied cones, 221 are isolation
buffers and 244 come from repair. An isolation buffer takes the new loads of
an old gate's net, so repair can work on the new logic without loading the
old paths. The goals were written before the first ECO run, at about twice
the planned change of 850 cells and 1,200 nets.

Timing, power and drop
----------------------

Before repair, on placement estimates, the new logic missed setup by
350.1 ps at ``u_decision.segments[42]``. It passes the stored segment's
16:1 select, a delta select, a clamp and the compare, from cells that sit
up to 60 um from the stored segments. After repair and the first route the
router's timer read +82.1 ps there, and sign-off reads +98.1 ps on the
routed wires (``u_predictor.prev_seg[18]`` to ``u_decision.segments[11]``),
3.1 ps behind the block's worst path, which is still the lane path of 1.0.
The ``hrdata[0]`` path has 1,009 ps to spare and the IDCODE bits over 9 ns.

===========================================  =================  =================
figure (sign-off)                            1.0 (R4, R5)       1.1 (R6)
===========================================  =================  =================
setup, func and mbist at SS                  +95.0 ps           +95.0 ps
worst path at SS                             lane, ``m1_sum``   lane, ``m1_sum``
new logic at SS                              --                 +98.1 ps
hold, worst of every mode and corner         +8.2 ps (shift)    +9.6 ps (shift)
hold, func at FF                             +11.5 ps           +12.1 ps
power on the workload                        50.04 mW           50.06 mW
static drop at the peak, VDD and VSS         11.90, 11.92 mV    11.91, 11.93 mV
drop at 1.25 times, VDD and VSS              2.12%, 2.13%       2.13%, 2.13%
port skew                                    13.8 ps            14.0 ps
clk_core mean arrival at SS                  241.8 ps           242.1 ps
placed cells                                 87,827             88,667
cell area                                    12,768.8 um2       12,854.2 um2
utilization (sign-off)                       55.1%              55.3%
wire length                                  996,785 um         1,009,938 um
wire capacitance                             180.5 pF           183.6 pF
router violations, DRC                       0, 0               0, 0
===========================================  =================  =================

The drop figures come from ``make ir-map`` (``ir_map_1.1.txt``; 1.0's are in
``ir_map_1.0.txt``) and, like the power, rest on the SRAM's typical-only
view, so they are estimates. No limit was eased, and the ECO gives away no
setup margin.

Tests that fail on 1.0
----------------------

``make eco-sim-1.0`` runs the 1.1 testbench on the 1.0 RTL with the
simulator and passes only when the runs and cases that should differ fail
there, and the others pass. Its summary, at ``ff9efdf``:

::

  pass workload, as on 1.1
  pass stalls, as on 1.1
  pass rate, as on 1.1
  pass levels, as on 1.1
  pass bist, as on 1.1
  fails ahb as expected: ERROR at 23.237 ns, cycle 26: ID: read 040 gave 5a510100, expected 5a510101
  fails resets as expected: ERROR at 98.237 ns, cycle 108: ID read 5a510100 in background traffic
  fails tap as expected: ERROR at 391.134 ns, cycle 430: first tck cycle after trst_n: IDCODE read 1a5c0001, expected 2a5c0001
  fails frames as expected: ERROR at 85950.040 ns, cycle 94555: record 22 (...): seg got 000000000000 want 073e337e8645; pred got 8412 want ffff;
  fails vectors as expected: ERROR at 15089.854 ns, cycle 16601: record 3 (...): seg got 9aeba496ddb6 want 9aeba497ddb6; pred got 28c0 want 28e0;
  fails ties as expected: ERROR at 7933.297 ns, cycle 8728: case equal_deltas: record 1 (...): seg got 000caa1aac90 want 001caa1aaf19; ...
  fails captured as expected: ERROR at 7588.786 ns, cycle 8349: case e1_case_a: record 1 (...): seg got 092492492492 want 0db6db6db6db; ...
  differs as expected: CASE equal_deltas: 1 records, 1 differ
  differs as expected: CASE clamp_0: 1 records, 1 differ
  differs as expected: CASE clamp_255: 1 records, 1 differ
  differs as expected: CASE after_bist: 1 records, 1 differ
  differs as expected: CASE e1_case_a: 1 records, 1 differ
  differs as expected: CASE e1_case_a_next: 1 records, 1 differ
  differs as expected: CASE e1_case_b: 1 records, 1 differ
  differs as expected: CASE e1_case_b_next: 1 records, 1 differ
  same as expected: CASE core_reset: 1 records, 0 differ
  same as expected: CASE bist: 1 records, 0 differ
  same as expected: CASE size_change: 2 records, 0 differ
  eco-sim-1.0 PASS

On the 1.1 RTL all 12 runs pass, in sign-off's ``bench`` on the RTL and in
``gatesim`` on the patched synthesis and the ECO's final netlist (24 of 24).
``make eco-sim-bad`` shows ``test=captured`` failing on a decision that
reads the rate controller's live deltas and ``test=ties`` failing on one
whose block 0 reads the previous superblock's values. Mutants on the 1.1
RTL: 29 of 30 drawn and 19 of 20 in control logic caught, with the two
survivors of 1.0 (``signoff/pending``). Coverage: 100% of lines and 99.6% of
branches.

Other checks on the ECO's layout
--------------------------------

``make scan-sim`` shifted all 16 chains of the ECO's final netlist, the
reset simulation passed on the patched RTL, ``make check-routed`` passed
(SLVT 7.3% of cells), and ``make views`` wrote the 1.1 views, whose models
lie within 0.3 ps of the block at every compared edge and whose abstract
equals 1.0's in outline, pins and the M7 to M9 obstructions (``views_1.1.txt``).
Each ran with its ``-bad`` twin, which failed on its broken inputs as it must.

Not run or not covered
----------------------

- The patch adds no register, so step 2 created none here. It was tried on
  a copy of the patched netlist with one made-up register, which it clocked,
  stitched into chain 8 and which the shift simulation passed, but that
  trial is not part of the project.
- No port changed, so step 3's handling of an output port has not run.
- Step 7 may resize kept cells in place, but the router does not resize
  locked cells, so no kept cell changed size.
- Scan capture, as in 1.0, is neither timed nor simulated.
