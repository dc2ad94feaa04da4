Design review
=============

Before any design work the plan was reviewed from the requirements and the
plan alone, by working concrete cases through it step by step. Each finding
below is a failing case worked through the plan, with the fix that went into
the specification and the testbench run or flow run that covers it. Runs named
``test=...`` are runs of the top-level testbench (``tb/guillemot_saq_tb.sv``).
A second reading of the plan, later, added cases C1 to C5. The plan of
release 1.1, which changes the decision's tie rule as an ECO on the 1.0
layout, was reviewed the same way from the requirements and the whole plan,
and gave E1 to E3.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - ``rst_n`` falls shortly after an edge with ``pix_valid`` and
       ``pix_ready`` high. A synchronously reset ``pix_ready`` stays high for
       one more edge, so the source retires a beat that the intake drops.
       ``rec_valid`` alike.
     - high
     - ``pix_ready`` and ``rec_valid`` are cleared asynchronously from the
       reset synchronizer, whose stages clear asynchronously and stay off
       the chains
     - ``test=resets``: ``rst_n`` in mid-traffic on both streams, every beat
       and record counted, a transfer in the first cycle after release
   * - R2
     - A probe holds ``trst_n`` low with tck stopped. Synchronously reset
       TAP registers keep a random state that can decode to the BIST
       instruction.
     - high
     - TAP registers clear asynchronously on ``trst_n`` and stay off the
       chains
     - ``test=tap``: ``trst_n`` pulse with tck stopped, then IDCODE in the
       first tck cycle; sign-off ``gatesim`` on the synthesized and final
       netlists from three random starts and all ones (R2)
   * - R3
     - ``hresetn`` is released on an hclk edge. A synchronized reset keeps
       the slave in reset for the next address phase, which completes with
       OKAY and is lost. A one-cycle rate-target valid after ``rst_n`` is
       lost the same way.
     - high
     - ``hresetn`` is a synchronous reset timed as an AHB input,
       ``hreadyout`` is high in reset; the rate target is a level
     - ``test=resets``: AHB write and read in the first cycle after
       ``hresetn`` rises, ``hresetn`` in mid-traffic, ``rt_target`` changed
       in the first cycle after ``rst_n``
   * - R4
     - After a one-superblock frame, a two-superblock frame reads bank 1
       row 0, never written. After 1,000 superblocks a 2,040-superblock
       frame reads rows of an older frame.
     - high
     - predict only when the previous frame was complete with the same
       size; a change clears ``prev_valid``
     - ``test=frames``: frames of 1, 2, 9 and 2 superblocks; sign-off
       ``gatesim`` from random starts (R2), where the SRAM model's array is
       not known to take the random start
   * - R5
     - BIST leaves ``prev_valid`` set, so the next frame predicts from the
       March pattern, and BIST entered mid-superblock can take a bank
       between write and read.
     - medium
     - every BIST run clears ``prev_valid`` and drops the functional access;
       ``pix_ready`` is low while BIST runs
     - ``test=bist``: BIST through the TAP between frames, then a frame
       with no predicted flags
   * - R6
     - An unpadded 4K frame has 384 beats in each bottom superblock, so
       every later record mixes two superblocks.
     - high
     - every superblock is 512 beats, the frame fetch repeats the last line,
       and an early ``pix_sof`` pads the superblock with zeros
     - ``test=frames``: early ``pix_sof``, padded flag and ``SOF_EARLY``
   * - R7
     - The platform's SRAM model ORs a write into the old word: ids 3 then
       4 read back as 7, X is never overwritten, and March C- fails.
     - medium
     - the project's own overwrite model, used in every simulation and named
       as the macro model for sign-off
     - ``test=bist`` (March C- passes); ``test=frames`` and ``test=vectors``
       (segments rewritten over several frames)
   * - R8
     - A commit landing three cycles after a superblock's last work item
       leaves the broadcast on the old base index while the record reports
       the new one.
     - medium
     - a commit takes effect at the next ``pix_sof`` and the commit's sets
       are built before that frame's first superblock
     - ``test=ahb``: commit timed into the last cycles of a superblock,
       checked against the scoreboard at the frame boundary
   * - R9
     - With 9 to 12 lanes a 16x16 block that never shares a cycle takes
       ``ceil(2,048 / LANES)`` cycles: 2,746 per superblock at 12 lanes,
       not 2,741.
     - medium
     - work items run on across block boundaries, the gather keeps two sets
       of sums, and the interval is ``ceil(32,768 / LANES) + 10``
     - ``test=workload`` (``FIGURE sb_cycles``) at 8 lanes; no committed
       test runs 9 to 12 lanes
   * - R10
     - With one compare per segment, 30,001 bits against 30,000 moves the
       deltas up and 29,999 down, so they change every superblock.
     - low
     - compare with the target plus and minus a programmed band
     - ``test=rate``: estimates inside the band hold the deltas
   * - R11
     - If every input must go straight to a register, ``rec_valid`` for the
       next cycle cannot see ``rec_ready`` and a record is presented twice.
     - high
     - no combinational path from an input to an output; ``rec_ready``
       drives the output register's load enable
     - ``test=stalls``: ``rec_ready`` toggling every cycle, each record
       taken once
   * - R12
     - The workload touches each gated bank once in eight superblocks, so
       the measured map misses about 16 mW of SRAM load and reads 2.4%
       where the required load gives more than 3%.
     - medium
     - sign-off adds 2 mW to every SRAM, and the IR map at 1.25 times peak
       uses the same figure
     - sign-off ``ir`` and ``make ir-map`` on R2: 2.13% and 2.08% at 1.25
       times the measured 50.4 mW
   * - R13
     - The east 88 um has no VDD bump column and the west 75 um no VSS
       column. A uniform strap share drops about 20 mV there before M9 and
       the lower stack.
     - medium
     - M6 and M8 strap shares set by region, confirmed by an early drop run
       with the bumps as sources
     - early drop run at placement (``runs/place_timing.rst``); sign-off
       ``ir`` on R2, worst drop at the east edge (``runs/ir_VDD.png``)
   * - R14
     - The argmin as a three-level compare tree takes about 1 ns.
     - medium
     - 28 pairwise compares in one stage
     - placed timing of the rate loop (``runs/place_timing.rst``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - A pending commit moves the base index from 100 to 40. With frames back
       to back the new sets are built in time, but after a 1,000-cycle gap
       the old frame's last broadcast has already loaded values from 100 and
       superblock 0 runs at 100. After a core reset it runs on reset values.
     - high
     - a superblock that applies a commit waits for a broadcast of the sets
       built from it, which are built when the ``pix_sof`` beat is taken;
       the first superblock after reset waits for the reset configuration's
     - ``test=ahb``: the same frames and configuration back to back and
       after a long gap give the same records
   * - C2
     - Frames back to back with a pending commit that doubles ``lambda``:
       the new frame's ``pix_sof`` beat is taken about 64 cycles before the
       old frame's last work item, so the old frame's last 16x16 block mixes
       two values of ``lambda`` and its rate meets the new band.
     - high
     - the configuration follows the superblock: lanes, gather, decision and
       rate compare switch only when the first superblock of the new frame
       enters the lanes
     - ``test=ahb``: commit with frames back to back, against the scoreboard
   * - C3
     - ``rec_ready`` low for 9,000 cycles with pixels arriving: the third
       record has no entry and is lost, while a dispatch that stopped would
       break the idle-cycle assertion.
     - high
     - a superblock enters the lanes only with a record entry reserved for
       it; cycles without a free entry do not count as idle
     - ``test=stalls``: a stall long enough for three records
   * - C4
     - A rotated stream changes 40 x 30 superblocks to 30 x 40. The count is
       the same, so ``prev_valid`` stays set and superblock 30 is compared
       with the word of another place.
     - medium
     - the frame's width and height are in the configuration, and a change
       of either clears ``prev_valid``
     - ``test=frames``: 3 x 2 then 2 x 3 superblocks, no predicted flags in
       the first frame after the change
   * - C5
     - BIST during superblock 100 zeroes all words, then the frame completes
       and the next frame, of the same count, predicts from the zeroed words
       of superblocks 0 to 99.
     - medium
     - ``prev_valid`` is set only after a complete frame with no BIST active
       from its ``pix_sof`` to its last word write
     - ``test=bist``: BIST in mid-frame, then a frame with no predicted flags

Release 1.1
-----------

The tie rule is defined in ``specification.rst`` (Release 1.1 tie rule). The
runs below belong to the 1.1 build, which applies the patches in ``eco/``,
and to the ECO's sign-off configuration ``guillemot_saq_eco``
(``signoff/guillemot_saq_eco.toml``).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The rule read the rate controller's deltas and base index, which load
       the next set at the broadcast, one cycle before block 15 is decided.
       Base 100, step 4, delta -12 for segment 0 in [-16, 16] and -8 for
       segment 3 in [-16, -8], block 15 with ``COST[15][0]`` below
       ``COST[15][3]`` and stored segment 3. The action is up, delta 0
       becomes -8 and delta 3 stays at -8, so the compare sees index 92
       twice and takes segment 3, which did not have the lowest cost at 88
       against 92 (case A). A commit for the next frame taken while the last
       blocks are in decision, base 100 to 4 where both indices clamp to 0,
       does the same (case B).
     - high
     - the rule reads the indices that the lanes used, from the ``delta``
       and ``base_q`` that the record captures at block 0, and for block 0
       from the controller's outputs that the capture takes
     - ``test=captured`` of the 1.1 testbench (cases ``e1_case_a`` and
       ``e1_case_b``, each with the next superblock streamed right behind)
       against the 1.1 model, the model tests
       ``test_e1_case_a_action_up`` and
       ``test_e1_case_b_commit_for_next_frame``, and ``make eco-sim-bad``,
       where ``test=captured`` fails on a decision that reads the
       controller's live deltas
   * - E2
     - The ECO could not add a register, although a correct rule may need
       storage. Copying fan-in cones by register name never creates a
       register, a new flop would sit on no chain, and taking the clock
       tree out of ``[frozen]`` would let a rebuilt tree pass.
     - medium
     - new registers come from the patched netlist, are clocked from the
       nearest leaf buffer of their tree and stitched into the nearest chain
       of their domain; ``[frozen]`` keeps the clock tree and excepts only
       added sinks
     - shift simulation through every chain of the ECO's final netlist;
       ``frozen`` (item ``clock_tree``), ``equiv`` and ``rtl`` of
       ``guillemot_saq_eco``
   * - E3
     - Repair ran after the reroute, so its buffers and resized cells were
       left unrouted (opens in the GDS and at LVS, timing on estimates), and
       an upsized kept cell could be legalized only by moving a locked
       neighbour.
     - low
     - repair on placement estimates, incremental route, post-route repair
       limited to ECO cells or resizing in place, route again, then fill and
       GDS
     - ``routing``, ``lvs`` and ``frozen`` (item ``placement``) of
       ``guillemot_saq_eco``, and its ``nets_rerouted`` goal

The specification's section on the 1.1 rule, with the patch, was then read
by a reviewer who had no part in the patch, with the aim of breaking it. It
found no fault in the rule and four small ones in the text and the tests.
The reviewer's own runs (a lockstep simulation of 1.0 and 1.1 and a
structural trace of what the chosen segment reaches) are not part of the
project.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The section named two clamps, a compare and a mux as the new logic,
       and only the path from stage 8 as longer. The patch also adds the
       block-0 select of 56 delta and base bits and two 8:1 delta selects,
       and new paths into ``segments`` and ``predicted`` start at the rate
       controller's ``deltas`` and ``cfg_run.base_q`` and at ``prev_seg``.
     - low
     - the section lists the added logic and every new start point, and
       names the path from ``s8_block`` as the longest
     - the ECO's timing sign-off; ``runs/eco.rst`` gives the slack of the
       new paths
   * - V2
     - The text spoke of reset synchronizers, but the core has one
       (``u_rst_sync``), on which the section on ``scan_mode`` builds.
     - low
     - one synchronizer named
     - reading of ``rtl/guillemot_saq.sv``
   * - V3
     - The section said the segment map flips between tied segments from
       frame to frame, but under the reset configuration every segment runs
       at index 128, both releases report segment 0 everywhere and 1.1
       changes nothing.
     - low
     - the map moves only when the deltas regroup the segments
     - ``test=ties`` (case ``equal_deltas``)
   * - V4
     - Cases A and B concern block 15 only, and no named case covered the
       block-0 bypass. A decision whose block 0 reads the previous
       superblock's captured values gives wrong indices there.
     - low
     - no change to the rule; the bench is shown to catch that fault
     - ``make eco-sim-bad``: ``test=ties`` fails at case ``equal_deltas``
       on that decision


