Guillemot-SAQ interface
=======================

This page gives what is seen at the ports and registers of ``guillemot_saq``:
every port, every register and record field, the order of events wherever
two requests meet on one resource, and what each reset does. The arithmetic
behind the record is in ``specification.rst``.

Ports
-----

Every input is timed from the clock named here, every output leaves a
register, and no combinational path runs from an input to an output.

==================  =====  =====  ========  =====================================================
port                dir    width  clock     meaning
==================  =====  =====  ========  =====================================================
``clk_core``        in     1      clock     core clock, 909 ps
``rst_n``           in     1      async     core reset, active low
``pix_valid``       in     1      clk_core  a beat is offered
``pix_ready``       out    1      clk_core  the intake takes the beat offered in this cycle
``pix_sof``         in     1      clk_core  the beat is the first of a frame
``pix_data``        in     80     clk_core  eight 10-bit samples, sample k at [10k+9:10k]
``rec_valid``       out    1      clk_core  a record is offered
``rec_ready``       in     1      clk_core  mode decision takes the record offered in this cycle
``rec_data``        out    128    clk_core  the record
``rt_target``       in     32     clk_core  rate target in eighths of a bit, a level, 0 holds the deltas
``hclk``            in     1      clock     AHB clock, 2.5 ns
``hresetn``         in     1      hclk      AHB reset, active low, synchronous
``hsel``            in     1      hclk      slave select
``haddr``           in     12     hclk      byte address
``htrans``          in     2      hclk      transfer type
``hwrite``          in     1      hclk      write
``hsize``           in     3      hclk      transfer size
``hwdata``          in     32     hclk      write data
``hready``          in     1      hclk      the bus's ready
``hreadyout``       out    1      hclk      this slave's ready
``hresp``           out    1      hclk      response, always OKAY (0)
``hrdata``          out    32     hclk      read data
``tck``             in     1      clock     test clock, 10 ns
``trst_n``          in     1      async     TAP reset, active low
``tms``             in     1      tck       TAP mode select
``tdi``             in     1      tck       TAP data in
``tdo``             out    1      tck       TAP data out, changes on the falling edge
``scan_mode``       in     1      static    scan test mode
``scan_en``         in     1      tck       scan shift enable, low for the capture pulse,
                                              0 whenever ``scan_mode`` is 0
``scan_in``         in     16     tck       chain inputs, chain 15 in the hclk domain
``scan_out``        out    16     tck       chain outputs, low until scan is inserted
==================  =====  =====  ========  =====================================================

Pixel stream
~~~~~~~~~~~~

A beat is taken in each cycle in which ``pix_valid`` and ``pix_ready`` are
both high. ``pix_ready`` comes from a register and does not look at
``pix_valid``, so the source may present a beat at any time. The intake
lowers it while both coefficient buffers are full, while it pads a
superblock after an early ``pix_sof``, while BIST runs, and during and
right after reset. A beat that has not been taken may be withdrawn or
changed.

Record stream
~~~~~~~~~~~~~

A record is taken in each cycle in which ``rec_valid`` and ``rec_ready`` are
both high. ``rec_valid`` and ``rec_data`` come from the output register,
which ``rec_ready`` reloads from the second entry. A record offered stays
unchanged until it is taken. Records leave in superblock order, one per
superblock.

=======  ====================================================================================================
bits     field
=======  ====================================================================================================
47:0     ``seg``: segment of 16x16 block j at [3j+2:3j]
63:48    ``pred``: block j predicted from the previous frame at bit 48 + j
111:64   ``delta``: delta of segment s in force for this superblock at [64+6s+5:64+6s], two's complement
119:112  ``base_q``: base quantizer index in force
120      ``sof``: superblock 0 of a frame that began with ``pix_sof``
121      ``padded``: padded after an early ``pix_sof``
123:122  ``action``: rate action taken after this superblock (0 hold, 1 down, 2 up)
127:124  ``index``: superblock number in its frame, lowest four bits
=======  ====================================================================================================

The quantizer index of segment ``s`` for this superblock is
``clamp(base_q + delta[s], 0, 255)``.

Segment on a quantizer tie
~~~~~~~~~~~~~~~~~~~~~~~~~~

Segments with equal quantizer indices have equal costs, and the releases
differ in which of them ``seg`` reports. Release 1.0 reports the lowest-cost
segment, the lower index on a tie, and sets ``pred[j]`` when the stored
segment of block ``j`` equals it. Release 1.1 reports the stored segment
instead when the block has one and its index, from this record's ``delta``
and ``base_q``, equals that of the 1.0 choice. The block has a stored
segment when ``prev_valid`` is set for the frame and the superblock is
within the frame's count. The rule is defined in ``specification.rst``
(Release 1.1 tie rule).

