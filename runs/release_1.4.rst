Release 1.4 (R18)
=================

Release 1.4 is commit ``27bf492``. R18 is ``make signoff THREADS=8
SIGNOFF_ARGS=--release`` in a fresh clone of that commit, with an empty
``HOME``: synthesis, floorplan in the 52% outline with the SRAM channel
straps, placement, clock trees, routing, fill and the GDS merge, then the
whole sign-off command in four modes with its release bars, every own check
with its ``-bad`` twin (the equivalence with 1.3's RTL and the capture
simulation of 64 patterns among them), and the views. The run took 35
minutes at 8 threads.

The clone rebuilt R17's final DEF byte for byte (``sha256``
``90106b0d90424b5d``), so the ``record`` check compared every figure that
R17 wrote into ``runs/signoff.csv``, and all 17 held. ``signoff_R18.txt``
is the excerpt of its report. Its figures equal R17's.

The clone stood in a folder with no locked limits beside it, so sign-off's
``lock`` had nothing to compare and was not applicable: 29 checks passed
and 5 were not applicable, where R14 gave 30 and 4. The committed files
were checked against the locked limits by ``signoff lock`` in the working
tree (``LOCK PASS``) and by R17's ``lock`` check, which passed on the same
files. Later commits change documents and records only.

Verdict
-------

::

    N/A   lock         there is no ../shared/lock, so nothing was compared
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  crossings    12 of 12 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 188 s
    PASS  lvs          7 of 7 items passed, 264 s
    PASS  macros       7 of 7 items passed, 270 s
    PASS  coverage     3 of 3 items passed, 450 s
    PASS  parasitics   3 of 3 items passed, 505 s
    PASS  electrical   25 of 25 items passed, 506 s
    PASS  slack        90 of 90 items passed, 508 s
    PASS  corners      17 of 17 items passed, 508 s
    PASS  bench        17 of 17 items passed, 513 s
    PASS  power        4 of 4 items passed, 591 s
    PASS  rtl          7 of 7 items passed, 687 s
    PASS  routing      5 of 5 items passed, 746 s
    PASS  ir           2 of 2 items passed, 864 s
    PASS  gatesim      24 of 24 items passed, 942 s
    PASS  drc          3 of 3 items passed, 1126 s
    PASS  constrained  33 of 33 items passed, 1215 s
    PASS  clocks       32 of 32 items passed, 1215 s
    PASS  exceptions   3 of 3 items passed, 1216 s
    PASS  sdc          44 of 44 items passed, 1216 s
    PASS  mutants      2 of 2 items passed, 1290 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS guillemot_saq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    guillemot_saq: SIGNOFF PASS guillemot_saq: 29 passed; not applicable: lock, frozen, antenna, levels, faults

A release run allows nothing to be open, and no item failed. The own checks
that followed all passed, each ``-bad`` twin failing its broken inputs:

::

    PASS utilization: 11756 um2 of standard cells and 11236 um2 of SRAM on 41951 um2 of core, 54.81%, limit 56% (fill, decap and tap cells not counted)
    PASS channel straps: channel 0: VDD 3 straps, 2.35 um, VSS 3 straps, 2.70 um; channel 1: VDD 3 straps, 2.49 um, VSS 3 straps, 2.70 um; channel 2: VDD 3 straps, 2.70 um, VSS 3 straps, 2.05 um; channel 3: VDD 3 straps, 2.03 um, VSS 3 straps, 2.70 um
    PASS M7 reservation: 16 bands of 4.8 um on 14.4 um, none of 2050 supply and 23463 signal boxes on M7 (83559 routed nets) in one
    PASS SLVT share: 7105 of 76157 cells, 9.3%, limit 25% (fill, decap and tap cells not counted)
    16 passed, 0 failed
    64 passed, 0 failed
    PASS VDD: 8.51 mV, 1.22% at 1.25x (6.81 mV measured) at FILLER_578_3784 on M1 (206.5, 158.5) um; 199352 nodes
    PASS VSS: 7.32 mV, 1.05% at 1.25x (5.85 mV measured) at u_predictor.u_bank[7].u_bank.u_sram.u_macro on M1 (217.0, 148.0) um; 199352 nodes
    PASS skew shift SS tck: 14114 pins, 389.4 to 408.3 ps, spread 18.9 ps (limit 30), earliest u_lane[4].u.sq_sum[2]$_DFF_P_/CLK, latest u_predictor.u_bank[6].u_bank.wdata_q[4]$_DFF_P_/CLK
    PASS skew shift FF tck: 14114 pins, 240.5 to 267.6 ps, spread 27.1 ps (limit 30), earliest u_cdc.u_status_sync.stage1[1]$_SDFF_PP0_/CLK, latest u_predictor.u_bank[6].u_bank.wdata_q[4]$_DFF_P_/CLK
    PASS skew capture SS tck: 14114 pins, 389.4 to 408.3 ps, spread 18.9 ps (limit 30), earliest u_lane[4].u.sq_sum[2]$_DFF_P_/CLK, latest u_predictor.u_bank[6].u_bank.wdata_q[4]$_DFF_P_/CLK
    PASS skew capture FF tck: 14114 pins, 240.5 to 267.6 ps, spread 27.1 ps (limit 30), earliest u_cdc.u_status_sync.stage1[1]$_SDFF_PP0_/CLK, latest u_predictor.u_bank[6].u_bank.wdata_q[4]$_DFF_P_/CLK
    PASS 796 hold buffers on scan links, at most 1611
    PASS 2333 hold buffers in all, at most 3000
    PASS 75.6% of the flops are behind a clock gate, at least 65.0%
    PASS GDS extent: 227.556 x 192.240 um from (0.000, 0.000), against the abstract's 227.556 x 192.240 um
    PASS the abstract keeps the reference's pins, edges, pin order, M7 bands and M9 columns on the frozen outline, with M8 over the core
    PASS every compared port edge within 5 ps
    PASS rtl/ is equivalent to release 1.3 (1b028d7) with the IDs set alike
    PASS the compare finds rtl/ with bad_equiv_settle.patch not equivalent to release 1.3

Not run: the ECO steps of ``eco/``, and DRC beyond sign-off's windows.