Release 1.2
-----------

Release 1.2 keeps the function of 1.1, gates the clocks of held registers and
recovers hold buffers on scan links. Its plan was reviewed the same way from
the requirements and the whole plan, with the released RTL and constraints
for facts, and gave G1 to G4. The gating is defined in ``specification.rst``
(Clock gating). Runs named ``gating_tb`` are runs of ``tb/gating_tb.sv``
(``make gating-sim``), and ``make gating-sim-bad`` applies each of the patches
``tests/cases/bad_gate_*.patch`` and ``tests/cases/mutant_*.patch`` to a copy
of ``rtl/`` and passes only when the run named for it fails there.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Statistics set 2 has reached the hclk copy, then ``hresetn`` is low
       for five hclk edges with ``rst_n`` high. Were the gate of the
       ``bus_stat_*`` registers opened only by the synchronized statistics
       request and the core reset, they would get no edge and ``STAT_*``
       would still read set 2. A core reset term in an hclk enable would
       also be an unsynchronized crossing.
     - high
     - each gate is held open while the reset of its own domain is asserted
       (the synchronized core reset on clk_core, ``hresetn`` on hclk), and
       no enable takes the reset of the other domain
     - ``gating_tb`` run ``hreset`` and ``test=resets``, both failing on
       ``bad_gate_stats_hresetn.patch``; run ``core_reset`` and
       ``test=resets``, both failing on ``bad_gate_sums_core_reset.patch``;
       sign-off ``crossings`` and ``gatesim``
   * - G2
     - With each gate's clock pin balanced level with the ungated flops,
       every gated flop is a gate delay late, about 75 ps for an ``ICGx1``
       into 16 flops at SS. With three quarters of the flops gated the mean
       arrival moves past the ungated port registers by more than the
       45.5 ps of port skew allowed, and paths from ungated to gated flops
       lose about 35 ps of hold at FF.
     - medium
     - the tree balances the flops behind each gate with the ungated flops
       and SRAM clock pins, so a gate runs early by its own delay, which its
       enable's budget pays; skew counts register and SRAM clock pins only
     - sign-off ``clocks`` (port skew) and ``slack`` (gating checks, hold);
       ``scripts/clock_skew.tcl`` (``make clock-skew``), which on the routed
       1.2 design of R9 gives a clk_core spread of 15.1 ps at SS and
       14.9 ps at FF, with the means of gated and free pins 0.6 ps apart at
       SS
   * - G3
     - A core reset shorter than a cycle gives two edges. ``cfg_new`` resets
       at the first and ``new_deltas`` follows at the second, but
       ``new_index``, which has no reset and whose gate opens only on
       configuration events, keeps indices built from the old
       configuration's deltas. The next superblock is quantized with them
       while its record reports the reset configuration. The locked bench
       runs no superblock after its short reset.
     - medium
     - a gated register without a reset that follows reset registers keeps
       its gate open after the reset until its pipeline has settled; the
       rate controller's settle counters hold the restart and candidate
       gates open for three edges after a reset, a ``cfg_take`` or a
       broadcast (``fire``)
     - ``gating_tb`` run ``short_reset``, which fails on
       ``bad_gate_restart_settle.patch``; ``test=resets`` and ``test=bist``
       of the locked bench pass on that patch, so this run is the only
       cover
   * - G4
     - With 1.1's ``ID`` and IDCODE kept while the chain order and the scan
       content change, a tester can load 1.1 patterns into a good 1.2 part.
     - low
     - ``ID`` 0x5A51_0102 and IDCODE 0x3A5C_0001, held in the testbench
       package, the one testbench file that is not locked
     - ``test=ahb``, ``test=tap`` and ``test=resets`` of the locked bench,
       with the new values