In both releases ``pred[j]`` is 1 when ``seg[j]`` equals the stored segment
and the block has one. For the same input every other record field, the
frame statistics and the interval between records are the same in both
releases. The stored word holds ``seg`` as reported, so the next frame's
stored segments follow the release too.

Rate target
~~~~~~~~~~~

``rt_target`` is registered every cycle. A superblock's comparison uses the
value registered in the cycle in which its last work item enters the lanes.
A value that is stable from the superblock's first beat to its record is
therefore the one used.

From release 1.6.1 a superblock compared with a target of zero reports
``action`` 0 and leaves the deltas as they are, whatever its estimate. Frame
rate control holds the target at zero until it has an estimate. Any other
value, 1 included, is compared with the estimate and the band as before
(``specification.rst``, Rate control). In release 1.6 and earlier a zero
target is compared like any other value, so the deltas move up after every
superblock whose estimate exceeds the band.

AHB-Lite registers
------------------

The slave decodes ``haddr[11:2]``. Every access is a word access whatever
``hsize`` says, and every response is OKAY. Unmapped addresses read zero and
ignore writes, and bits that the table does not list read zero. A write to
any address from 0x08 to 0x3C, mapped or not, while a commit is in flight
waits, with ``hreadyout`` low, until the commit is done,
so the registers that cross never change during the handshake. While the
core is in reset a write waits only until the commit's word is held
(Resets). Reads never
wait, and a read returns the word as the last write left it, also in the
transfer right after that write. A write of ``COMMIT`` while a commit is in flight does not wait. It is
held and starts a second commit when the first is done. Configuration writes
wait until no commit is in flight or held, so the held commit carries the
registers as they were when ``COMMIT`` was written. In a core reset the
word is loaded at once and the writes go on. The handshake assumes
that clk_core runs faster than hclk, as it does in the functional and BIST
modes, and that hclk's period is at most 10 ns, so that hclk sees every
core reset.

=======  =============  ======  ===========================================  ===========
offset   register       access  fields                                       reset
=======  =============  ======  ===========================================  ===========
0x00     ``CTRL``       RW      [0] ``COMMIT``: write 1 to commit the        0
                                configuration registers; reads 1 while the
                                commit is in flight
0x04     ``STATUS``     RO      [0] commit in flight, [1] ``SOF_EARLY``,     0
                                [2] BIST done, [3] BIST fail, [4] BIST
                                running, [5] ``prev_valid`` of the frame in
                                progress
0x08     ``QCFG``       RW      [7:0] ``base_q``, [18:16] ``step``           0x0001_0080
0x0C     ``LAMBDA``     RW      [15:0] ``lambda``                            0x0000_0040
0x10     ``BAND``       RW      [23:0] ``band``                              0x0000_0100
0x14     ``FRAME``      RW      [6:0] ``frame_w``, [22:16] ``frame_h``, in   0x0022_003C
                                superblocks
0x20+4s  ``SEG<s>``     RW      [5:0] ``dinit[s]``, [13:8] ``dmin[s]``,      0x001F_2000
                                [21:16] ``dmax[s]``, two's complement
0x40     ``ID``         RO      [31:16] part (0x5A51 4K120, 0x5A52 4K144),   release ID
                                [15:12] metal revision, [11:0] release
                                (`Releases`_)
0x50     ``STAT_BITS``  RO      estimated bits of the last frame             0
0x54     ``STAT_DIST``  RO      distortion of the last frame                 0
0x58     ``STAT_ACT``   RO      activity of the last frame                   0
0x5C     ``STAT_SB``    RO      [11:0] superblocks of the last frame,        0
                                [31:16] statistics sequence number
=======  =============  ======  ===========================================  ===========

The reset values of 0x08 to 0x3C are also the configuration in force after a
core reset. A commit copies 0x08 to 0x3C into the clk_core domain, where it
is pending until the next ``pix_sof`` (``specification.rst``). A second
commit before that ``pix_sof`` replaces the pending one. Status bits 1 to 5
come from clk_core through synchronizers and lag by up to three hclk cycles
plus two clk_core cycles.

Frame statistics
~~~~~~~~~~~~~~~~

