First pass to GDS
=================

The placed design of P4 was taken through the clock trees, routing, fill and
the GDS merge (``make final``), and the sign-off command was run whole on the
result in all three modes. Two passes were made: R1 on the flow as first
written, and R2 after the fixes that R1's report called for. Every stage ran
at 8 threads.

Clock trees
-----------

The stock tree step builds the trees, with ``-max_skew 30`` and clock wires
estimated on M5. Each SRAM's clock gate is a sink of the register tree, with
the SRAM behind it. A first try held the SRAM clock pins off the tree while
it was built and joined them to their gates afterwards, as is usual for a
macro tree. The SRAMs were then clocked far too late::

    Clock clk_core
     231.65         network latency u_ratectl.g_pair[3].pair_quant[189]$_DFF_P_/CLK
             546.01 network latency u_predictor.u_bank[7].u_bank.u_sram.u_macro/clk

With the SRAMs left on their gates, the tree balances each SRAM clock pin
against the flops, and the gates move up the tree (latency 191 ps at the gate,
290 ps at the SRAM, 240 ps at the earliest flop). That version was kept.

=====================================  ======================  ==================
clk_core at SS, placement parasitics   SRAMs off the tree      SRAMs on the tree
=====================================  ======================  ==================
latency at flops (ps)                  232 to 503              240 to 290
latency at the SRAM clock pins (ps)    546                     290
setup slack before repair (ps)         not reached             +1.3
hold slack before repair (ps)          not reached             -27.8
=====================================  ======================  ==================

R1: the flow as first written (``1453b9c``)
-------------------------------------------

The router left no violation and no edge short of tracks. The whole sign-off
run took 48 minutes and failed five checks (excerpt in ``signoff_R1.txt``):

- ``structure``: ``hresp`` is a constant output. The slave answers every
  transfer with OKAY, so it is listed under ``[[allow]]`` with that reason.
- ``crossings``: no ``[[crossing]]`` entry yet. The run's draft gave 386
  crossings in eight groups, now listed: six handshake and start levels and
  five status flags into two-flop synchronizers, the configuration hold
  registers and the frame statistics as qualified data, the core reset, and
  the TAP reset.
- ``slack``: hold in shift mode, worst -73.7 ps at SS::

      fail hold/shift/SS: -0.073663 ns (at least 0), scan_in[0] to u_mbist.bist_addr[4]$_SDFFE_PP0P_/SI; 9 of 28986 endpoints miss
      fail hold/shift/FF: -0.047171 ns (at least 0), scan_in[0] to u_mbist.bist_addr[4]$_SDFFE_PP0P_/SI; 62 of 28986 endpoints miss

  The flow held ``scan_in`` at 0 by case analysis, so no first link was
  timed, and it never timed shift mode, where tck drives every tree through
  the scan clock muxes. At FF the crossing registers missed too
  (``u_cdc.hold`` to ``u_cdc.cfg_pend``, -17 ps at worst), since the functional
  constraints cut hold on them. The repair steps after the tree now time
  shift mode beside the flow's constraints (``flow/timing_modes.tcl``), and
  the flow times each ``scan_in`` against the clock of its chain.
- ``electrical``: 24 scan ports meet logic with no buffer. The placement's
  port buffers go in before the chains are stitched, so the stitch now
  buffers every ``scan_in`` and ``scan_out`` itself.
- ``record``: ``runs/signoff.csv`` did not exist yet.

The input hashes in ``signoff_R1.txt`` are those of R2's build, which had
replaced R1's in the build folder by the time the run ended and wrote its
report; R1's figures are its own.

All other checks passed. Functional timing closed with room at every corner
(setup +81.4 ps at SS, hold +12.6 ps at FF), the kit's DRC found nothing
beyond the markers that stock blocks carry, and the static drop at the
measured power was 1.66% (11.6 mV).

R2: with the fixes (``28304a3``)
--------------------------------

R2 took the same placement through the changed clock-tree and routing
stages. Hold repair now covers shift mode, so the tree step added 3,618 hold
buffers (3,406 in R1) and the global-route step 1,770 (455). Setup at global
route fell from +66.8 ps to +13.1 ps, and sign-off's functional setup slack
from +81.4 ps to +19.2 ps, now on the ``rec_ready`` input::

    setup/func/SS: 0.019193 ns, rec_ready to u_record.rec_valid$_DFF_PN0_/D
    hold/func/FF:  0.012357 ns
    hold/shift/SS: 0.026138 ns

The whole sign-off run took 49 minutes and ended ``SIGNOFF PASS`` with all
29 judged checks passing. It was run with
``--record``, which wrote ``signoff.csv``, so its ``record`` check compared
nothing. The measured power on the sustained workload is 50.4 mW, 17.0 mW of
it in the SRAMs at their counted 2 mW each, and the static drop at that power
is 11.9 mV (1.70%) on VDD. At 1.25 times that power ``make ir-map`` gives
VDD 14.90 mV (2.13%) and VSS 14.53 mV (2.08%) against the 3% bound, with the
worst points at the east edge, 90 um from the nearest VDD bump column
(``ir_VDD.png``, ``ir_VSS.png``).

The project's own checks on R2's build all passed, and each failed on its
broken inputs:

==================  ===================================================================
check               result on R2
==================  ===================================================================
``check-routed``    utilization 54.72% (limit 56%), SLVT 4.2% of cells, pins on their
                    edges, SRAMs in pin-facing pairs, no M7 box of 35,278 signal and
                    2,201 supply boxes inside the 16 bands
``scan-sim``        16 of 16 chains shift (15 of 894 or 895 flops, one of 601)
``reset-sim``       no unknown control output after the three resets
``ir-map``          both rails within 3% at 1.25 times the measured power
==================  ===================================================================

R3: ``make signoff`` from a clean checkout (``631f377``)
--------------------------------------------------------

A fresh clone rebuilt the level from synthesis in ``make signoff``. Its
final DEF equals R2's byte for byte, so the layout repeats exactly at 8
threads. The sign-off command ended ``SIGNOFF PASS`` with 30 checks passing,
``record`` now among them against R2's figures, and the project's own checks
and their ``-bad`` twins all passed. The whole target took 52 minutes.
``signoff_R3.txt`` is the excerpt of its report::

    SIGNOFF PASS guillemot_saq: 30 passed; not applicable: frozen, antenna, levels, faults

Before and after
----------------

=====================================  ==================  ==================
figure                                 R1 (``1453b9c``)    R2 (``e86f988``)
=====================================  ==================  ==================
verdict                                FAIL (5 checks)     PASS
setup, func and mbist, SS (ps)         +81.4               +19.2
hold, func and mbist, FF (ps)          +12.6               +12.4
hold, shift, SS (ps)                   -73.7               +26.1
hold, shift, FF (ps)                   -47.2               +12.4
hold buffers (tree and global route)   3,861               5,388
placed cells                           85,670              87,048
cell area (um2)                        12,642              12,765
utilization, cells and SRAMs           54.8%               55.1%
power on the workload (mW)             50.06               50.41
static drop at that power, worst rail  1.66%               1.70%
router violations                      0                   0
=====================================  ==================  ==================

Not run or not judged
---------------------

- DRC ran on 96 of the die's 480 windows, as the command draws them.
- Every figure that involves the SRAMs rests on the typical-only view of
  ``fakeram_256x128``, with the 10% derate, and on its 2 mW counted power, so
  SRAM paths, power and drop are estimates.
- Crosstalk is not analysed, and the TT corner is not repaired by the flow.