The specification's section on clock gating was then read, with the 1.2 RTL,
by a reviewer who had no part in it, with the aim of breaking it. Every
group's enable was compared with the condition on which its registers loaded
in the 1.1 RTL, every gate with the reset of its domain, and every enable
with the values that are known after reset. The counts and shares were
recomputed from the RTL and the synthesized netlist, and the worked figures
from the kit's tables. A lockstep simulation of the 1.1 and 1.2 RTL side by
side, outside the project, ran the twelve runs of the locked bench and the
four ``gating_tb`` runs and found no port that differs.

No fault was found in the gating itself. Every enable covers the loads of its
group in 1.1, every gate with reset registers behind it opens on the reset of
its own domain and on no other, and no enable depends on a value that is
unknown after reset (``reset-sim`` passes). The intake's input register and
the record's output stage keep their load-enable mux and the free clock, and
both qualified crossings keep their schemes. The core reset is asserted
asynchronously and so reaches some enables close to a clock edge, but only
those of groups whose registers the following edges of the reset set again
or that are loaded again before they are read. Every gate has at least 16
flops. The faults found are in the text.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The section counts 95 gates, 13 of them on hclk. The groups table and
       the RTL have 96: 82 on clk_core and 14 on hclk (``u_hold_gate`` and
       ``u_statistics_gate`` in ``u_cdc``, twelve in ``u_ahb``). The
       synthesized netlist has 104 gates, these and the eight SRAM gates.
     - low
     - "96 gates, 82 on clk_core and 14 on hclk", and "the 96 new gates"
       under Expected power, where 0.15 mW still holds
     - ``make gated-share`` (its ``gates`` line)
   * - C2
     - "Of the 3,456 ungated flops" follows the netlist's 14,106 flops with
       10,671 gated, which leave 3,435. The 3,456 are the RTL's bits
       (14,175 less 10,719).
     - low
     - "Of the 3,435 ungated flops of the netlist"
     - ``make gated-share`` (14,106 flops, 10,671 gated, 75.6%)
   * - C3
     - Port registers says that every hclk enable takes ``hresetn``. The
       enable of ``u_cdc.u_hold_gate`` is ``launch`` alone, as the groups
       table and Crossings require.
     - low
     - "Every hclk enable except that of ``hold`` takes ``hresetn``"
     - reading of ``rtl/saq_cfg_cdc.sv``
   * - C4
     - The section names ``issue_fire`` as the latest enable, at the end of
       the position counter's carry chain. The head buffer's enable
       (``shift``) and the pop gate's (``blk_pop``) take ``run_fire``, the
       late part of ``issue_fire``, through up to three more gates, and the
       head gate drives 855 flops. In the sign-off timing of R9 at SS the
       worst gating check is ``u_intake.u_head_gate`` at
       +191 ps, from ``u_dispatch.coef[0]``, while the position gate's worst
       (+234 ps) starts at ``u_record.reserved`` and runs through
       ``rec_free`` and ``start_fire``.
     - low
     - the head gate's enable, through ``blk_pop``, is named as the latest,
       on the budget of about 670 ps for a large group, with its slack in
       R9 in place of the 430 ps of 1.1
     - sign-off ``slack`` (gating checks in every mode and corner)
   * - C5
     - The enable budget takes a lead of 75 ps for an ``ICGx1`` driving 16
       flops, which the next section rules out (a 136 ps edge at SS). "At
       TT the same gate gives 88 ps" reads as a delay, but 88 ps is the
       edge at TT, where the delay is 50 ps. The kit's tables at a 40 ps
       clock edge and 11.5 fF give 75.2 ps and a 136.1 ps edge at SS,
       50.2 ps and an 87.9 ps edge at TT, 41.0 ps for an ``ICGx4``, and an
       enable setup of 57.2 ps at an 80 ps enable edge.
     - low
     - "At TT the same gate gives an 88 ps edge"; the budget's lead named
       as that of the gate with the buffer or the size that the tree
       builder gives it, with 75 ps as the worked figure
     - sign-off ``slack`` (gating checks) and ``clocks`` (slew at clock
       pins)
   * - C6
     - Expected power gave only the estimate of 15.5 mW. The power check
       of sign-off run R9, by instance, gives
       16.46 mW of logic (7.72 mW of it in flops), inside the 25 mW target
       and the section's bound of about 18 mW.
     - low
     - R9's measured figure beside the estimate
     - sign-off ``power`` and the goal ``logic_power_mw``
   * - C7
     - Where the cells go still describes the 1.0 netlist, 74,773 cells with
       "a load-enable mux on every held register", without saying so. The
       1.2 synthesis gives 65,054 cells, 14,106 flops and 104 clock gates.
     - low
     - the table is named as release 1.0's (``runs/synth_cells_1.0.rst``),
       and the 1.2 counts come from ``runs/synth_cells.rst``, written from
       the 1.2 synthesis
     - ``make runs/synth_cells.rst``
   * - C8
     - The read bus's flags (``rdata_loaded``, ``select_loaded``,
       ``pair_loaded``) reset to 1 so that the bus follows a read register
       loaded at the first reset edge. No port depends on it, because a core
       reset clears ``prev_valid`` and the first read after it loads the
       bus again: with the three flags reset to 0, three ``gating_tb`` runs
       and ``test=resets``, ``test=bist`` and ``test=frames`` give the same
       ports in the lockstep simulation.
     - low
     - no RTL change; the section says that the reset value keeps the bus
       equal to its inputs and that no port sees it, so a mutant of it is
       equivalent
     - none can; a surviving mutant of these reset values is listed as
       equivalent with this reason
   * - C9
     - Crossings says that a gate of ``hold`` opened by ``hresetn`` would
       let the core capture a word that was never committed. That cannot
       happen. The first edge with ``hresetn`` low clears ``request`` and
       would load ``hold`` from the shadow registers' values before the
       reset, which are still the committed word, because writes wait while
       a commit is in flight. ``hold`` could take reset values only one
       hclk period (2.5 ns) later, and a capture that the request started
       loads ``cfg_pend`` at most 1.818 ns after the request was last
       sampled high. With ``hresetn`` added to the enable of
       ``u_hold_gate``, ``test=resets``, ``test=ahb`` and the ``gating_tb``
       runs ``hreset`` and ``core_reset`` all pass.
     - low
     - no RTL change; the reason becomes that ``hold`` has no reset and is
       loaded at every ``launch``, so its gate needs no reset term and
       ``hold`` changes only on ``launch``, as in 1.1
     - none can; such a mutant is equivalent at the ports, for this reason

Release 1.3
-----------