The core adds up the ``bits``, ``dist`` and activity fields of every
superblock's word, and counts the superblocks, as the words are completed.
When a superblock that began with ``pix_sof`` enters the lanes, the sums of
the superblocks since the previous ``pix_sof`` (or since the core reset)
become the statistics of the last frame, and the sums restart. Sums stop at
2^32 - 1 and the count at 4,095. The four values cross to hclk as one set,
a few hclk cycles later, and the sequence number in ``STAT_SB`` then goes up
by one, so software that reads it before and after the other three knows
whether they belong together. Each set arrives at most once, and a frame
that ends while the previous set is still crossing sends none. A set
crosses in a few tens of clk_core cycles, so this happens only while
``hresetn`` is low. A core reset clears the sums but sends no new set, and a
set already crossing when ``rst_n`` falls arrives whole or not at all.
``hresetn`` clears the hclk copies and the sequence number to zero. While it
is low one set waits: the one that had not reached the hclk copies when it
fell, or else that of the first frame to end. That set arrives with
sequence number 1 within a few hclk cycles after ``hresetn`` rises, and the
statistics of the other frames that end while it is low are lost. A set
that reached the copies just before ``hresetn`` fell is cleared with them.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register, reset to
``IDCODE``. Unlisted codes select ``BYPASS``. ``tdo`` is low outside the
Shift-IR and Shift-DR states.

======  ==========  ======  ======================================================
code    name        length  data register
======  ==========  ======  ======================================================
0001    IDCODE      32      release IDCODE (`Releases`_): version in [31:28],
                            part 0xA5C0 (4K120) or 0xA5C1 (4K144),
                            manufacturer field left 0 for the chip to assign
1000    MBIST       3       capture {running, fail, done}; on Update-DR a 1 in
                            bit 0 starts a BIST run unless one is running
1111    BYPASS      1       capture 0
======  ==========  ======  ======================================================

The start request is a level. It rises on the rising tck edge that enters
Update-DR and is held for that tck cycle. It crosses into clk_core through a
synchronizer, and ``pix_ready`` is high again 2,573 clk_core cycles after it
(``specification.rst``, Memory BIST). A level is used, not a toggle, so that ``trst_n`` can never
leave a pending edge behind that would start a run.

Where requests meet
-------------------

======================================  ==========================================================
requests                                outcome
======================================  ==========================================================
AHB write and core read of a            no overlap: the write waits while a commit is in flight
configuration register                  (in a core reset only until its word is held), and the core
                                        copies only the held word, during the handshake
two commits before one ``pix_sof``      the later one is applied
commit arriving while a frame runs      pending until the next ``pix_sof`` beat is taken; the
                                        old frame finishes on the old configuration
commit arriving in the same cycle as    the commit is pending from the cycle after it arrives;
a ``pix_sof`` beat is taken             a beat taken in that cycle applies the previous pending
                                        one, if any
predictor write and read in one         write of superblock s - 1 first, then read of s; they are
bank                                    never in the same cycle
BIST and a functional SRAM access       BIST wins from the cycle it starts; the functional access
                                        is dropped and ``prev_valid`` cleared. Blocks decided after
                                        the run starts are not flagged, so the superblock being
                                        decided at that moment may carry ``pred`` flags on its first
                                        blocks only
BIST start while a run is going         ignored
``pix_sof`` inside a superblock         the superblock is padded with zeros and flagged; the beat
                                        starts the new frame
``rec_ready`` low for any length        the lanes wait for a free record entry; no record is lost
rate target change inside a             the value registered when the last work item enters the
superblock                              lanes is used
zero rate target in the last            that superblock reports action 0, and the next frame's first
superblock before a ``pix_sof`` that    superblock still runs on the commit's ``clamp(dinit)``
applies a commit
======================================  ==========================================================

Resets
------

Each reset acts on its own domain only.

=========  ====================================================================================
reset      effect
=========  ====================================================================================
rst_n      ``pix_ready`` and ``rec_valid`` fall at once. The intake, lanes, rate loop, record
           buffer, predictor state, BIST controller and core side of the commit handshake
           clear: the configuration in force returns to the reset values, the deltas to
           ``clamp(dinit)``, ``prev_valid``, ``SOF_EARLY`` and the BIST result to 0, and a
           BIST run stops. SRAM contents are kept but never used, because ``prev_valid`` is
           0. ``pix_ready`` is high again by the third rising edge of clk_core after
           ``rst_n`` rises, and a beat offered in that first cycle is taken. A commit that
           has finished, with ``CTRL`` reading 0, was pending in the core and is dropped
           with it. A commit still in flight when the reset reaches hclk, up to three hclk
           cycles after ``rst_n`` falls, is sent again once the core runs, with the values
           it was committed with, and so is one whose ``COMMIT`` is written while the core
           is in reset, with the registers as they were at that write. ``CTRL`` reads 1
           until the core has taken such a commit, at hclk's 2.5 ns within 20 hclk cycles
           after ``rst_n`` rises. Configuration writes do not wait for the core: a write
           waiting for a commit when ``rst_n`` falls, or issued in the three hclk cycles
           after, completes within seven hclk cycles of the fall, and one issued later in
           the reset within three cycles of its address phase.