Release 1.3 keeps the function of 1.2 and makes scan capture a timed and
simulated mode. Its plan was reviewed the same way from the requirements and
the whole plan, with the released RTL, constraints and sign-off configuration
for facts, and gave S1 and S2. Capture is defined in ``specification.rst``
(Scan capture). ``make capture-sim`` runs the capture simulation, and ``make
capture-sim-bad`` runs it on broken inputs, where it must fail.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The SRAMs are not held still in capture. ``saq_bank`` drives the
       macro enable with ``ce_q & ~scan_en``, and ``ce_q`` is a scan flop. A
       pattern that loads ``ce_q`` = 1 in bank 2 reads the macro at the
       capture pulse, or writes the random ``wdata_q`` where ``we_q`` is
       loaded 1 too, so the next pattern's capture of ``rdata`` sees that
       access's word instead of the word read before scan. A random pattern
       accesses each bank about half of the time, so a 64-pattern simulation
       fails, and patterns that take the SRAM outputs as fixed fail on a
       tester.
     - high
     - the macro enable is cut by ``scan_mode`` (``ce_q & ~scan_mode``),
       which equals the old enable in func, mbist and shift and needs no
       flop
     - ``make capture-sim``, with patterns that load ``ce_q`` = 1 and
       ``we_q`` = 1 in every bank, checked against the synthesized netlist
       before scan; ``make capture-sim-bad``, where it fails on the 1.2
       enable (``tests/cases/sram_enable_1_2.patch``); sign-off ``equiv``
       and ``rtl``, which compare the final netlist with the RTL in
       functional mode; the locked testbench (sign-off ``bench`` and
       ``gatesim``)
   * - S2
     - ``rst_n`` reaches every clk_core datapath register in capture. With
       ``scan_mode`` at 1 the reset bypass passes ``rst_n`` straight to
       ``core_rst_n``, and with ``scan_en`` at 0 every scan flop takes its
       functional input, synchronous reset included. The ``reset`` scheme of
       ``rst_n``, under which the raw reset reaches only its synchronizer,
       then fails in the crossing search of mode capture. Shift passes only
       because ``scan_en`` holds every scan flop on ``SI``.
     - medium
     - ``constraints/capture.sdc`` holds ``rst_n`` at 1 by case analysis,
       because the tester holds it high through capture
     - sign-off ``crossings`` in mode capture, in the run of ``make
       signoff`` (``signoff run --early`` does not search crossings)

The review found the scan clock muxes, the reset bypass, the clock gates'
test enable, the registers kept off the chains and the timing of capture
across the two trees and the TAP sound. Capture times the functional paths
on the trees that already carry them in func, and only the paths between
clk_core, hclk and the TAP are new, so it found the hold-buffer, skew and
setup targets not at risk.

A review of the specification section by someone who had not written it
then read the section on scan capture, with the parts of
``integration.rst``, ``interface.rst`` and this page that it touches,
against the 1.3 RTL, the constraints, the sign-off configuration, the
layout's scan scripts and the final netlist, and gave P1 to P12. Each was
checked against the RTL, constraints and scripts, and the documents were
fixed. None of the fixes changes the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - P1
     - The steps began with ``scan_mode`` rising and never made the SRAM
       outputs known, though the capture simulation sets them. A part that
       follows the steps after power-up keeps its power-up word on each
       macro's outputs, so a pattern that loads ``access_done`` = 1 in a
       bank captures 128 unknown bits into ``rdata``. About half of random
       patterns do this in each bank. A write also returns the old word, so
       the word kept is that of the last access, not of the last read.
     - high
     - step 0: with the clocks running, after a core reset and with
       ``pix_valid`` low, BIST runs through the TAP (MBIST, a 1 in bit 0 at
       Update-DR, ``pix_ready`` high again 2,573 ``clk_core`` cycles after the
       start request), and its last
       element, up(r0), leaves 0 on every macro when it passes. The word is
       named as that of the last access. The simulation's random read word,
       which differs from every stored word, is named as standing for it.
     - ``specification.rst`` and ``integration.rst``, Scan capture;
       ``test=bist`` of the locked bench runs the BIST of step 0 through the
       TAP and checks ``done`` and ``fail``; ``make capture-sim`` with the
       read words set. Step 0 followed by scan is not covered.
   * - P2
     - The list of registers that ``pix_ready`` and ``rec_valid`` reach
       ended with "the dispatch's superblock start". ``rec_free`` enables
       ``start_fire``, which loads the dispatch's ``state``,
       ``issue_valid``, ``sb_start`` and ``rec_reserve`` and opens the
       position and superblock gates (``coef``, ``coef_hot``,
       ``sb_index``, ``sb_activity``). Patterns masked from the table by
       hand would compare these flops against an unknown value.
     - medium
     - both documents list every register that the two reach in one
       capture, checked against the RTL and a trace of the synthesized
       netlist, with ``issue_done``, ``last_issued`` and ``sb_sof`` too,
       and say that the capture simulation masks them
     - ``make capture-sim``, which finds its masks in the netlist and not
       from the list
   * - P3
     - The steps said only "while tck is low". A test controller that drops
       ``scan_en`` 1 ns before the capture edge meets them, and every
       sign-off mode holds ``scan_en`` by case analysis, so nothing signed
       off times its edge to the scan flops and clock gates.
     - medium
     - a waveform table in ``integration.rst``: ``tck`` at 10 ns and 50%
       duty with rising edges at least 10 ns apart around the capture,
       inputs and ``scan_en`` changed at a falling edge at least 5 ns
       before the next rising edge, ``scan_out`` strobed before each shift
       edge. The text says that sign-off does not time ``scan_en`` and that
       the layout flow bounds its arrival to under one core period.
     - the layout flow's timing of ``scan_en`` against ``clk_core``. Not
       covered by sign-off, and the capture simulation runs without cell
       delays.
   * - P4
     - With ``rst_n`` held at 1 through capture (S2), an open on one branch
       of the ``core_rst_n`` tree, which leaves the reset term of its flops
       stuck inactive, passes every pattern. No document said which logic
       capture cannot test.
     - medium
     - "What capture cannot test" in the specification and a paragraph in
       ``integration.rst``: the reset network, the SRAM boundary, the TAP
       and the clock gates' test enables, each with the test that covers
       it where one does, and no ATPG tool installed
     - MBIST for the SRAM array, scan shift for the chains and the test
       enables. The reset network and the TAP are not covered.
   * - P5
     - "In shift the same flops take ``SI``, so ``rst_n`` reaches no D pin"
       is false. Through the bypass ``rst_n`` is the synchronous reset of
       ``u_cdc.u_request_sync.stage1``,
       ``u_cdc.u_stat_acknowledge_sync.stage1`` and
       ``u_mbist.u_start_sync.stage1``, plain flops off the chains, and it
       clears ``pix_ready`` and ``rec_valid``.
     - low
     - the sentence names these registers
     - the text, checked against ``rtl/saq_sync.sv`` and the final netlist
   * - P6
     - The TAP row gave ``u_tap.u_status_sync`` as set by the ``trst_n``
       pulse. After the pulse its stages take the BIST flags, which are
       chain flops, at every tck edge, so its six flops are unknown at the
       capture.
     - low
     - a row of its own: unknown after a pulse, cleared while ``trst_n`` is
       held low, reaching nothing that is observed
     - ``make capture-sim``, which derives the TAP's state from the pulse
       and reports the TAP registers that stay unknown
   * - P7
     - The shift simulation held ``trst_n`` low, while capture step 3
       pulsed it and then held it high, so a tester had two rules. The
       capture simulation starts in scan mode, so it leaves the entry and
       exit steps out, and no document said so.
     - low
     - one rule for step 3: a pulse and then high with ``tms`` high, or low
       throughout, both of which keep the TAP in Test-Logic-Reset with
       ``tdo`` at 0. Both documents say which steps the capture simulation
       covers.
     - ``make scan-sim`` (held low) and ``make capture-sim`` (pulse, steps
       4 to 8). Steps 0 to 2 and 9 are not covered.
   * - P8
     - In 1.2 a high ``scan_en`` held every macro still. From 1.3 the
       enable is cut by ``scan_mode`` alone, so a chip that raises a shared
       ``scan_en`` while this block's ``scan_mode`` is 0 and ``clk_core``
       runs lets the shifting ``ce_q`` and ``we_q`` read and write the
       SRAMs. No document forbade that state.
     - low
     - ``interface.rst`` (Ports, Resets) and ``integration.rst`` (Scan and
       test) state that ``scan_en`` must be 0 whenever ``scan_mode`` is 0,
       and why
     - not covered. No test drives the state.
   * - P9
     - The last load leaves ``ce_q`` = 1 and ``we_q`` = 1 in a bank. At
       the first ``clk_core`` edge after ``scan_mode`` falls, the macro
       enable is ``ce_q`` again, and the random ``wdata_q`` is written at
       ``addr_q``. Release 1.2 did the same. ``prev_valid`` keeps the word
       from a record, but contents read after test change.
     - low
     - Changing scan_mode and ``integration.rst`` describe the access and
       ask for a last load with every ``ce_q`` = 0 where the contents
       matter
     - not covered. No simulation leaves scan mode.
   * - P10
     - The text said that ``scan_mode`` reaches each AND-OR gate directly
       on one term and through an inverter on the other. In the final
       netlist the repair has chained the three select inverters behind a
       buffer, so the bypass takes its ``rst_n`` term after two inverters
       and its functional term after three, and the clock muxes after three
       and four.
     - low
     - the gates are described by their two complementary terms, the order
       is said to be the layout's, and the current netlist's order is given.
       The argument with both data inputs low does not depend on it.
     - reading of the final netlist. Not covered by a check, and a new
       layout can change the order.
   * - P11
     - The ID change was put down to capture among the repair modes, with
       no comparison of the chains. The plan changes the IDs only where the
       chains change.
     - low
     - the reason given is the new netlist: synthesis of the 1.3 RTL gives
       64,560 cells against 1.2's 65,046 (sign-off's ``synth_cells``, R9
       for 1.2), so placement and both stitches differ
     - sign-off ``synth_cells``. The chain files of 1.2 and 1.3 are not
       compared.
   * - P12
     - Hand-off gave no figures of capture, neither timing nor simulation,
       and did not name them as open.
     - low
     - ``integration.rst`` names setup and hold of capture at SS, TT and FF,
       the skew of ``tck`` in capture and the capture simulation's counts as
       open until the 1.3 sign-off run, and no text gives a figure that no
       run has made
     - not covered until that run

The review also worked through and dropped three cases: hold between the
TAP and the two trees through the clock muxes in capture, the one
falling-edge flop (``u_tap.tdo``, 0 in Test-Logic-Reset), and S1's enable
in func, mbist and shift.

Release 1.4
-----------

Release 1.4 is the design of 1.3 in a new outline, sized at 52% starting
utilization for the 1.3 netlist. Its plan was reviewed the same way from the
requirements and the whole plan, with the released 1.3 scripts,
specification and run records for facts, and gave O1 to O6. The outline is
derived in ``specification.rst`` (Floorplan, Power grid). The review
recomputed the outline at 52% and about 1.19:1 and found the SRAM row, the
pin counts per edge, the 16 M7 bands, the 4 x 4 bumps and the boundaries of
the strap shares sound. Its core was 223.506 um wide, which is five sites
wider than the frozen 4,134 sites (223.236 um), and its die 43,797 um2
against 43,745 um2. The review counted about 10,607 um2 of cells with the tie
cells, while the outline is sized on the netlist before tie cells are inserted
(10,578.5 um2).

The review corrected two figures of the plan: the free strip at the west end
of the SRAM row is about 43 um, and the region guides get about 4% wider,
since the band height drops from about 106 to about 102 um. The plan also
measured the east strip, which gets VDD from the west only, to the die's edge
(about 107 um in the old outline and 103 um in the new one). The grid ends at
the core's east edge, so the strip runs from x = 125 um for about 105 um in
the old outline and about 100 um in the new one, as the specification gives
it.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - Nothing showed that only the ID constants change in the RTL. ``make
       equiv`` and sign-off's ``equiv`` and ``rtl`` compare netlists with the
       RTL of the same checkout, so a logic edit that rides with the ID
       commit (the settle-counter fault of G3, for one) passes all three and
       the locked testbench.
     - medium
     - an equivalence run of ``rtl/`` against the RTL of release 1.3 at
       ``1b028d7``, with the two ID constants set to one value on both sides
     - ``make equiv-release``, run in ``make signoff``, and ``make
       equiv-release-bad``, where it must fail on a copy of ``rtl/`` with
       the G3 fault put back (``tests/cases/bad_equiv_settle.patch``)
   * - O2
     - The abstract check planned for 1.4 compared pins and M7 bands and
       left M8 and M9 out. An abstract without the M8 obstruction over the
       core, or without one of the four M9 supply columns, would pass, while
       the integration notes promise both to the top and the package.
     - medium
     - the views check compares the abstract with 1.3's in pin names,
       directions, layers, edges and order along each edge and in the 16 M7
       bands, and holds it to the new outline, an M8 obstruction over the
       new core and M9 supply pins at 1.3's x spans (17.8 to 32.2, 67.8 to
       82.2, 117.8 to 132.2 and 167.8 to 182.2 um) over the new core height
     - ``make views``, and ``make views-bad``, where it must fail on an
       abstract without the M8 obstruction and on one without one M9 column
   * - O3
     - The integration notes left the top the rest of the 3% above 1.3's
       drop at 1.25 times, 8.97 mV on VDD and 10.40 mV on VSS. A 1.4 drop
       of 2.0% passes the block's limits but leaves the top 7.0 mV.
     - medium
     - each rail stays at or below 1.3's drop at 1.25 times (12.03 mV on
       VDD, 10.60 mV on VSS), and ``integration.rst`` gives the top's share
       from the figures of 1.4
     - ``make ir-map``, which holds each rail to these values, and
       ``integration.rst``
   * - O4
     - Tracing 1.3's rise in drop (1.19% to 1.72% on VDD) and in clock
       power (0.53 mW) on the 1.4 layout would mix its cause with the new
       outline. The SRAM pairs move about 4.9 um west against M5 straps
       anchored at the core's corner, and 1.3's worst VDD node lies in a
       channel with a single VDD strap.
     - low
     - both rises are traced on 1.2's R9 against 1.3's R13, which share the
       outline and rebuild from their release commits, and fixed in the flow
       for 1.4. The drop rose along the rail between a strong clock leaf
       buffer and the only VDD strap on its channel's rows. ``flow/pdn.tcl``
       adds M5 straps of each rail at both ends of each channel's rows, and
       no point of those rows may lie more than 2.7 um from a strap of each
       rail. The clock power rose with 618 LVT buffers that the tree builder
       mixed into the SLVT tree. Named SLVT buffers and inverters give 1,268
       buffers against 1,558 on 1.3's placement, but on the 1.4 layout they
       put tck's skew in shift and capture over 30 ps, so the builder still
       chooses, and this part is not fixed.
     - the trace and the replayed tree in ``runs/outline_1.4.rst``, the check
       "channel straps" in ``make check-floorplan`` and ``make
       check-routed``, and ``make check-floorplan-bad``, where it must fail
       on a floorplan without the VDD straps of the west channel
   * - O5
     - A window of 51.5 to 52.5% contradicts a frozen outline: a cell
       change like 1.2's (964 um2 fewer) starts at about 49.7% and fails
       every CI run from then on.
     - low
     - the window holds when the outline is sized, and a later change that
       leaves it sizes the outline again in the same change, with its
       abstract (``specification.rst``, Floorplan)
     - ``make check-floorplan``, which holds the floorplan to the window, and
       ``make check-floorplan-bad``, where it must fail on a floorplan at
       49.8% (``cells_under_utilization``) and on one past 52.5%
       (``cells_over_utilization``)
   * - O6
     - The locked die goal of at most 44,000 um2 differs from the limits in
       the commits of releases 1.0 to 1.3. An older release rebuilt beside
       the 1.4 limits fails sign-off's ``lock``, and with those limits
       copied in fails ``goals`` at 45,694 um2.
     - low
     - none in the design. Each release's limits stand in its own commit,
       and an older release is rebuilt in a fresh clone of its commit,
       without newer limits beside it.
     - the README's rebuild recipe (Release)