hresetn    The configuration registers and ``CTRL`` return to their reset values and a commit
           in flight is abandoned on the hclk side. The core applies that commit whole at the
           next ``pix_sof`` if it had already taken it, and otherwise not at all.
           ``hreadyout`` is high and no transfer is taken while ``hresetn`` is low; a transfer
           whose address phase is in the first cycle after it rises is served. The
           configuration in force in clk_core is kept.
trst_n     The TAP goes to Test-Logic-Reset with ``IDCODE`` selected, at once and with tck
           stopped. A BIST run already started goes on to its end.
=========  ====================================================================================

``scan_mode`` changes only while ``clk_core`` and ``hclk`` are held low and
``rst_n`` is low (``specification.rst``, Changing scan_mode). Scan leaves
shifted data in every chain register, so all three resets are asserted
after test and before functional use.

``scan_en`` must be 0 whenever ``scan_mode`` is 0. Each bank's SRAM macro
enable is cut by ``scan_mode`` alone, so a high ``scan_en`` with
``clk_core`` running in functional use would let the bank's shifting ``ce_q``
and ``we_q`` read and write the macro. The clock gates would open and every
scan flop would take its scan input in any case.

Releases
--------

=======  ===========  ===========  =================================================
release  ``ID``       IDCODE       change
=======  ===========  ===========  =================================================
1.0      0x5A51_0100  0x1A5C_0001  first release
1.1      0x5A51_0101  0x2A5C_0001  ``seg`` keeps the stored segment on a quantizer
                                   tie (`Segment on a quantizer tie`_)
1.2      0x5A51_0102  0x3A5C_0001  function of 1.1; clock gating, so the scan content
                                   and chain order change
1.3      0x5A51_0103  0x4A5C_0001  function of 1.1; the SRAM macro enable is cut by
                                   ``scan_mode``, so the SRAMs stay still in scan
                                   capture, and a new netlist changes the chain
                                   order
1.4      0x5A51_0104  0x5A5C_0001  function of 1.3 in a smaller outline; the
                                   chains are stitched again on the new placement
1.5      0x5A51_0105  0x6A5C_0001  function of 1.3 with clock trees designed from
                                   the floorplan; the chains are stitched again on
                                   the new trees
1.6      0x5A51_0106  0x7A5C_0001  function of 1.3 with spare cells for metal-only
                                   changes and the revision bits on tie cells; the
                                   chains are stitched again on the new placement
1.6.1    0x5A51_1106  0x8A5C_0001  a zero rate target holds the deltas (`Rate
                                   target`_), made on the 1.6 layout by rewiring
                                   metal only
1.7      0x5A51_0107  0x9A5C_0001  4K120 part: function of 1.6.1 on new base
                                   layers, clk_core at 909 ps
1.7      0x5A52_0107  0x9A5C_1001  4K144 part: the same function, pins and
                                   timing at the ports, clk_core at 753 ps
=======  ===========  ===========  =================================================

Release 1.7 has two parts from one RTL, which differ only in their IDs and
in the clk_core period that they are built and signed off for. Software
tells them apart by ``ID[31:16]`` (0x5A51 for the 4K120 part, 0x5A52 for
the 4K144 part), and a tester by the part number in ``IDCODE[27:12]``
(0xA5C0 and 0xA5C1). Every register, field, cycle and reset value above
holds for both parts. The part is chosen when the RTL is built, by the
define ``SAQ_4K120`` or ``SAQ_4K144`` of the part's design list, and an RTL
build with neither has no ID and stops.

From release 1.6, ``ID[15:12]`` is the metal revision and ``IDCODE[31:28]``
the version. Both are set by revision tie cells (``rtl/saq_revision.sv``), a
TIEHI and a TIELO cell for each bit, with the bit wired to the one that its
value names. A metal-only change of a release moves these bits by rewiring
them to the other cell, so it reads a new metal revision and version while
``ID[31:16]`` and ``ID[11:0]`` keep the values of its release. In every
earlier release ``ID[15:12]`` is 0.