The derivation of the 1.4 outline in ``specification.rst`` (Floorplan, Power
grid) was then read against the scripts and the first 1.4 floorplan, placed
and clock-tree databases by a reviewer who had not written it. Every figure
of the outline, the SRAM row, the bands, the bumps and the pins was
recomputed and found right. F1 to F11 were found, and the text and flow were
fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - id
     - failing case
     - severity
     - fix and what covers it
   * - F1
     - The rule that each SRAM channel holds a VDD and a VSS strap could not
       fail: a 10 um channel always holds one strap of each rail at a 5.4 um
       pitch, so 1.3's grid passed it, and channel 3 of the first 1.4
       floorplan had one VDD strap on its rows. The check also compared x
       alone.
     - medium
     - ``flow/pdn.tcl`` adds a strap of each rail at both row ends of every
       channel, and check "channel straps" of ``make check-floorplan`` and
       ``make check-routed`` holds every point of a channel's rows within
       2.7 um of a strap of each rail that spans those rows. Its bad case
       (``channel_strap_removed``) fails.
   * - F2
     - The routed utilization bound of 56% did not follow from its terms,
       which added to 56.2%, and its hold term (one buffer a scan flop)
       contradicted the limit of 3,000 hold buffers.
     - medium
     - derived again from the check's own measure and the 1.4 layout's steps,
       with the hold term at 3,000 buffers, in the specification and in
       ``scripts/check_floorplan.py``; ``make check-routed`` holds it
   * - F3
     - Three measures of the starting utilization were mixed (before tie
       cells, with tie cells, and sign-off's with taps).
     - low
     - the specification names the measure that sizes the outline (before tie
       cells) and the one that the window holds (with tie cells)
   * - F4
     - This section did not say that the frozen width is narrower than the
       width that the plan's review recomputed, nor that the east strip was
       measured to the die's edge.
     - low
     - both are stated above
   * - F5
     - The grid table gave one M7 strap in each free gap; there is a VDD and
       a VSS strap 4.8 um apart.
     - low
     - the grid table is corrected
   * - F6
     - The west and east pins were said to spread over the logic band, which
       they pass by 2.2 um, and two band heights were given.
     - low
     - the specification gives the pins' span and the guides' height
   * - F7
     - Every core corner was said to sit on the 2.16 um step; the east edge
       sits on the site grid only.
     - low
     - reworded
   * - F8
     - The bumps at y = 225 um were said to cross the die's edge; they lie
       off the die.
     - low
     - reworded
   * - F9
     - An even strap share was said to drop over 3% in the one-sided
       strips, where R13 of the first review gives about 20 mV, or about 3%.
     - low
     - reworded
   * - F10
     - The specification pointed to README figures that did not exist, and
       O4 to a run record not yet written.
     - low
     - layout figures are in ``runs/outline_1.4.rst``
   * - F11
     - Style: repeated words, an unclear sentence on the bound, and strung
       cells in the table.
     - low
     - rewritten

Release 1.5
-----------

Release 1.5 keeps the function, pins, outline, grid and constraints of 1.4
and designs its clock trees. Its plan was reviewed from the requirements and
the whole plan, with 1.4's clock scripts, constraints, skew and hold-class
scripts and run records for facts, and gave K1 to K6.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - Balancing only the TAP's branch leaves R17's 27.1 ps tck spread at
       FF, which runs from an hclk synchronizer to a bank register. Lifting
       hclk to clk_core takes 109.4 ps at SS and 75.1 ps at FF, and a delay
       set at SS leaves hclk 5 to 8 ps early at FF, on top of clk_core's
       21.5 ps band.
     - high
     - a delay on tck's branch into ``u_hclk_mux`` alone, fitted at SS and
       FF together; clk_core's own band at most about 20 ps at FF, with the
       TAP's and hclk's inside it at both corners
       (``flow/tck_tree.tcl``, specification, Clock trees)
     - ``make clock-skew``, which reports the TAP, clk_core and hclk parts
       apart in shift and capture at SS and FF with a 25 ps limit for tck
       there; it fails on R17's replay (27.1 ps at FF) and on the bad copy
       with a late TAP branch
   * - K2
     - A delay matched to the muxed path at SS drifts at FF, since the path
       scales 1.54 and a buffer chain about 1.63, and with the TAP's own band
       its earliest pin came about 42 ps from the muxed latest.
     - medium
     - each delay is built of two cell types that scale differently (BUFx16f
       pairs spanning a trunk step, stacked BUFx2) and fitted on the shift
       scenes at both corners; the flow stops if a part ends more than 5 ps
       from clk_core's mean; the TAP's falling-edge register has a branch of
       its own
     - the per-part report of ``make clock-skew``; sign-off ``clocks``
   * - K3
     - The hold-buffer caps equalled R17's counts with no margin, and moving
       hclk in the scan modes moves padding between the 209-bit ``hold`` to
       ``cfg_pend`` and the 124-bit ``stat_*`` to ``bus_stat_*`` crossings.
     - medium
     - at most 2,333 in all and 900 on scan links, with each class's
       expected count derived in the specification (Clock trees, Hold
       buffers) and the side of each crossing that the hclk delay favours
     - ``make hold-classes``, which prints each class beside R17's count and
       the plan's
   * - K4
     - With clock power at a 3.9 mW cap, logic power would have been 16.23 to
       16.36 mW and could fail its 16.3 mW goal with every clock target met.
     - low
     - clock power at most 3.8 mW, both locked
     - sign-off ``goals``; ``make power-table`` by class against R17
   * - K5
     - "Every tree cell from the named family" was undefined: R17 has 1,555
       cells on clock nets, the wrapper cells among them, so a check over all
       of them fails by construction and one over the builder's buffers
       alone misses cells that a flow script inserts.
     - low
     - tree cells are every buffer and inverter that the flow inserts on a
       clock net, at most 1,000 and all from the named SLVT family; the
       wrapper cells are listed by name
     - ``make clock-cells``, which fails on R17's replay (485 LVT buffers,
       1,449 cells), and ``make clock-cells-bad``, where it must fail on a
       copy with one tree buffer swapped to LVT and on a limit one under the
       count
   * - K6
     - "The abstract is 1.4's in every obstruction" cannot hold, since the M1
       to M6 and implant obstructions follow placement and routing.
     - low
     - pins, edges, pin order, M7 bands, M8, M9 and the outline equal 1.4's
     - ``make views`` against 1.4's abstract
       (``tests/cases/abstract_1_4.lef``), and ``make views-bad``, where a
       pin moved 0.1 um along its edge now fails too

The plan of the trees in ``specification.rst`` (Clock trees and repair) was
then read by a reviewer who had not written it, against the requirements,
the plan, the flow's scripts and a routed trial of the first design. The
cell and leaf tables, the trunk, the scan-mode table and the derate costs of
the crossings were recomputed and found right. P1 to P11 were found, and the
flow or the text was fixed for each.

.. list-table::
   :header-rows: 1
   :widths: 5 45 8 42

   * - id
     - failing case
     - severity
     - fix and what covers it
   * - P1
     - A version of ``flow/tck_tree.tcl`` that sized its delays on the flow's
       own scenes found no tck arrival at the muxed registers, because
       ``constraints/flow.sdc`` holds ``scan_mode`` at 0, and stopped at the
       tree stage.
     - high
     - the delays are sized on the shift scenes once ``flow/timing_modes.tcl``
       has read them, as in every signed-off layout; the stage fails rather
       than goes on when it reads too few arrivals (FLW-9505)
   * - P2
     - The mean clk_core arrival at SS sat at its 281.8 ps limit in the
       plan's own trial (281.9 ps on ``make clock-skew``), and only because
       repair had swapped the RTL's scan clock muxes to SLVT; no script held
       the target.
     - high
     - the muxes take ``AO22x2_ASAP7_75t_SL`` before the trees are built and
       keep it (``flow/gate_place.tcl``, ``flow/tck_tree.tcl``);
       ``make clock-skew`` holds the mean in func at SS to R17's figure on
       the same check (286.9 ps), and its bad case fails with the limit 0.1
       ps under the measured mean; the locked target is judged on sign-off's
       ``clock_arrival_clk_core_func_SS_ns``
   * - P3
     - Repair after the tck delays changed the cells they were fitted
       against: the mux swap moved clk_core 3.7 ps at SS, and the TAP of the
       first trial ended 20.3 ps late once routed.
     - medium
     - the muxes are fixed before the fit, the delay cells and the muxes are
       kept from repair, and the parts are reported again after repair
       (FLW-9518); ``make clock-skew`` judges the routed layout
   * - P4
     - A fit that missed was accepted with an INFO line, and the plan's
       bounds on the parts were checked nowhere.
     - medium
     - the flow stops when a part ends more than 5 ps from clk_core's mean at
       either corner (FLW-9516); the routed spread is held by ``make
       clock-skew``
   * - P5
     - The expected hold counts were the trial's, rounded, and did not add
       up (2,295 against 2,290); "one buffer a bit" on 209 bits gave 200.
     - medium
     - each class derived from its width, the clock offsets and the link
       slack, with a tolerance (specification, Hold buffers); ``make
       hold-classes`` prints them beside the measured counts
   * - P6
     - The non-default rule of the upper levels was said to be set, but no
       setting named it, and the tree settings replace the stock options.
     - medium
     - the specification names the builder's default rule (double spacing on
       the upper levels) and says that the stock options it replaces are
       always on in the builder
   * - P7
     - The expected tck spread did not follow from its basis.
     - low
     - derived again from clk_core's band with the parts inside it
   * - P8
     - The expected VSS drop (7.3 mV) rested on another layout and met its
       7.32 mV bound by 0.02 mV without saying so.
     - low
     - stated with its margin; ``make ir-map`` holds both rails to 1.4's
   * - P9
     - Figures disagreed: the falling-edge lag a cell, a TAP leaf's load, the
       cell types' SS to FF ratios, and the hclk delay as built.
     - low
     - corrected in the specification and in ``flow/cts.mk``
   * - P10
     - The text described the first trial, without the falling-edge
       register's branch or its cells.
     - low
     - rewritten for the design as built
   * - P11
     - ``flow/tck_tree.tcl`` could go on quietly after a load pin it did not
       find, a chain that was not removed, or an empty TAP.
     - low
     - each now stops the stage (FLW-9514, FLW-9515, FLW-9517)

Release 1.6
-----------

Release 1.6 adds spare cells and metal-programmable revision bits to 1.5's
layout, and release 1.6.1 is the first metal-only change on it. The plan was
reviewed from the requirements, the whole plan and the released 1.5 project,
and gave L1 to L5. The specification's section on spare cells and metal-only
changes was then read against the job by a reviewer who had not written it,
with the flow and ECO scripts and trial layouts of 1.6, and gave P1 to P9.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A spare flop with its clock tied is an unclocked register, which the
       placement check and sign-off's ``constrained`` check fail; as a scan
       flop it would also stop the stitcher.
     - high
     - the spare flop is a non-scan DFFHQNx1 with D on its group's TIELO and
       its clock pin on the ungated clk_core net before the tree, off the
       chains (``flow/spares.tcl``, specification, Spare cells)
     - the placement check in CI (``placed design: constrained``),
       ``signoff run --early`` in CI, sign-off ``constrained`` in the release
       run, ``make clock-cells`` and ``make clock-skew``
   * - L2
     - Dead-logic removal deletes the unloaded revision cells and tie repair
       replaces the loaded ones, so 1.6.1 would have nothing to rewire to,
       and equivalence does not show it.
     - high
     - the 16 cells and their nets are dont_touch before the floorplan step
       (``flow/revision_cells.tcl``), and each unloaded cell is set beside
       its twin after global placement (``flow/revision_pairs.tcl``)
     - ``make revision-cells`` and its bad twin (a pair split, a load on a
       new tie, a partner removed) in CI on the placement and in ``make
       signoff`` on the routed and ECO layouts
   * - L3
     - Groups kept out of the SRAM channels leave the channels' registers up
       to 86 um from a spare.
     - medium
     - four reduced groups up each channel, 21.6 um apart on its centre line,
       clear of the halos and the channel straps
     - ``make spare-coverage`` and its bad twin, over every site: 11.50 um in
       each channel, 13.77 um overall
   * - L4
     - Two setup bars for the ECO, and a gate at stage 8 that would lengthen
       a net fanning out to more than a hundred selects.
     - medium
     - one bar, setup at SS at least +90 ps over the whole ECO layout; the
       change clears the band flags at stage 7 (see P1 for where)
     - sign-off timing of ``guillemot_saq_eco`` and the ECO's timing report
       (``eco/timing.tcl``)
   * - L5
     - The release equivalence set only the ID literals alike, so the
       wrapper's version bits would differ from 1.5's constant.
     - low
     - the wrapper takes its selection from the ID literals, which the
       release equivalence sets alike
     - ``make equiv-release`` and its bad twin in ``make signoff``
   * - P1
     - A gate ahead of each band register's D input, taken from the nearest
       groups, added 89 to 114 ps to the stage 7 compare paths on two trial
       databases (to +49.7 ps and -38.4 ps), and the zero detect as first
       scripted arrived late, since its NOR4 drove 40 um.
     - high
     - the clear goes through the band registers' scan mux: SE becomes
       ``scan_en`` or zero and SI is gated with ``scan_en``, so the D paths
       keep their delay; the detect takes its NAND4s over nearby
       ``target_sb`` bits and its NOR4s and AND2 beside them
       (``eco/change.tcl``)
     - the ECO's timing report (SE paths +231 ps, the D paths unchanged) and
       sign-off timing of ``guillemot_saq_eco``
   * - P2
     - The first detect's NOR4 output reached a 494 ps edge against the 320
       ps limit.
     - medium
     - each detect gate now drives only a gate beside it, and a BUFx4 drives
       each half of the band registers
     - the slew report of ``eco/timing.tcl`` and sign-off ``electrical`` of
       ``guillemot_saq_eco``
   * - P3
     - The coverage check still expected two inverters a group, and neither
       new check ran in CI or ``make signoff``.
     - medium
     - the check reads the groups from ``flow/spares.tcl``; both checks and
       their bad twins run in CI and ``make signoff``
     - CI and the release run
   * - P4
     - A grid point in the 2 um gap between two SRAM pairs stopped the
       floorplan (FLW-9703).
     - low
     - a point within 2.5 um of an SRAM counts as over it and takes the
       nearest free row or is dropped; each missed point is named
       (FLW-9706)
     - the floorplan step
   * - P5
     - 1.5's start figure of 52.09% stood in no record.
     - low
     - measured by ``make check-floorplan`` on R20's build before the 1.6
       rebuild, and recorded in ``runs/spares_1.6.rst``
     - the 1.6 release run's ``make check-floorplan``
   * - P6
     - The west strip's spare flops got a clock leaf of their own, 22 to 42
       um from its driver.
     - low
     - the strip's groups leave the flop out; with a flop in every group the
       tree came out 17 ps later at FF and took 2,722 hold buffers, without
       them 2,314
     - ``make clock-cells``, ``make clock-skew``, ``make hold-classes``
   * - P7
     - By the cone's count inverters still run out first in a group.
     - low
     - the text says so; the ECO also builds an AND from a NAND2 and an
       inverter of one group
     - the cone table in the specification
   * - P8
     - ``saq_revision`` was missing from the unit table.
     - low
     - added
     - reading
   * - P9
     - The ECO assumes the polarity of the registers that it reads.
     - low
     - it stops where a register has no QN net (ECO-704), and the ECO's
       final netlist is proved against the patched RTL
     - ``make eco-equiv-layout`` and sign-off ``equiv`` of
       ``guillemot_saq_eco``

Release 1.7
-----------

Release 1.7 builds two parts from one RTL, the 4K120 part at 909 ps and a
4K144 part at 753 ps, with 1.6.1's zero-target hold folded into the RTL.
The plan was first written as a 1.25 GHz grade that replaced the 1.1 GHz
part. Two readers who had no part in it worked cases through it against
its budgets and limits, and gave M1 to M7, after which the plan became the
two parts. The specification's section on the 4K144 part was then read
against the job by a reviewer who had not written it, with the constraints,
sign-off levels, design lists, IDs and Makefile, and gave N1 to N8.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - Raising the block's drop limits to 9.67 and 8.32 mV takes part of
       the top's share of the 3% (block and top would reach 22.16 and 22.00
       mV against 21.0), and the SRAMs' 16 mW does not follow the clock, so
       VSS on 1.6's grid comes to about 8 mV.
     - high
     - both parts keep 8.51 and 7.32 mV; the 4K144 part gets denser M5 and
       M6 straps where a rail lies far from its bumps (``flow/pdn.tcl``),
       M7 to M9 unchanged
     - ``make ir-map PART=4k144`` in ``make signoff``, sign-off ``ir``,
       ``make views`` against 1.4's abstract
   * - M2
     - 800 ps leaves 4K144 3.6% spare, where the rule asks for 10%.
     - high
     - 753 ps (1,328 MHz, 10.1%); the 4K120 part stays at 909 ps
     - the locked limits of ``guillemot_saq_4k144`` and its sign-off
   * - M3
     - Replacing the 1.1 GHz part breaks 1.6's goals at 909 ps (SLVT
       leakage, drop), and kept 1.6.1 as the 1.1 GHz hand-off.
     - medium
     - two parts, each its own level, limits, design list and build folder;
       1.6 and 1.6.1 stay the hand-off of ``d93da10``
     - both levels in one ``make signoff``
   * - M4
     - A 17% shorter period can push the start out of 51.5 to 52.5%.
     - medium
     - trial syntheses at 753 to 850 ps; synthesis of the 4K144 part aims
       at 830 ps (52.46%), repair closes the rest at 753 ps
     - ``make check-floorplan PART=4k144`` in CI; specification, Start
   * - M5
     - The crossing bounds written as clk_core cycles (909 and 1,818 ps)
       make their reasons false at a shorter period.
     - low
     - both bounds follow the part's period in ``constraints/part.sdc``
       (753 and 1,506 ps in the 4K144 part), reasons restated
     - sign-off ``crossings`` and ``exceptions`` on both levels
   * - M6
     - Loading the record's output stage only when empty changes a port's
       cycles, and "RTL, IDs aside" conflicted with RTL fixes.
     - low
     - ``rec_ready`` keeps its same-cycle reload; the layout closes the
       class, and no RTL change was needed
     - the locked testbench on both levels; the record row of ``make
       timing-classes``
   * - M7
     - Re-applying 1.6.1 as an ECO on a faster database puts its band
       compare below zero at 753 ps.
     - medium
     - the change is folded into the RTL of both parts and the ECO level
       leaves main
     - ``make equiv-release`` of ``rtl/`` against 1.6.1 (``d93da10`` with
       its ``eco/rtl.patch``), and its failing case
   * - N1
     - The 4K144 period counts cycles while the 4K120 clock came from luma
       pixels, so "the same rule" gives 761 ps on pixels and 904 ps for the
       4K120 part on cycles.
     - low
     - the section says that the cycle count is stricter and gives both
       parts' spare on it (9.4% and 10.1%)
     - the specification; ``bench_sb_cycles`` at most 4,106 at 0.753 ns
   * - N2
     - A faster ``rec_ready`` fanout or a later output-stage clock gains
       setup only by spending hold slack in capture at FF, which repair
       then pays back on the same paths.
     - medium
     - the section states the hold floor, and changes to the record path are
       judged on its setup and hold rows together
     - ``make timing-classes PART=4k144``, ``make hold-classes PART=4k144``,
       sign-off hold in capture at FF
   * - N3
     - The section named no grid change, yet on 1.6's grid both rails of
       the 4K144 part fail (about 8.7 and 8.0 mV); the early drop step
       spreads one load by area and cannot tell the parts apart.
     - medium
     - the grid change is named with its figures; the early step stays a
       guide for the background, since a strong clock buffer between two
       straps decided every trial
     - ``make ir-map PART=4k144`` and sign-off ``ir``
   * - N4
     - The IDs could silently be the other part's: a design list with the
       wrong define builds and signs off, and with both defines the 4K144
       branch won.
     - medium
     - a build with both defines stops as one with neither; ``make
       check-part`` holds each level's define, period, modes and folders
       to its part
     - ``make check-part`` and its bad twin on both parts, in CI and in
       ``make signoff``
   * - N5
     - The project's own bench runs never saw 753 ps, and the gating bench
       ran on neither part in ``make signoff``.
     - low
     - ``make sim`` and ``make gating-sim`` pass the design list's period;
       the gating bench runs on both parts; the locked reset bench keeps its
       own 909 ps clock
     - ``make gating-sim PART=4k144`` in CI and in ``make signoff``
   * - N6
     - The class table and its text differed from the generated table (row
       names, the BIST registers under the bar, wire lengths) and did not
       say that its timer reads 3.4 ps low.
     - low
     - the table follows ``make timing-classes``, with the timer's offset
       stated
     - ``make timing-classes`` on the 1.6 layout
   * - N7
     - Any value of ``SAQ_SYNTHESIS`` switched the constraints to the
       synthesis period, and the stage digests would not notice.
     - low
     - only the value 1, which the synthesis recipe alone sets
     - ``make early`` on both parts in CI
   * - N8
     - Interchangeable parts need the same clock insertion at the top, and
       the section gave no arrival; the builds then read 313.4 and 293.1 ps,
       both outside 247.8 +/- 10 ps.
     - medium
     - a kept root buffer beside the clk_core mux gives both trees 1.6's
       shape; the mean arrival of each part is held to the window
     - ``make clock-skew`` with its window on both parts in ``make signoff``
