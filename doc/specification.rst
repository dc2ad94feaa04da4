Guillemot-SAQ specification
===========================

Guillemot-SAQ picks one of eight segments for every 16x16 luma block and keeps
the eight segment quantizer deltas on a rate target, one superblock (64x64
luma samples) at a time. Mode decision, downstream, reads one 128-bit record
per superblock. The block is built flat as the level ``guillemot_saq`` in
ASAP7 and runs at 1.1 GHz (909 ps) at the SS corner (0.63 V, 100 C).

This page is the plan: arithmetic, data flow, timing of the rate loop,
memories, clocks, resets, modes, floorplan and power grid. What is seen at
the ports and registers is in ``interface.rst``. The reference model in
``model/`` follows this page bit for bit.

Rates and sizes
---------------

One pipe is rated for 4K120 luma, 995.3 Mpixel/s. With 10% spare this sets
clk_core at 1.1 GHz. The same RTL also builds a 4K144 part with clk_core at
753 ps (see The 4K144 part). The quantizer lanes do one work item (one coefficient
for one segment) per lane per cycle, so ``LANES`` lanes take
``ceil(32,768 / LANES)`` cycles for the 4,096 coefficients x 8 segments of a
superblock. The rate loop adds at most 10 idle cycles, which gives the
superblock interval.

============================  ===========================  ==========================================
item                          value                        derivation
============================  ===========================  ==========================================
clk_core                      909 ps                       995.3 Mpixel/s x 1.1
superblock interval           ceil(32,768 / LANES) + 10    4,106 cycles at 8 lanes, 2,741 at 12
frame                         2,040 superblocks            60 x 34, bottom row padded to 64 lines
frame time                    8.38 M cycles (8 lanes)      120 frames/s use 91% of clk_core
pixel beats                   512 per superblock           8 samples of 10 bits a beat
SRAM                          8 x fakeram_256x128          one 128-bit word per superblock
standard cells                74,773 at 8 lanes            synthesis at ``9a5be39``, lanes a quarter
============================  ===========================  ==========================================

``LANES`` is a package constant (``saq_pkg::LANES``) between 8 and 12. The
chosen value is recorded in ``runs/`` with the cell counts that set it.

Where the cells go
~~~~~~~~~~~~~~~~~~

In release 1.0, synthesis at ``LANES = 8`` gave 74,773 standard cells,
14,092 of them flops, besides the eight SRAMs (``runs/synth_cells_1.0.rst``,
written by ``scripts/synth_cells.py`` at commit ``9a5be39``), and the table
below is that netlist's. Release 1.2, whose clock gates replace the
load-enable muxes of the held registers, synthesizes to 65,054 cells with
14,106 flops and 104 clock gates (``runs/synth_cells.rst``). The 1.0 count
is half as much again as the 50,000 first planned, with ``LANES`` already at
its lowest value, and the lanes take a quarter of it rather than two thirds. The predictor's row
leaves out the eight SRAMs, which that file counts in the unit.

=====================================  ======  ======  =====
unit                                   cells   flops   share
=====================================  ======  ======  =====
intake (``u_intake``)                  18,911  3,391   25%
lanes, all eight (``u_lane``)          18,391  3,016   25%
gather (``u_gather``)                  11,331  1,541   15%
predictor and banks (``u_predictor``)  8,852   2,746   12%
decision (``u_decision``)              5,202   398     7%
rate controller (``u_ratectl``)        5,001   1,444   7%
configuration crossing (``u_cdc``)     1,586   578     2%
statistics (``u_stats``)               1,332   217     2%
AHB slave (``u_ahb``)                  956     253     1%
dispatch (``u_dispatch``)              920     171     1%
record, TAP, BIST and wrappers         1,118   337     1%
outside any unit                       1,173   0       2%
total                                  74,773  14,092  100%
=====================================  ======  ======  =====

The intake holds three 8x8 blocks. The block being transformed lives in the
64 column sums (18 bits each, 1,152 flops), because every coefficient takes a
term from each of the eight rows and is final only after the last. A finished
block moves as 64 13-bit magnitudes into the next buffer (832 flops), where
the activity tree sums it, and then into the head buffer (832 flops) that the
dispatch issues from. At 8 lanes the dispatch spends 64 cycles on a block,
which arrives in 8 beats, and the next buffer has the following block
transformed, with its activity, by the time the head's last coefficient
leaves, so no cycle is lost at a block boundary. With more than 8 lanes one
cycle can read both buffers. The intake's logic is mainly the 64 column
adders, the 64 magnitudes, the activity tree and, up to release 1.1, a
load-enable mux on every held register, since ASAP7's flops have no enable.

The gather keeps two sets of sums, each with a 35-bit cost, a 34-bit
distortion and a 17-bit rate per segment (1,376 flops), and every one of the
48 sums has its own adder. The decision compares a finished block's costs in
the cycle after its last result and takes the chosen rate and distortion one
cycle later. By then the next block's first results are being added, so the
two sets alternate by the block number's lowest bit.

In the predictor, 2,296 flops sit in the eight banks, 287 a bank. Each bank
registers the 128-bit write word, the address and the enables beside its
macro's pins and the 128-bit read word on the way out, so that the macro's own
paths stay inside its channel and the wires along the SRAM row get cycles of
their own. The read register keeps the whole word because the BIST compares
all 128 bits. Only the 48 segment bits go on, over the two register stages of
the AND-OR bus (240 flops), and the predictor also holds the 128-bit pending
word.

A lane is about 2,300 cells with 377 flops, for the reciprocal and dequantizer
products, lambda times rate and the square, each kept in carry-save form, over
five stages. Most of the rest is the decision's 28 pairwise compares of 35-bit
costs and its band compares, and the rate controller's two configurations (in
force and next frame), its candidate sets and the broadcast copies. The cells
outside any unit are mostly inverters that the netlist names at the top level.

Beat order
----------

A beat is one row of one 8x8 block: sample ``k`` (column ``k`` of the row)
is ``pix_data[10k+9:10k]``, unsigned. The eight rows of an 8x8 block come
top to bottom. The four 8x8 blocks of a 16x16 block come in Z order (top
left, top right, bottom left, bottom right), and the sixteen 16x16 blocks of
a superblock in raster order, so 16x16 block ``j`` sits at row ``j div 4``,
column ``j mod 4``. Every superblock arrives whole as 512 beats. The frame
fetch pads the bottom superblock row of a 2160-line frame by repeating its
last line, so 60 x 34 = 2,040 superblocks cover 4K.

Superblocks of a frame come in raster order and are numbered ``s = 0, 1,
...`` from the beat that carries ``pix_sof``. The number is kept modulo
4,096.

Arithmetic
----------

Every quantity below is an exact integer. The RTL, the reference model and
the testbench use exactly these definitions.

Transform
~~~~~~~~~

For one 8x8 block ``x[i][j]`` (row ``i``, column ``j``) the intake computes
the two-dimensional Walsh-Hadamard transform in natural (Hadamard) order::

    H[u][i] = (-1) ^ popcount(u & i)
    Y[u][v] = sum over i, j of H[u][i] * H[v][j] * x[i][j]
    a[u][v] = |Y[u][v]| >> 3

The lanes use only the magnitude ``a`` (0 to 8,184, 13 bits). Coefficient
``n`` of a superblock is ``a[u][v]`` of 8x8 block ``q = (n div 64) mod 4`` of
16x16 block ``j = n div 256``, with ``u = (n mod 64) div 8`` and ``v = n mod
8``.

The activity of an 8x8 block is the sum of ``a[u][v]`` over the 63 AC
positions (0 to 515,592, 19 bits). The activity of a superblock is the sum
over its 64 8x8 blocks (26 bits).

Quantizer ladder
~~~~~~~~~~~~~~~~

A quantizer index ``q`` (0 to 255) splits into a mantissa index ``m = q mod
16`` and an exponent ``e = q div 16``. Two 16-entry tables give the step and
its reciprocal:

=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
m      0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
MANT   64   67   70   73   76   79   83   87   91   95   99   103  108  112  117  123
=====  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

``MANT[m] = round(64 x 2^(m/16))`` and ``RECIP[m] = floor(2^20 / MANT[m])``,
which gives 16384, 15650, 14979, 14364, 13797, 13273, 12633, 12052, 11522,
11037, 10591, 10180, 9709, 9362, 8962 and 8525. The step is ``(MANT[m] <<
e) >> 4``, from 4 at ``q = 0`` to 251,904 at ``q = 255``, an exponential
ladder of 16 steps an octave.

Lane work item
~~~~~~~~~~~~~~

For coefficient magnitude ``a`` and the quantizer index ``q`` of segment
``s``::

    level = (a * RECIP[m] + 2^(14 + e)) >> (16 + e)       0 to 2,046
    rate  = LCOST[level]                   if level < 16
          = 82 + 16 * bitlen(level - 15)   otherwise      0 to 258
    dq    = (level * MANT[m] << e) >> 4                    0 to 10,624
    err   = a - dq                                         -2,655 to 8,184
    cost  = err * err + lambda * rate                      27 bits

``bitlen(x)`` is the number of bits of ``x`` (``bitlen(1) = 1``). The
rounding offset is a quarter of a step. Rates are in eighths of a bit:

=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
level    0    1    2    3    4    5    6    7    8    9    10   11   12   13   14   15
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
LCOST    4    20   32   40   46   52   56   60   64   67   70   73   76   78   80   82
=======  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

``lambda`` is the 16-bit Lagrange multiplier of the configuration in force.

Decision
~~~~~~~~

For 16x16 block ``j`` and segment ``s``, ``COST[j][s]`` and ``RATE[j][s]``
are the sums of ``cost`` and ``rate`` over the block's 256 coefficients.
The block's segment is the ``s`` with the lowest ``COST[j][s]``; on a tie
the lower index wins. With ``seg[j]`` that segment::

    bits  = sum over j of RATE[j][seg[j]]                              21 bits
    dist  = min(sum over j of (COST[j][seg[j]] - lambda * RATE[j][seg[j]]), 2^32 - 1)

``bits`` is the superblock's estimated size in eighths of a bit and ``dist``
its distortion. Because ``|err|`` never exceeds ``a``, ``dist`` stays below
4,286,582,784 (a flat superblock of 1023 at ``q = 255``), so the limit is
never reached.

This is the rule of release 1.0. Release 1.1 keeps a block's stored segment
when it runs on the same quantizer as the winner (see `Release 1.1 tie
rule`_), which changes ``seg[j]`` but neither ``bits`` nor ``dist``.

Rate control
~~~~~~~~~~~~

The controller holds eight signed 6-bit deltas ``d[s]``. The quantizer index
of segment ``s`` is ``clamp(base_q + d[s], 0, 255)``. After each superblock,
with ``T`` the sampled rate target and ``W`` the band, the first row that
applies is taken::

    T = 0             action hold:  d[s] unchanged
    bits > T + W      action up:    d[s] = clamp(d[s] + step, dmin[s], dmax[s])
    bits + W < T      action down:  d[s] = clamp(d[s] - step, dmin[s], dmax[s])
    otherwise         action hold:  d[s] unchanged

``clamp(x, lo, hi)`` is ``lo`` if ``x < lo``, else ``hi`` if ``x > hi``,
else ``x``, evaluated in that order. The sums are taken without overflow.
The new deltas apply from the next superblock's first work item.

The first row is new in release 1.6.1. Frame rate control drives
``rt_target`` to zero until it has its first estimate, and up to release 1.6
the unit then moved the deltas up after every superblock whose estimate
exceeded the band. From 1.6.1 a superblock compared with a zero target keeps
its deltas and reports action hold, and the deltas move again from the first
superblock whose target is not zero. For example, with ``W = 256`` a
superblock estimated at 18,000 eighths of a bit takes action up against
``T = 1`` and hold against ``T = 0``. A commit still restarts the deltas at
the next ``pix_sof`` (see Frames and configuration), whatever the target.

Frames and configuration
------------------------

A configuration commit (``interface.rst``) is pending in the clk_core domain
until the intake accepts a beat with ``pix_sof``. A core reset drops a
pending commit, and a commit still in flight is sent again once the reset
ends (``interface.rst``, Resets). That superblock and the
rest of its frame then use the new configuration: base index, step,
``lambda``, band, frame size and the delta bounds, and the deltas restart at
``clamp(dinit[s], dmin[s], dmax[s])``. A later commit waits for the next
``pix_sof``. Superblocks of the old frame that are still in the lanes
finish with the old configuration, so the last 16x16 block of a frame never
mixes two configurations.

Without a commit the deltas carry on from the last superblock of the old
frame. After ``rst_n`` the configuration in force is the reset configuration
(``interface.rst``), with the deltas at its ``clamp(dinit)``. So the first
superblock of a frame always runs on quantizers that follow from the pixels
and the configuration alone, however long the gap before ``pix_sof``.

``pix_sof`` inside a superblock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A beat with ``pix_sof`` that is not beat 0 of a superblock is held
(``pix_ready`` low) while the intake pads the current superblock to 512
beats with zero samples, one beat a cycle. The padded superblock is
finished and reported with its ``padded`` flag set, and the held beat then
becomes beat 0 of superblock 0 of the new frame. The sticky status bit
``SOF_EARLY`` is set. A frame that contains a padded superblock is not
complete (see the prediction rule).

Superblocks that arrive after reset and before the first ``pix_sof`` form a
frame that starts at superblock 0 without ``pix_sof`` and is not complete.

Rate loop and delta broadcast
-----------------------------

The lanes may take no new work for at most 10 cycles per superblock, counted
from the superblock's last work item entering the lanes to the first work
item of the next superblock entering them with the new quantizers. Cycles in
which the next superblock's first 8x8 block is not yet transformed, or in
which no record entry is free, do not count. The intake keeps accepting
beats meanwhile. The loop is one pipeline of eleven register stages:

=========  ===================================================================
stage      work
=========  ===================================================================
1 to 2     reciprocal multiply and the rounding shift to the level
3 to 4     rate lookup, dequantized value and error, lambda x rate
5          error squared, kept in carry-save form
6          cost, rate and squared error added into the block's per-segment
           sums (the squared-error sums give ``dist`` without a multiply)
7          argmin of the eight costs as 28 pairwise compares, and 16
           speculative compares of (bits so far + rate of segment s) with
           the band's two edges
8          the argmin picks one compare pair, so one of three delta sets
9 to 10    broadcast registers, one copy per pair of lanes
11         quantizer registers of every lane
=========  ===================================================================

The controller builds the three candidate sets (down, hold, up) with their
reciprocals and steps during the superblock, so stage 8 is a select. When
the next superblock applies a commit, the set built from the new
configuration is taken instead; it is built when the intake accepts the
``pix_sof`` beat, at least eight cycles before that superblock can start.
The rate target ``rt_target`` is a level held by frame rate control. It is
registered every cycle, and the value registered when the superblock's last
work item enters the lanes is the one compared.

From release 1.6.1 that value (``target_sb``) also feeds a 32-bit zero
detect. When it is zero, stage 7 registers both band flags as clear, so stage
8 takes the hold set and the record's ``action`` reads 0 (see Planned use in
release 1.6.1). ``target_sb`` is loaded about eight cycles before the superblock's
last block reaches stage 7, so the detect has a full cycle.

The testbench asserts the 10-cycle limit on every superblock, and the
sustained workload prints ``FIGURE sb_cycles N``, the mean record interval,
whose limit is 4,106 at 8 lanes.

With more than 8 lanes, lane ``i`` takes work item ``w = k x LANES + i`` in
issue cycle ``k`` of a superblock, which is coefficient ``w div 8`` for
segment ``w mod 8``. Work items run on across 16x16 block boundaries, so one
cycle can end a block and start the next; the gather keeps two sets of sums,
selected by the block number's lowest bit. With 8 lanes, lane ``i`` always
serves segment ``i``.

Temporal predictor and memories
-------------------------------

Eight single-port SRAMs (``fakeram_256x128``) hold one word for each
superblock of the previous frame: superblock ``s`` lives in bank ``s mod 8``,
row ``s div 8``, so 2,040 superblocks use rows 0 to 254.

========  ======================================
bits      field
========  ======================================
47:0      segment of 16x16 block j at [3j+2:3j]
73:48     superblock activity
94:74     estimated bits
126:95    distortion
127       padded
========  ======================================

When superblock ``s`` enters the lanes, the predictor first writes the word
of superblock ``s - 1`` (the last superblock seen, of whatever frame) and
then reads the word at ``s``. So a one-superblock frame still reads the
previous frame's word. Superblocks at ``s >= 2048`` are neither written nor
read. The word of the last superblock waits in the predictor until the next
superblock enters the lanes. A core reset or a BIST run drops it, like any
other pending access. The read word is needed by the first decision, 256 cycles later at 8
lanes.

Block ``j`` of superblock ``s`` is flagged as predicted when
``prev_valid`` is set for the frame, ``s`` is below the frame's superblock
count, and the stored segment of block ``j`` equals ``seg[j]``.

``prev_valid`` is decided at each ``pix_sof``: it is set for the new frame
only when the previous frame was complete and nothing since disturbed the
stored words. The previous frame was complete when it began with
``pix_sof`` after the last core reset, had exactly ``frame_w x frame_h``
superblocks (at most 2,048), none padded, and the new frame has the same
``frame_w`` and ``frame_h``. A BIST run that is active at any time from the
moment the previous frame's first superblock enters the lanes (after the
padding, for an early ``pix_sof``) to the write of its last word clears it, and
every BIST run clears ``prev_valid`` of the frame in progress at once. A
core reset clears it. Random power-up contents, stale words of another
frame size and BIST patterns are so never compared.

The platform's behavioural model of ``fakeram_256x128`` ORs each write into
the old word. The project's model (``rtl/sim/fakeram_256x128.sv``) overwrites,
follows the macro's pins and read timing, and is used in every simulation and
named as the macro's model for sign-off.

Each bank (``saq_bank``) registers the macro's address, data and enables
beside its pins and registers the read data on the way out. Read data reaches
the predictor over a registered AND-OR bus along the bank row. Every SRAM
clock passes a clock gate (``saq_clock_gate``) that opens only for an access.
In both scan modes ``scan_mode`` holds the macro enable low, so scan leaves
the contents and the word of the last access alone, and in shift the gate is
opened by ``scan_en`` (see Scan capture).

Record
------

One 128-bit record leaves for every superblock, in order, including padded
superblocks. The record unit holds two entries. A superblock enters the
lanes only when a record entry has been reserved for it, so no record is
lost however long ``rec_ready`` stays low; the lanes then wait, and the wait
is not counted as idle. Field layout is in ``interface.rst``.

Release 1.1 tie rule
--------------------

Two segments whose quantizer indices are equal always tie. The lanes give
them the same step and reciprocal, so each coefficient gets the same level,
rate and error in both, and the block's ``COST``, ``RATE`` and distortion
are equal. This is common. The deltas start at ``clamp(dinit)``, move by one
common step and stop at their bounds, and the index itself clamps at 0 and
255. Under the reset configuration all eight deltas are 0 and every segment
runs at index 128. Release 1.0 takes the lowest index among tied segments,
so a block whose stored segment is a higher one on the same quantizer is not
flagged as predicted, and the segment map moves between interchangeable
segments whenever the deltas regroup them.

Release 1.1 keeps the stored segment in that case. For block ``j``, ``w`` is
the segment that the 1.0 rule picks and ``p`` the stored segment of block
``j`` (``prev_seg``). The indices are those that the lanes used for this
superblock, which follow from the record's own ``delta`` and ``base_q``
fields::

    q(s)   = clamp(base_q + delta[s], 0, 255)
    seg[j] = p    if prev_ok and q(p) = q(w)
           = w    otherwise

``prev_ok`` is the condition of the prediction rule (``prev_valid`` set and
the superblock within the frame's count). The predicted flag keeps its
definition, the stored segment equal to ``seg[j]``. In 1.1 that comes to
``prev_ok`` and ``q(p) = q(w)``, because ``p = w`` gives equal indices. The
``ID`` register and the TAP IDCODE carry a new version (``interface.rst``).

=================  ===========================  ==========================================
item               release 1.0                  release 1.1
=================  ===========================  ==========================================
``seg[j]``         ``w``                        ``p`` if ``prev_ok`` and ``q(p) = q(w)``,
                                                else ``w``
predicted flag     ``prev_ok`` and ``p = w``    ``prev_ok`` and ``q(p) = q(w)``
=================  ===========================  ==========================================

As an example, take block 6 of a superblock with ``base_q = 100``, stored
segment 3 and ``prev_ok`` set. Segments 4 to 7 cost more than these four.

=======  =====  ===  =========
segment  delta  q    COST
=======  =====  ===  =========
0        -12    88   1,412,530
1        -8     92   1,398,204
2        -4     96   1,401,977
3        -8     92   1,398,204
=======  =====  ===  =========

Segments 1 and 3 tie on index 92, so ``w = 1``, and release 1.0 reports
segment 1, not predicted. Since ``q(3) = q(1)``, release 1.1 reports segment
3, predicted. The two have the same ``RATE`` and distortion, so ``bits`` and
``dist`` do not move. Had the stored segment been 2, both releases would
report segment 1, not predicted.

Where it lands
~~~~~~~~~~~~~~

The rule sits in stage 9 of ``saq_decision``, where 1.0 already writes
``segments[j]`` and ``predicted[j]`` from the stage 8 registers and
``prev_seg``. We add a select of block 0's source for the 48 delta and 8
base bits, two 8:1 delta selects (by ``p`` and by ``w``), two index clamps,
their compare and a mux in front of ``segments[j]``, and no register. The indices come
from the superblock's captured ``delta`` and ``base_q``, the registers
behind the record's fields, which load at block 0 from the rate controller's
``sb_delta`` and ``sb_base_q``. Block 0 is decided on that same edge, so for
block 0 the rule reads ``sb_delta`` and ``sb_base_q`` directly. The
controller loaded them at the broadcast for this superblock and cannot load
again before this superblock's block 15 has been compared, so they are the
values that the lanes use.

The controller's own registers would be wrong for the later blocks. They
load the next superblock's set at its broadcast, which can come in the cycle
after block 15's compares are registered in stage 7, one cycle before block
15 reaches stage 9. Case A of the design review shows it. With ``base_q =
100`` and step 4, segment 0 has delta -12 within bounds [-16, 16] and
segment 3 has delta -8 within [-16, -8]. Block 15 has ``COST[15][0]`` below
``COST[15][3]`` (indices 88 and 92) and stored segment 3, so it must take
segment 0. The superblock ends above the band and the action is up, so delta
0 becomes -8 while delta 3 stays at its bound. Read after the broadcast, the
live registers give index 92 to both segments, and block 15 would take
segment 3, which did not have the lowest cost at the indices the lanes used.
The captured values still give 88 and 92. Case B is the same fault from a
commit. The next frame's first broadcast moves ``base_q`` from 100 to 4 while
block 15 is in decision, and with deltas -12 and -8 again both indices clamp
to 0.

What stays the same
~~~~~~~~~~~~~~~~~~~

For the same input, a 1.1 record differs from the 1.0 record only in its
``seg`` and ``pred`` fields, and a stored word only in bits 47:0. We can
follow this along the pipeline.

Equal indices give segments ``p`` and ``w`` the same step and reciprocal in
every lane, with one ``lambda``, so the block's ``COST``, ``RATE`` and
distortion are the same for both. Stage 8 still registers the rate,
distortion and action of ``w`` (``s8_rate``, ``s8_dist``, ``s8_action``), and
the rule changes only what stage 9 writes into ``segments`` and
``predicted``. The sums ``bits_sum`` and ``dist_sum``, and with them the
word's ``bits`` and ``dist``, are therefore those of 1.0, and the activity
comes from the dispatch as before.

The rate controller picks its next set from the stage 7 registers
(``pair_less``, ``band_above``, ``band_below``) and ``sb_decided``. The band
compares of stage 7 use the margins left after ``bits_sum``, which adds up
the stage 8 chosen rate. The rule touches none of these, so the rate action,
the next deltas, the record's ``action``, ``delta`` and ``base_q`` fields and
the cycle of every broadcast stay as in 1.0.

The statistics read only the ``bits``, ``dist`` and activity of each word,
and the predictor's frame bookkeeping only ``word_valid`` and the padded bit,
so the statistics registers and ``prev_valid`` follow 1.0 as well. No
register, stall condition or handshake is added, so the superblock interval
and ``FIGURE sb_cycles`` do not change either.

The stored segments do change, so the next frame's ``prev_seg`` differs from
1.0. Nothing reads ``prev_seg`` but the predicted flags and this rule, so the
argument holds from frame to frame.

The new logic gives ``segments`` and ``predicted`` paths from ``s8_block``
and ``s8_segment``, from ``prev_seg``, from the captured ``delta`` and
``base_q``, and for block 0 from the rate controller's ``deltas`` and
``cfg_run.base_q``. The one from ``s8_block`` is the longest, through the
select of the stored segment, a delta select, a clamp, the compare and the
final mux. The ECO's timing sign-off covers
them all, and ``runs/eco.rst`` gives their slack once routed. Should that
fall short, a 28-bit matrix of equal indices, registered at block 0, would
leave stage 9 a select by ``p`` and ``w``.

Release 1.1 was built as an ECO on the signed-off 1.0 layout, with the RTL,
testbench and model changes as patches to copies of the 1.0 sources. From
release 1.2 on, the sources hold the 1.1 function and the layout is built
from them.

Clocks, resets and modes
------------------------

========  =========  ========  ====================================================
clock     port       period    domain
========  =========  ========  ====================================================
clk_core  clk_core   909 ps    intake, lanes, rate loop, predictor, record, BIST
                     (753 ps   in the 4K144 part)
hclk      hclk       2.5 ns    AHB-Lite slave and shadow registers
tck       tck        10 ns     TAP; every register in scan shift and capture
========  =========  ========  ====================================================

The three clocks are asynchronous to each other. Crossings use two-flop
synchronizers (``saq_sync``), and held data is qualified by a synchronized
handshake: the configuration crosses from hclk to clk_core by a four-phase
request and acknowledge, during which the shadow registers cannot change.

In the functional and BIST modes every path between the domains is bounded
instead of timed against a capture edge. A signal into a synchronizer gets
one hclk period (2.5 ns), from the launching register to the first stage,
with clock latency left out. Held data gets the bound that its handshake
guarantees, as in the table below. In the scan modes tck clocks both sides,
and these paths are timed like any other.

==============================  ========  ==============================================
crossing                        bound     reason
==============================  ========  ==============================================
``hold`` to ``cfg_pend``        one       the word leaves no later than the request's
                                period    hclk edge
``stat_*`` to ``bus_stat_*``    two       words are loaded two clk_core cycles before
                                periods   their request
==============================  ========  ==============================================

Both bounds count clk_core periods, so ``constraints/crossings.sdc`` derives
them from the part's period in ``constraints/part.sdc``: 909 ps and 1.818 ns
in the 4K120 part, 753 ps and 1.506 ns in the 4K144 part. The reasons below
hold in either part, with its own period.

For the configuration, ``hold`` changes on the hclk edge that raises
``request``, or earlier while the core is in reset, and never while the
request is up.
The first stage of the request synchronizer can catch the request at the very
next clk_core edge, the second stage passes it one edge later, and
``cfg_pend`` loads on the edge after that. The earliest capture is therefore
two clk_core periods (1.818 ns in the 4K120 part) after the launch. We bound
the data path to one period, which leaves the other for the latency
difference between the two trees, the capture register's setup and a first
stage that resolves early.
Under the 2.5 ns bound alone, a 2.0 ns path from ``hold`` could still be
changing when ``cfg_pend`` loads.

For the statistics, ``saq_stats`` loads the snapshot on a frame start that
finds the statistics handshake idle (``stat_busy`` low), in the same cycle in
which ``stat_update`` rises. ``stat_pending`` follows one cycle later and
``stat_request`` one cycle after that, so the words are two clk_core periods
ahead of their request. A data path of at most two periods has settled
before the request leaves, and hclk loads ``bus_stat_*`` at least two hclk
edges after that. ``stat_busy`` is high from ``stat_pending`` until the
acknowledge has gone again, so the words stay still for as long as hclk may
copy them. A frame that starts meanwhile sends no set, which happens only
while ``hresetn`` holds the acknowledge low. After a core reset, which drops
the request, ``stat_busy`` stays high until ``core_up`` rises, at least 17
clk_core cycles later, and hclk can take the old request for three hclk
cycles at most.

The commit handshake sees a core reset through ``core_up``, which stays low
for 15 clk_core cycles after the core reset ends, and reaches hclk through a
synchronizer. While hclk sees the core in reset it lowers its request and
raises none. A commit in flight is then wanted again with the word that
``hold`` already carries, and a commit wanted meanwhile has its word loaded
into ``hold`` at once (``word_ready``), so configuration writes need not wait
for the core and a commit always carries the registers of its own
``COMMIT``. The core in turn takes no request after its reset until it has
seen the request low with ``core_up`` high. A request raised on hclk just
before it saw the reset has reached the core by then (three hclk cycles are
ten clk_core cycles in the 4K144 part), so each commit is taken once, after
the reset.

Each domain has its own reset and a reset of one domain leaves the others
running. ``interface.rst`` lists what each reset does.

``rst_n`` is asserted asynchronously and released through ``saq_reset_sync``,
whose two stages clear asynchronously and stay off the scan chains. The
datapath registers reset synchronously from its output, because ASAP7's scan
flops have no reset. ``pix_ready`` and ``rec_valid`` are cleared
asynchronously, so no transfer is taken once ``rst_n`` falls.

``hresetn`` is released by the AHB system on an hclk edge, so it is used
directly as a synchronous reset and timed like an AHB input. ``hreadyout`` is
high and no transfer is taken while it is low, and the first transfer after
it rises is served.

``trst_n`` clears the TAP asynchronously, because tck is often stopped while
a probe holds it. TAP registers are flops with an asynchronous clear and stay
off the chains.

=======  ==========================  ==================================================
mode     clocks                      held by case analysis
=======  ==========================  ==================================================
func     clk_core, hclk, tck         scan_mode = 0, scan_en = 0, BIST select = 0
mbist    clk_core, hclk, tck         scan_mode = 0, scan_en = 0, BIST select free
shift    tck                         scan_mode = 1, scan_en = 1, clk_core = hclk = 0
capture  tck                         scan_mode = 1, scan_en = 0, clk_core = hclk = 0,
                                     rst_n = 1
=======  ==========================  ==================================================

The BIST select is the register ``u_mbist.bist_sel`` in ``saq_mbist``, set
through the TAP. It rises on the clk_core edge after a BIST start, which may
come while traffic runs, and falls after the last March element, so mbist
leaves it free and times its loads at speed (the controller's state and
every bank's entry registers) together with every path of func. In both scan modes ``saq_clock_mux`` puts tck on the
clk_core and hclk trees and the reset synchronizer ``u_rst_sync`` passes
``rst_n`` straight through. In shift every clock gate is opened by
``scan_en``, and in capture every gate follows its functional enable (see
Scan capture). Scan has 16 chains, 15 in the
clk_core domain and one in the hclk domain, stitched by location after
global placement and stitched again by clock leaf once the clock trees are
built (see Clock trees and repair). TAP registers, asynchronously cleared registers and the
synchronizers' first stages stay off the chains, and no chain ends on a
synchronizer's first stage. From release 1.6 the spare flops stay off the
chains as well. They are non-scan DFFHQNx1 cells, added after the scan swap,
with D tied low and the clock pin on the ungated clk_core tree (see Spare
cells and metal-only changes).

Changing scan_mode
~~~~~~~~~~~~~~~~~~

``scan_mode`` is a static input. The top changes it only while ``clk_core``
and ``hclk`` are held low and ``rst_n`` is low. The two scan clock muxes and
the reset synchronizer's bypass are AND-OR gates that take ``scan_mode`` on
one term and its complement on the other. Such a gate's output cannot move
while both of its data inputs are low, whatever the order in which the two
terms switch. The rule holds both data inputs of the bypass low, and the
functional clock input of each clock mux.

That order is set by the layout, not by the RTL. Each wrapper has its own
select inverter, but in the final netlist the repair has chained the three
behind one buffer on ``scan_mode``, so every term sees ``scan_mode`` through
two to four inverters. In the current netlist the clock muxes' functional
terms take the third inverter and their ``tck`` terms a fourth, and the
bypass takes its ``rst_n`` term from the second and its functional term
from the third.

With ``clk_core`` and ``hclk`` low the clock muxes pass only ``tck``. If
``tck`` is high when ``scan_mode`` rises, the trees see one rising edge.
That edge loads only registers that the shift then overwrites or that the
resets after test clear, and at most one access in each SRAM, whose word is
written again before a complete frame lets it be read.

The bypass passes the synchronizer's second stage while ``scan_mode`` is low
and ``rst_n`` itself while it is high. With ``rst_n`` low both inputs are
low, because ``rst_n`` clears both stages asynchronously, so the core reset
stays asserted through the change. With ``rst_n`` high and the synchronizer
released both inputs are high instead. In the current netlist a fall of
``scan_mode`` then turns the ``rst_n`` term off about one inverter delay
before the other term turns on, and the core reset drops for about that
long. The synchronously reset registers do not see the pulse, because the
trees get no rising edge during a fall of ``scan_mode``, but ``pix_ready``
and ``rec_valid`` clear asynchronously and take it, in full or, for a pulse
shorter than the flop's minimum width, only in part. On a rise the ``rst_n``
term switches first there, so the gate leaves no gap, but another layout can
reverse the order, and holding ``rst_n`` low keeps the bypass independent of
it. Once ``scan_mode`` is low, ``rst_n`` may rise, and the core leaves reset
through the synchronizer two ``clk_core`` edges later, as after any core
reset.

``hresetn`` and ``trst_n`` reach no gate that ``scan_mode`` drives.
``hresetn`` is a synchronous reset of registers on the hclk tree, and
``trst_n`` clears the TAP, which ``tck`` clocks directly, so their level does
not matter for the change itself. After scan, though, every chain register
holds shifted data, and the TAP has followed ``tms`` unless ``trst_n`` was
held low. The top therefore asserts all three resets after test and before
functional use, as at power-up. Leaving test, the ``rst_n`` that is low
while ``scan_mode`` falls is that core reset.

Leaving scan mode can access each SRAM once. The last load leaves each
bank's ``ce_q``, ``we_q``, ``addr_q`` and ``wdata_q`` as the pattern set
them, and once ``scan_mode`` is low the macro enable is ``ce_q`` again. The
first ``clk_core`` edge after test, with the core still in reset, therefore
reads the macro of a bank whose ``ce_q`` was loaded 1, or writes the loaded
``wdata_q`` at ``addr_q`` where ``we_q`` was loaded 1 as well. The same edge
clears ``ce_q``, so there is at most one such access, as in release 1.2. It
cannot reach a record, because the core reset clears ``prev_valid`` and a
stored word is compared only after a complete frame has written it. Where
the SRAM contents matter after test, the last load sets every ``ce_q`` to 0.

Scan capture
------------

From release 1.3 the tester checks the logic between the chains as well as
the chains themselves. It loads a pattern through the 16 chains, gives one
tck pulse with ``scan_en`` low, on which every scan flop takes its functional
input, and shifts the response out while the next pattern goes in. This is
stuck-at capture at the 10 ns test clock. Capture at speed would need an
on-chip clock controller, which the block does not have.

Release 1.3 keeps the function of 1.2. Synthesis of the 1.3 RTL gives a new
netlist, 64,560 cells against the 65,046 of release 1.2 (sign-off's
``synth_cells``, R9 for 1.2), so placement and both stitches, by location
after global placement and by clock leaf once the trees are built, come out
differently, and the chain order changes. ``ID`` and the TAP IDCODE
therefore carry release 1.3's values (``interface.rst``, Releases).

Protocol
~~~~~~~~

A capture can load the outputs of an SRAM macro into a bank's ``rdata``, so
those outputs must hold a known word. A macro's outputs keep the word of its
last access, and a write returns the old word of its address as a read does
(the macro's model, ``rtl/sim/fakeram_256x128.sv``). Scan holds the macro
enable low, so the word that every capture sees is that of the last access
before scan. The tester makes it known with a BIST run (step 0). March C-
ends with up(r0), whose last operation reads row 255 of every bank, and the
BIST compares every read with the whole expected word. When BIST passes, the
outputs of every macro therefore hold 0.

``clk_core`` and ``hclk`` stay low and ``scan_mode`` stays high from step 1
to step 8. The tester drives the pins in this order:

0. With ``clk_core``, ``hclk`` and ``tck`` running, after a core reset and
   with ``pix_valid`` held low, BIST runs through the TAP (see Memory BIST).
   The TAP loads the instruction MBIST (1000), and a 1 in bit 0 of the
   MBIST data register at Update-DR starts the run, and ``pix_ready`` is
   high again 2,573 ``clk_core`` cycles after the start request (see Memory
   BIST). It has ended when ``done`` reads 1,
   which a Capture-DR of the MBIST register shifts out first on ``tdo``
   (``STATUS`` bit 2 shows it as well), and it has passed when ``fail``, the
   next bit, is 0. With ``pix_valid`` low no superblock starts, so no
   predictor access follows the run. ``clk_core``, ``hclk`` and ``tck`` then
   stop low.
1. With ``clk_core``, ``hclk``, ``tck`` and ``rst_n`` low, ``scan_mode``
   rises (see Changing scan_mode).
2. ``rst_n`` and ``hresetn`` rise and stay high through every shift and
   capture.
3. ``trst_n`` is either pulsed low and then held high with ``tms`` high, or
   held low until step 9. Either way the TAP stays in Test-Logic-Reset at
   every tck pulse, so ``bist_start`` and ``tdo`` stay 0. Held low, it also
   keeps the TAP's status synchronizer cleared.
4. ``scan_en`` rises and the first pattern is shifted in, one bit a tck
   cycle, with ``scan_in`` changed on the falling edge of ``tck``.
5. With ``tck`` low, the pattern's primary inputs are applied (``pix_*``,
   ``rec_ready``, ``rt_target``, ``tdi`` and the AHB inputs, ``hresetn``
   still high). They are held until the capture pulse has ended.
6. ``scan_en`` falls while ``tck`` is low.
7. One tck pulse captures.
8. ``scan_en`` rises while ``tck`` is low, and the response is shifted out
   while the next pattern goes in. Steps 5 to 8 repeat for every pattern.
9. After the last unload ``scan_en`` falls, then ``rst_n``, then
   ``scan_mode``, and all three resets are asserted before functional use,
   as Changing scan_mode requires.

``scan_en`` falls with ``tck`` low because each clock gate holds its enable
in a latch that is open while its clock is low. The latch then takes the
functional enable before the pulse. ``tck`` is low when ``scan_mode`` rises
because a high ``tck`` would give the trees one edge, which can make one more
access in each SRAM and change the word that its outputs keep. The
waveform, with the times between edges, is in ``integration.rst`` (Scan
capture).

What each part does
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - in capture
   * - scan clock muxes (``u_clk_core_mux``, ``u_hclk_mux``)
     - put ``tck`` on the clk_core and hclk trees. The TAP takes ``tck``
       directly, as in every mode.
   * - reset bypass (``u_rst_sync``)
     - passes ``rst_n``, which is held high, so no clk_core register resets.
       The synchronizer's two stages are left out of the core reset.
   * - ``hresetn``
     - held high, so no hclk register resets
   * - clock gates (``saq_clock_gate``, 104)
     - the test enable is ``scan_en``, which is 0, so each gate follows its
       functional enable, decoded from the loaded registers and the inputs.
       A group behind a closed gate keeps its loaded value. The reset terms
       of the enables are 0.
   * - SRAM banks (``saq_bank``)
     - the macro enable ``ce_q & ~scan_mode`` is 0, so the macro is neither
       read nor written and its outputs keep the word of the last access
       before scan, 0 after step 0. A bank's ``rdata`` takes that word when
       its loaded ``access_done`` is 1.
   * - synchronizers (``saq_sync``)
     - the first stage, off the chains, takes its input at every tck edge,
       and the second stage, on a chain, captures the first
   * - TAP (``u_tap``)
     - stays in Test-Logic-Reset, so ``bist_start`` and ``tdo`` stay 0
   * - every other scan flop
     - takes its functional input

Up to release 1.2 the macro enable was ``ce_q & ~scan_en``, which holds the
macro still in shift only. ``ce_q`` is a scan flop, so a pattern that loads
a 1 into it makes the capture pulse read the macro, or write the random
``wdata_q`` when ``we_q`` is loaded 1 as well. The next pattern's capture of
``rdata`` then sees the word of that access, not the word left by step 0.
A random pattern loads ``ce_q`` = 1 in a given bank half of the time, so
patterns that take the SRAM outputs as fixed would fail on a tester. In
release 1.3 ``saq_bank`` cuts the enable with ``scan_mode`` instead
(``ce_q & ~scan_mode``). In func and mbist ``scan_mode`` and ``scan_en`` are
both 0 and in shift both are 1, so the new enable equals the old one in those
three modes, and it adds no flop. The two differ only with ``scan_en`` at 1
and ``scan_mode`` at 0, which the top must never drive (``interface.rst``,
Resets).

``rst_n`` is held high for a reason of its own. With ``scan_mode`` at 1 the
bypass passes ``rst_n`` straight to ``core_rst_n``, the synchronous reset of
every clk_core datapath register, and with ``scan_en`` at 0 each scan flop
takes its functional input, reset term included. The raw reset would then
reach far more than its synchronizer, which the ``reset`` scheme of
``rst_n`` in the crossing check does not allow. In shift the scan flops
take ``SI``, so besides its own synchronizer ``rst_n`` reaches only the
first stages of the three clk_core synchronizers, plain flops that stay off
the chains, the asynchronous clears of ``pix_ready`` and ``rec_valid``, and
the enables of the clk_core clock gates, which ``scan_en`` overrides. The
tester holds ``rst_n`` high through capture, and ``constraints/capture.sdc``
holds it at 1 by case analysis, so in capture it starts no path.

Unknown values
~~~~~~~~~~~~~~

A pattern sets the scan flops and the inputs, and nothing else. The
registers below are off the chains, and they and the SRAM outputs can hold
values that no load sets. Each source is either set, the TAP by step 3 and
the SRAM outputs by step 0, or masked, which means that a scan flop whose
captured value depends on it is not compared.

.. list-table::
   :header-rows: 1
   :widths: 16 34 25 25

   * - source
     - registers
     - set by
     - reaches
   * - TAP
     - ``u_tap.state``, ``ir``, ``ir_shift``, ``dr_shift``, ``bypass``,
       ``bist_start``, ``tdo``
     - step 3, after which the TAP stays in Test-Logic-Reset
     - ``tdo`` and ``u_mbist.u_start_sync.stage1``
   * - TAP status synchronizer
     - ``u_tap.u_status_sync.stage1`` and ``stage2`` (3 bits each)
     - nothing, unless ``trst_n`` is held low through scan (step 3).
       After a ``trst_n`` pulse they take the BIST flags, which are chain
       flops, at every tck edge.
     - nothing that is observed. The TAP reads them only in Capture-DR,
       which it never enters.
   * - synchronizer first stages on clk_core
     - ``u_cdc.u_request_sync.stage1``,
       ``u_cdc.u_stat_acknowledge_sync.stage1``,
       ``u_mbist.u_start_sync.stage1``
     - ``u_mbist.u_start_sync.stage1`` takes ``bist_start``, which is 0 once
       the TAP is reset. The others hold what the last shift edge left.
     - each one's ``stage2``
   * - synchronizer first stages on hclk
     - ``u_cdc.u_acknowledge_sync.stage1``,
       ``u_cdc.u_core_reset_sync.stage1``,
       ``u_cdc.u_stat_request_sync.stage1``,
       ``u_cdc.u_status_sync.stage1`` (5 bits)
     - nothing. They hold what the last shift edge left.
     - each one's ``stage2``
   * - asynchronously cleared registers
     - ``u_intake.pix_ready``, ``u_record.rec_valid``
     - nothing, since ``rst_n`` is high. They hold what the last shift edge
       left.
     - the registers in the next table, and the ``pix_ready`` and
       ``rec_valid`` ports
   * - SRAM outputs
     - the read port of each bank's macro
     - step 0, which leaves 0 when BIST passes. Without it they are
       unknown.
     - ``rdata`` of a bank whose ``access_done`` is loaded 1

``pix_ready`` and ``rec_valid`` reach these scan flops in one capture, and
the capture simulation masks them wherever their captured value depends on
the two. ``rec_valid`` reaches the dispatch through ``rec_free``, which
enables ``start_fire``, the start of a superblock.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - from
     - registers
     - path
   * - ``pix_ready``
     - ``u_intake.beat_data``, ``beat_sof``, ``beat_valid``, ``beat_new``
     - the input register's load and valid
   * - ``rec_valid``
     - ``u_record.rec_data``, ``spare_valid``
     - the output entry and the second entry
   * - ``rec_valid``
     - ``u_dispatch.state``, ``issue_valid``, ``issue_done``,
       ``last_issued``, ``sb_start``, ``rec_reserve``
     - ``start_fire`` directly
   * - ``rec_valid``
     - ``u_dispatch.coef``, ``coef_hot``
     - the enable of ``u_position_gate``
   * - ``rec_valid``
     - ``u_dispatch.sb_index``, ``sb_sof``, ``sb_activity``
     - the enable and data of ``u_superblock_gate``'s group

The reset synchronizer's stages (``u_rst_sync.stage1`` and ``stage2``) are
also cleared asynchronously and stay off the chains. They hold 1 from the
second tck edge after ``rst_n`` rises, and in scan mode the bypass leaves
them out, so no capture depends on them.

At the outputs, ``pix_ready`` and ``rec_valid`` are unknown in capture,
because they come straight from the two asynchronously cleared registers.
``tdo`` is 0 while the TAP is in Test-Logic-Reset, ``hresp`` is a constant
0, and every other output comes from a scan flop or, for ``scan_out``, from
the last flop of its chain.

What capture cannot test
~~~~~~~~~~~~~~~~~~~~~~~~

The protocol holds some logic at one value through every pattern, so no
capture can find a fault in it. Other tests reach part of it.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - logic
     - why capture cannot test it
     - other test
   * - the reset network: the bypass in ``u_rst_sync``, the ``core_rst_n``
       tree, the synchronous reset term of every clk_core register, and the
       asynchronous clears of ``pix_ready`` and ``rec_valid``
     - ``rst_n`` is held high
     - none
   * - the SRAM boundary: the macro's inputs and the paths to them from
       ``ce_q``, ``we_q``, ``addr_q`` and ``wdata_q``, and the macro's
       outputs
     - no flop observes the macro's inputs, and each bit of ``rdata`` sees
       one fixed word for a whole pattern set, so it is tested for one
       stuck value only
     - MBIST, for the array, through the bank's own port registers
   * - the TAP
     - held in Test-Logic-Reset by step 3
     - none
   * - the test enables of the 104 clock gates
     - ``scan_en`` is 0 at the capture pulse
     - scan shift, in which a gate that does not open stops its group
       from shifting

No patterns and no stuck-at coverage come with the block. Both need an ATPG
tool, which is not installed.

Timing
~~~~~~

``constraints/capture.sdc`` times capture. tck is the only clock, at 10 ns,
with the uncertainties (30 ps for setup, 8 ps for hold) and the derates (5%,
and 10% on the SRAM's typical view) of the other modes. ``scan_mode`` is held
at 1, ``scan_en``, ``scan_in``, ``clk_core`` and ``hclk`` at 0 and ``rst_n``
at 1, each by case analysis with its reason beside it. Every port keeps its
budget, counted from the mean arrival of tck. The crossings between
clk_core, hclk and tck join two registers on one clock in capture, so they
are timed for setup and hold with no exception, as in shift. Only
``trst_n`` keeps its 2.5 ns bound, as in every mode. Hold must be positive
on every capture path at SS, TT and FF.

``capture.sdc`` has no false or multicycle path of its own. Such an exception is
allowed only on a path whose endpoint is off the chains and whose value no
unload sees after a single capture pulse, and each needs its reason written
beside it. A blanket false path is not allowed. Capture may add hold
buffers, up to 3,000 in the whole block (release 1.2 has 2,775,
``runs/gating.rst``), while those on scan links stay within 1,611.

Sign-off holds ``scan_en`` constant in every mode, so no sign-off check
times its edges. The layout flow's own constraints leave it free and time it
against ``clk_core`` (909 ps, ``constraints/ports.sdc``), which bounds its
arrival at every scan flop and clock gate to under one core period. The
tester's waveform (``integration.rst``, Scan capture) gives it at least
5 ns before the next rising edge of ``tck``.

Capture simulation
~~~~~~~~~~~~~~~~~~

The capture simulation loads random patterns through all 16 chains of the
final netlist, gives one capture pulse with ``scan_en`` low and the primary
inputs held, unloads, and compares every scan flop with the value that it
should capture. The expected value comes from the synthesized netlist before
scan insertion, set to the loaded register values, with the same inputs and
one clock edge, and never from the netlist under test. Patterns load
``ce_q`` = 1 in every bank, some of them with ``we_q`` = 1 as well. The flops
that the unknown sources reach are masked, and the simulation reports how
many flops it masks and why. CI runs it on the placed netlist with a few
patterns, and ``make signoff`` on the final netlist with at least 64. It
must fail on a netlist in which one gate's test enable is tied high, on one
in which two scan links are swapped, and on the enable of release 1.2.

The simulation sets each macro's read word directly, to a random word that
differs from every word stored in that macro. It stands for the word that
step 0 leaves. Because it differs from the stored words, a capture that
read or wrote a macro would show in the ``rdata`` of a later pattern. After
BIST on a tester the stored words and the read word are all 0, so such an
access would not show there.

The simulation starts in scan mode. ``scan_mode``, ``rst_n`` and
``hresetn`` are high and ``clk_core`` and ``hclk`` low from its first
instant, ``trst_n`` is pulsed with ``tms`` high (step 3, first form), and
the read words stand in for step 0. It then runs steps 4 to 8 for every
pattern. Steps 0 to 2 and 9, which change ``scan_mode``, ``rst_n`` and the
clocks, are not simulated, and neither is the second form of step 3, which
the shift simulation uses.

Clock gating
------------

Release 1.2 has the function of release 1.1 and stops the clock of registers
while they hold. ASAP7's flops have no enable, so in 1.1 every held register
reloaded itself through a mux on every edge, and every flop was clocked in
every cycle. In 1.2 the registers that load on one condition are grouped
behind one clock gate (``saq_clock_gate``, the kit's ``ICGx1_ASAP7_75t_L``
with its test enable), with at least about 16 flops behind a gate so that the
gate saves more than it costs. The enable is the condition on which the group
loaded in 1.1, or a cheaper superset of it. Where it is exactly that
condition the mux is gone, and the gate alone holds the value. A register
that ran free although its inputs change only at known events (the activity
tree's partial sums, the rate controller's candidate sets, the broadcast
copies, the predictor's read bus) is gated by those events.

Registers that load in every cycle keep the free clock. These are the lane
pipelines, the tag pipelines of the dispatch and the gather, the record's
output stage, the rate target's input register, the synchronizers and the
small control registers that form the enables.

Nothing seen at a port changes, the 4,106-cycle record interval included.
The scan content and the chain order do change, so ``ID`` and the TAP
IDCODE carry release 1.2's values (``interface.rst``, Releases), and a
tester cannot load a 1.1 pattern set into a 1.2 part by mistake.

Groups
~~~~~~

The table lists every gate added in 1.2. The eight SRAM gates of 1.1 stay as
they were. Flops are counted as register bits of the RTL. The last column is
the share of clock edges on which the gate is open on the sustained workload,
from the schedule of one 4,106-cycle superblock at 8 lanes: 512 beats, 64
8x8 blocks, 16 16x16 blocks and one broadcast. Every gate is on clk_core
unless another clock is named, and "reset" in an enable means the gate's own
domain's reset (see Resets below).

.. list-table::
   :header-rows: 1
   :widths: 22 28 8 32 10

   * - gate
     - registers
     - flops
     - enable
     - open
   * - ``u_intake.u_row_gate``
     - ``half_row``, ``half_tag``, ``half_value``
     - 111
     - a beat leaves the input register for the row transform (``issue``),
       or reset
     - 1/8
   * - ``u_intake.u_sums_gate``
     - ``column_sum``, ``column_tag``
     - 1,156
     - a transformed row enters the column sums (``half_valid``), or reset
     - 1/8
   * - ``u_intake.u_next_gate``
     - ``next_mag``, ``next_tag``
     - 836
     - a finished block moves into the next buffer (``move``), or reset
     - 1/64
   * - ``u_intake.u_partial_a_gate``
     - ``partial_a``
     - 240
     - the cycle after a move (``activity_valid_a``), or reset
     - 1/64
   * - ``u_intake.u_partial_b_gate``
     - ``partial_b``
     - 68
     - the cycle after that (``activity_valid_b``), or reset
     - 1/64
   * - ``u_intake.u_next_activity_gate``
     - ``next_activity``
     - 19
     - the block's activity is summed (``activity_done``), or reset
     - 1/64
   * - ``u_intake.u_head_gate``
     - ``head_mag``, ``head_tag``, ``head_activity``
     - 855
     - the next block moves up to the head (``shift``), or reset
     - 1/64
   * - ``u_dispatch.u_position_gate``
     - ``coef``, ``coef_hot``
     - 76
     - work items are issued (``issue_fire``), or reset
     - 4,096/4,106
   * - ``u_dispatch.u_pop_gate``
     - ``pop_activity``, ``sb_padded``
     - 20
     - the head block is popped (``blk_pop``), or reset
     - 1/64
   * - ``u_dispatch.u_superblock_gate``
     - ``sb_index``, ``sb_sof``, ``sb_activity``
     - 39
     - a superblock starts, the cycle after a pop (``pop_taken``), or reset
     - 65/4,106
   * - ``u_lane[i].u.u_quantizer_gate``, 8 gates
     - ``quant_q``, ``lambda_q``
     - 8 x 42
     - the lane's broadcast copy is loaded (``pair_valid``)
     - 1/4,106
   * - ``u_gather.g_segment[s].g_set[k].u_sum_gate``, 16 gates
     - ``cost_sum``, ``dist_sum``, ``rate_sum`` of one segment and set
     - 16 x 86
     - the set takes a lane result for the segment or clears (``low_take``,
       ``high_take``, ``clear``)
     - 1/2
   * - ``u_gather.u_finished_block_gate``
     - ``block_index``, ``cost_set``, ``done_set``
     - 52
     - a block's last result (``done_q[5]``)
     - 16/4,106
   * - ``u_decision.u_compare_gate``
     - ``pair_less``, ``band_above``, ``band_below``, ``s7_block``
     - 48
     - a block's sums are complete (``block_done``)
     - 16/4,106
   * - ``u_decision.u_choice_gate``
     - ``s8_block``, ``s8_segment``, ``s8_rate``, ``s8_dist``, ``s8_action``
     - 60
     - stage 7 holds a block (``s7_valid``)
     - 16/4,106
   * - ``u_decision.u_block_gate``
     - ``bits_sum``, ``dist_sum``, ``segments``, ``predicted``
     - 117
     - stage 8 holds a block (``s8_valid``)
     - 16/4,106
   * - ``u_decision.u_first_block_gate``
     - ``delta``, ``base_q``, ``sof``, ``index``
     - 69
     - stage 8 holds block 0
     - 1/4,106
   * - ``u_decision.u_last_block_gate``
     - ``activity``, ``padded``, ``action``
     - 29
     - stage 8 holds block 15
     - 1/4,106
   * - ``u_ratectl.u_target_gate``
     - ``target_sb``
     - 32
     - the superblock's last work item is issued (``sb_last``)
     - 1/4,106
   * - ``u_ratectl.u_next_configuration_gate``
     - ``cfg_new``
     - 209
     - a commit is taken at ``pix_sof`` (``cfg_take``), or reset
     - once per commit
   * - ``u_ratectl.u_run_configuration_gate``
     - ``cfg_run``
     - 209
     - the restart set is broadcast (``fire`` with ``take_restart``), or
       reset
     - once per commit
   * - ``u_ratectl.u_restart_gate``
     - ``new_deltas``, ``new_index``
     - 112
     - reset, and three edges after it or after ``cfg_take``
       (``new_settle`` below 3)
     - 0 inside a frame
   * - ``u_ratectl.u_candidate_gate``
     - ``band_high``, ``band_low``, ``up_deltas``, ``down_deltas``,
       ``hold_index``, ``up_index``, ``down_index``
     - 355
     - reset, three edges after it or after a broadcast (``run_settle``
       below 3), and the cycle after ``sb_last`` (``target_loaded``)
     - 4/4,106
   * - ``u_ratectl.u_delta_gate``
     - ``deltas``
     - 48
     - a broadcast (``fire``), or reset
     - 1/4,106
   * - ``u_ratectl.u_chosen_gate``
     - ``chosen_index``, ``chosen_lambda``
     - 80
     - a broadcast (``fire``)
     - 1/4,106
   * - ``u_ratectl.g_pair[k].u_copy_gate``, 4 gates
     - ``copy_index``, ``copy_lambda``
     - 4 x 32
     - the cycle after ``fire`` (``broadcast``)
     - 1/4,106
   * - ``u_ratectl.g_pair[k].u_pair_gate``, 4 gates
     - ``pair_quant``, ``pair_lambda``
     - 4 x 68
     - the copy has loaded (``copy_valid[k]``)
     - 1/4,106
   * - ``u_predictor.u_pending_gate``
     - ``pend_data``, ``pend_index``
     - 140
     - a superblock's word is complete (``word_valid``)
     - 1/4,106
   * - ``u_predictor.u_frame_gate``
     - ``read_index``, ``read_sel``, ``frame_w``, ``frame_h``,
       ``frame_size``, ``frame_count``
     - 60
     - ``sb_start``, ``read_step``, the cycle after a frame start
       (``size_step``), or reset
     - 2/4,106
   * - ``u_predictor.g_pair[p].u_pair_gate``, 4 gates
     - one register of the read bus's first stage (``pair_seg``)
     - 4 x 48
     - the pair's bank read registers or ``read_sel`` loaded at the last
       edge, reset and one edge after
     - about 2/4,106
   * - ``u_predictor.u_previous_gate``
     - ``prev_seg``
     - 48
     - a first-stage register loaded at the last edge (``pair_loaded``),
       reset and two edges after
     - about 3/4,106
   * - ``u_predictor.u_bank[b].u_bank.u_port_gate``, 8 gates
     - ``wdata_q``, ``we_q``, ``addr_q``, ``bist_we_q``, ``bist_addr_q``,
       ``bist_data_q``
     - 8 x 147
     - ``port_active`` (``write_step``, ``read_step``, the cycle after a new
       pending word, or a BIST run), or reset
     - 3/4,106
   * - ``u_predictor.u_bank[b].u_bank.u_read_data_gate``, 8 gates
     - ``rdata``
     - 8 x 128
     - the bank's macro access is done (``access_done``)
     - 2 in 8 superblocks
   * - ``u_stats.u_sums_gate``
     - ``bits_sum``, ``dist_sum``, ``activity_sum``, ``count``
     - 108
     - a word is complete, a frame starts, or reset
     - 1/4,106
   * - ``u_stats.u_snapshot_gate``
     - ``stat_bits``, ``stat_dist``, ``stat_activity``, ``stat_count``
     - 108
     - a frame starts (``sb_start`` with ``sb_sof``) with ``stat_busy``
       low, never on reset
     - once a frame
   * - ``u_record.u_spare_gate``
     - ``spare_data``
     - 128
     - a record is pushed (``rec_push``)
     - 1/4,106
   * - ``u_cdc.u_pending_gate``
     - ``cfg_pend``
     - 209
     - first cycle of the synchronized commit request (``capture``), or
       reset
     - once per commit
   * - ``u_cdc.u_hold_gate``, hclk
     - ``hold``
     - 209
     - a commit raises its request (``launch``), or a commit is wanted
       while the core is in reset (``word_load``), never on reset
     - once per commit
   * - ``u_cdc.u_statistics_gate``, hclk
     - ``bus_stat_bits``, ``bus_stat_dist``, ``bus_stat_activity``,
       ``bus_stat_count``, ``bus_stat_sequence``
     - 124
     - first cycle of the synchronized statistics request
       (``stat_capture``), or reset
     - once a frame
   * - ``u_ahb.u_quantizer_frame_gate``, hclk
     - ``QCFG`` and ``FRAME`` shadows
     - 25
     - a write to either, or reset
     - per write
   * - ``u_ahb.u_lambda_gate``, hclk
     - ``LAMBDA`` shadow
     - 16
     - a write to it, or reset
     - per write
   * - ``u_ahb.u_band_gate``, hclk
     - ``BAND`` shadow
     - 24
     - a write to it, or reset
     - per write
   * - ``u_ahb.g_segment[s].u_segment_gate``, hclk, 8 gates
     - ``SEG<s>`` shadow
     - 8 x 18
     - a write to it, or reset
     - per write
   * - ``u_ahb.u_read_data_gate``, hclk
     - ``hrdata``
     - 32
     - a read's address phase is accepted, or reset
     - per read

That makes 96 gates, 82 on clk_core and 14 on hclk, and with the eight SRAM
gates the synthesized netlist has 104. The shares by unit are:

=====================================  ======  ======  =====
unit                                   flops   gated   share
=====================================  ======  ======  =====
intake (``u_intake``)                  3,391   3,285   97%
lanes, all eight (``u_lane``)          3,016   336     11%
predictor and banks (``u_predictor``)  2,758   2,640   96%
gather (``u_gather``)                  1,559   1,428   92%
rate controller (``u_ratectl``)        1,493   1,445   97%
configuration crossing (``u_cdc``)     578     542     94%
decision (``u_decision``)              398     323     81%
record (``u_record``)                  260     128     49%
AHB slave (``u_ahb``)                  253     241     95%
statistics (``u_stats``)               217     216     100%
dispatch (``u_dispatch``)              175     135     77%
TAP, BIST and reset synchronizer       77      0       0%
total                                  14,175  10,719  76%
=====================================  ======  ======  =====

Synthesis removes 69 of these bits, which nothing reads at 8 lanes: the
``delta_init`` field of ``cfg_run`` (48), which only the removed mux read,
the gather's lane offsets (18) and the dispatch's offset (3). That leaves
14,106 flops, 1.1's 14,092 and 14 new flops that carry enables, with 10,671
of them gated, again 76%. The target is at least 65%. About 3,200 flops must
load in every cycle, so about 77% is the most that gating can reach. Of the
3,435 ungated flops of the netlist, 2,680 are the lanes' pipelines. The others are the
record's output stage and the intake's input register (see Port registers),
the decision's two band margins (70 flops, which follow the rate
controller's band edges in every cycle), the gather's and dispatch's tag
pipelines, synchronizers, the TAP, the BIST controller and the bank's BIST
expect pipeline, and control flops too few for a gate.

Enables and their timing
~~~~~~~~~~~~~~~~~~~~~~~~

A gate holds its enable in a latch that is open while the clock is low, so
the enable must settle before the rising edge at the gate's clock pin, and
that pin runs early by the gate's delay (see Clock trees below). At SS the
budget of an enable, from the clock pin of the register that launches it,
is:

=====================================  ======  ==============================================
item                                   ps      source
=====================================  ======  ==============================================
clk_core period                        909
setup uncertainty                      -30     the clock targets
gate setup                             -57     kit table, 80 ps enable edge, 40 ps clock edge
gate lead, ``ICGx1`` into 16 flops     -75     worked figure below
budget                                 747
=====================================  ======  ==============================================

5% OCV on the clock paths below the point where the launching register's
clock and the gate's clock part takes a few ps more. A gate over a large
group drives clock buffers, and its lead is then its own delay plus theirs,
about 150 ps at SS for the groups of several hundred flops, which leaves
about 670 ps. On hclk the same sum leaves about 2.3 ns, and 1.3 ns for an
enable that takes an AHB input, which arrives 1.0 ns into the cycle.

No enable has to be computed a cycle early. Every enable is a register, or a
decode of a few registers ORed with the domain's reset, except that of
``hrdata``, which takes the AHB inputs (see Port registers). The latest is
that of the intake's head buffer (``shift``, through ``blk_pop``), which takes
``run_fire``, the late part of the dispatch's ``issue_fire``, through up to
three more gates, on the budget of about 670 ps of a gate over 855 flops. In
sign-off run R9 its gating check at SS has +191 ps of slack, from
``u_dispatch.coef[0]``.
The longest wire is that of ``port_active``, an OR of four registers, one of
them in the BIST controller at the west end, which runs to the eight bank
channels along the SRAM row, so placement must confirm it. Some enables are
the event of the previous cycle, registered (``pop_taken``,
``target_loaded``, ``size_step``, ``word_loaded``, ``rdata_loaded``,
``select_loaded``, ``pair_loaded``). They gate a register that follows its
inputs one cycle after those inputs load.

The gate's hold check gains what its setup loses. An enable launched at an
edge changes at least one clock-to-output after that edge reaches the flops,
and the gate's own pin saw it a lead earlier. The gating checks (enable
setup and hold at every gate) are timed in every mode and corner, and repair
treats them like any other endpoint.

Clock trees
~~~~~~~~~~~

A gate's clock pin runs early by the delay from it to its flops, because the
tree builder balances the flops behind each gate against the ungated flops
and the SRAM clock pins (see Clock trees and repair), and the gate's enable
pays for that lead.

As a worked figure, take an ``ICGx1`` with 16 flops behind it. Their clock
pins load it with 16 x 0.46 fF = 7.4 fF, and about 28 um of clock wire at
0.145 fF/um adds 4.1 fF, so 11.5 fF in all. From a 40 ps clock edge at SS the
kit's table gives a rising delay of 75 ps, with a 136 ps edge at the flops.
That edge is too slow. At TT the same gate gives an 88 ps edge (a delay of
50 ps), and sign-off holds the slew at ASAP7 clock pins to 60 ps there. Every
gate therefore drives its flops through at least one clock buffer, and a
larger group has a subtree of buffers below its gate, whose whole delay is
the lead (about 85 ps at SS for a group of 86 flops). The lead in the enable
budget above is that of the gate with its buffers, and the 75 ps of the bare
``ICGx1`` stand there as a worked figure.

Resets
~~~~~~

The datapath and the hclk registers reset synchronously, so a reset needs
clock edges at them. A gate with registers that reset behind it is therefore
held open while its own domain's reset is asserted. A gate on clk_core opens
on the synchronized core reset (the unit's ``rst_n`` input, which
``u_rst_sync`` drives), and a gate on hclk opens on ``hresetn``. The groups
table shows which enables take the reset. No enable takes the reset of
another domain. A core reset must leave the hclk side alone, and ``rst_n`` in
an hclk enable would be an unsynchronized crossing besides. An hclk gate
can't rely on the core reset either. Take the statistics registers after set
2 has arrived, with ``hresetn`` low for five hclk edges and ``rst_n`` high.
Were their gate opened only by the synchronized statistics request and the
core reset, the ``bus_stat_*`` registers would get no edge, and ``STAT_*``
would still read set 2 after ``hresetn``.

A group without a reset whose value must outlast the reset is not opened by
it. The statistics snapshot (``u_stats.stat_*``) may be crossing to hclk
when ``rst_n`` falls, and the configuration crossing's ``hold`` may be
crossing when ``hresetn`` falls (see Crossings). Other groups without a
reset hold data that a reset register qualifies and that is loaded again
before it is read, so whether the reset opens their gate does not matter.

Registers without a reset that are loaded from reset registers need edges
after the reset, as many as their pipeline is deep, and a short core reset
gives only two. ``rst_n`` clears both synchronizer stages at once, and the
core reset stays asserted until the second stage has taken a 1, so a pulse
on ``rst_n`` shorter than a clk_core cycle is seen at exactly two edges.
Each such group keeps its gate open after the reset until its pipeline has
settled. In the rate controller this concerns the restart set
(``new_deltas`` and ``new_index``, from ``cfg_new``) and the candidate sets
with the band edges (from ``cfg_run`` and ``deltas``). Their gates open on
the settle counters ``new_settle`` and ``run_settle``, which the core reset
clears and which then count up to 3, so each gate stays open for three edges
after the reset, and after every ``cfg_take`` or broadcast. The restart set
after a sub-cycle reset, with e1 and e2 the two edges in reset, goes as
follows:

=====  ==========  ============  ====================  =========================  ===============
edge   core reset  ``cfg_new``   ``new_deltas``        ``new_index``              restart gate
=====  ==========  ============  ====================  =========================  ===============
e1     asserted    reset values  old configuration's   old configuration's        open, reset
e2     asserted    reset values  reset values          old deltas on reset base   open, reset
e3                 reset values  reset values          reset values               open, settle 0
e4                 reset values  reset values          reset values               open, settle 1
e5                 reset values  reset values          reset values               open, settle 2
e6                 reset values  reset values          reset values               closed
=====  ==========  ============  ====================  =========================  ===============

Had the gate opened only on the reset and on configuration events,
``new_index`` would keep its value of e2, and the next superblock would be
quantized with indices built from the old configuration's deltas while its
record reports the reset configuration. The broadcast cannot take the set
too early, because it waits for both counters to reach 3. The bench
``tb/gating_tb.sv`` (run ``short_reset``) streams a superblock straight
after such a reset.

The same holds one stage down, where a register without a reset follows
another one a cycle later. The predictor's read bus loads only in the cycle
after the stage before it loaded (``rdata_loaded``, ``select_loaded``,
``pair_loaded``). A bank's read register can still load at the first reset
edge, from an access in the cycle before, so these flags reset to 1 and the
bus follows that load. No port sees that reset value, because the core reset
clears ``prev_valid`` and the first read after it loads the bus again, so a
change of it is not observable. The banks' port registers follow the BIST
controller's reset registers at a depth of one edge and settle within the
two edges of a short reset, so their gate opens on the reset alone.

No enable depends on a value that is unknown after reset. Every enable is a
decode of registers that reset, or is qualified by one (``s8_valid`` for the
decision's block decodes), ORed with its domain's reset where the group
needs it.

Port registers
~~~~~~~~~~~~~~

Registers loaded by an input port's handshake on clk_core keep their
load-enable mux and stay on the free clock, so that the port budgets are not
cut by a gate's setup and lead. These are the intake's input register
(``beat_data`` and ``beat_sof``, loaded while ``pix_ready`` is high, with
``beat_valid`` taking ``pix_valid``) and the record's output stage
(``rec_data`` and ``rec_valid``, which ``rec_ready`` reloads). As an enable,
``pix_valid`` would have 909 - 320 - 30 = 559 ps and ``rec_ready`` only
909 - 455 - 30 = 424 ps, before the gate's setup and a lead of 75 ps or
more. Through the mux each needs one level of logic in front of the flop.

On hclk the AHB budget leaves room for a gate. ``hrdata`` is gated on the
accepted address phase of a read, so its enable takes ``hsel``, ``htrans``,
``hready`` and ``hwrite``, and it still has about 1.3 ns. Every hclk enable
except that of ``hold`` takes ``hresetn``, which is timed like an AHB input.

Crossings
~~~~~~~~~

The two qualified crossings keep their schemes. A gated register that holds
data for a crossing still holds it for as long as the handshake needs, and a
register loaded on a synchronized request is gated by that request.

===========================  ========  =====  ====================================================
register                     clock     flops  gate and enable
===========================  ========  =====  ====================================================
``u_cdc.hold``               hclk      209    ``u_hold_gate``, on ``launch``, the edge that raises
                                              the commit request, or on ``word_load`` while the
                                              core is in reset, never on ``hresetn``
``u_cdc.cfg_pend``           clk_core  209    ``u_pending_gate``, on ``capture``, the first cycle
                                              of the synchronized commit request, or the core
                                              reset
``u_stats.stat_*``           clk_core  108    ``u_snapshot_gate``, on a frame start with
                                              ``stat_busy`` low, two cycles before the statistics
                                              request rises, never on the core reset
``u_cdc.bus_stat_*``         hclk      124    ``u_statistics_gate``, on ``stat_capture``, the
                                              first cycle of the synchronized statistics
                                              request, or ``hresetn``
===========================  ========  =====  ====================================================

``hold`` is not opened by ``hresetn``. It has no reset and is loaded for
every commit, at ``launch`` or at ``word_load``, so its gate needs no reset
term, and ``hold`` never changes while the request is up. The bounds of both
crossings (909 ps and 1.818 ns, see Clocks, resets and modes) stand as they
were. The status bits, the commit request and acknowledge and the BIST start
pass their synchronizers on the free clock.

Test modes
~~~~~~~~~~

``scan_en`` drives every gate's test enable, so in scan shift every gate is
open and every chain register sees ``tck``. The SRAM gates were opened the
same way in 1.1, with the macro enable held low so that shift leaves the
contents alone. In capture ``scan_en`` is 0, and every gate follows its
functional enable on the capture pulse (see Scan capture).

In mbist ``scan_en`` is 0 and the gates follow their enables. The BIST
controller stays on the free clock, and each bank keeps its own gating. The
SRAM gate opens for each BIST operation as for a functional access, and the
bank's port gate is held open by ``bist_active`` for the whole run, so the
BIST controls reach the macro pins in every cycle as in 1.1.

Expected power
~~~~~~~~~~~~~~

Release 1.1 took 33.0 mW of logic on the sustained workload (run R6, at TT):
8.5 mW in the clock tree, 20.1 mW in flops and 4.4 mW in other cells. Nearly
all of a flop's power is drawn by its clock pin. In R6 a flop that holds
takes 1.31 uW and one that loads in every cycle 1.4 to 1.9 uW, against
0.08 uW of leakage. The leaves of the clk_core tree, the last buffers and
their nets to 13,430 flops, take 7.3 mW of the 8.5 mW, or 0.54 uW a flop.
The rest is the trunk, which gating leaves running.

A gated flop saves both for every edge on which its gate is closed. We take
each gated register's own power from R6's power by instance and scale it by
the closed share of the table above. For the clock leaves we take 0.54 uW a
flop on clk_core and 0.19 uW on hclk.

======================================  ======  =====  =================  ==================
units                                   flops   open   flops saved (mW)   leaves saved (mW)
======================================  ======  =====  =================  ==================
intake                                  3,285   5.8%   4.09               1.67
predictor and banks                     2,640   0.0%   3.55               1.43
rate controller                         1,397   0.0%   1.90               0.76
gather                                  1,428   48%    1.07               0.40
decision, statistics, record, dispatch  802     9.7%   0.99               0.39
configuration crossing and AHB slave    783     0.0%   0.57               0.23
lanes                                   336     0.0%   0.46               0.18
total                                   10,671  9.0%   12.63              5.06
======================================  ======  =====  =================  ==================

The flops count as synthesized. A closed gate still costs its clock pin. R6's
SRAM gates, closed nearly all the time, take 0.42 uW each, and the pin adds
about 1.1 uW to the leaf that feeds it, so the 96 new gates cost about 0.15
mW. The removed muxes held still and drew little, so the other cells stay at
4.4 mW. The estimate is therefore 33.0 - 12.6 - 5.1 + 0.15 = 15.5 mW of
logic, against a target of at most 25 mW (sign-off's ``power_mw`` less
``macro_power_mw``). Should the rebuilt tree's gated leaves save only half of
what 1.1's leaves cost, the figure is still about 18 mW.

The estimate assumes that the new tree's leaves cost what 1.1's did for each
flop, it counts nothing for data that changes at the pins of closed flops,
and it takes the open shares from the schedule rather than from the run,
which also holds reset, configuration and the filling of the pipeline.
Sign-off run R9 measured the routed 1.2 design on the same workload with the
same annotation at 16.46 mW of logic: 4.01 mW in the clock tree, 7.72 mW in
flops and 4.72 mW in other cells (``runs/gating.rst`` has the table by
unit). The flops and the tree came out close to the estimate, and the other
cells 0.3 mW above 1.1's, mostly in the gather.

Memory BIST
-----------

A TAP instruction starts March C- on all eight SRAMs at once, at clk_core::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

with all-zero and all-one words, one operation a cycle, so 2,560 cycles and
the pipeline of the bank registers. The BIST controls are registered again at
the entry of each bank, so that their fanout stays inside the bank. A run is
counted from the start request, the rising tck edge that enters Update-DR.
``pix_ready`` falls four or five clk_core cycles after it, once the request
has passed its synchronizer, and stays low for 2,569 cycles, so it is high
again 2,573 cycles after the request (2,574 where the synchronizer takes the
request a cycle late). The run takes those 2,573 cycles. While it runs ``pix_ready`` is low, the
functional SRAM accesses are dropped, and ``prev_valid`` is cleared. The
superblocks already in the pipeline finish and their records leave. When it
ends, every word is zero, ``done`` is set and ``fail`` tells whether any read
differed. Both stay until the next run or a core reset, and read through the
TAP and the ``STATUS`` register.

Floorplan
---------

The outline is sized at 52% starting utilization, which is standard-cell and
macro area over core area at the floorplan, and about 1.2:1, wide east-west.
After rounding to the grid the utilization must lie between 51.5% and 52.5%
and the aspect between 1.15 and 1.25. The die adds a 2.16 um margin on each
side. ``flow/floorplan.tcl`` holds the outline as fixed numbers, so a later
change of synthesis moves the utilization and not the outline. A change that
takes the starting utilization out of its window sizes the outline again in
the same change, with the abstract that follows from it. The present outline
was sized for release 1.4, because the clock gating of 1.2 took about 4% of
the cell area out and the 1.3 netlist started at 49.74% of the old core.

Rows (0.27 um) and M4 tracks (0.048 um) line up every 2.16 um, which is 8 rows
and 45 tracks, and placement sites are 0.054 um wide. The core's lower-left
corner and its height sit on that step, and its width on the site grid. The
height is the SRAM's 312 rows (84.24 um) plus whole steps. An SRAM flush with
the north edge then has its pins on M4 tracks and its lower edge 0.24 um above
a row boundary, clear of the rails. We take 48 steps, the count that brings
the aspect nearest 1.2 (47 give 1.216 and 49 give 1.161), and the width that
gives 52% at that height, to the nearest site.

Two measures of the starting utilization are in use. The outline is sized on
the cell area that ``flow/floorplan.tcl`` measures, which is the synthesized
netlist before the flow inserts tie cells. ``make check-floorplan`` holds the
window on the floorplan DEF, where the tie cells count as well (fill, decap
and tap cells do not), so it reads a little higher.

===========================  ===============================  ===============================================
item                         value                            derivation
===========================  ===============================  ===============================================
standard cells               10,578.5 um2                     1.3 netlist before tie cells, as FLW-0702 gave
                                                              it in the 1.3 release run R14 (49.74% of the
                                                              old core)
SRAM                         11,235.8 um2                     8 x 16.72 x 84.0 um
core height                  187.92 um                        312 + 48 x 8 = 696 rows
core width                   223.236 um                       21,814.3 um2 / (0.52 x 187.92 um) = 223.24 um,
                                                              which is 4,134 sites of 0.054 um
core                         223.236 x 187.92 um at           41,950.5 um2, 52.00%
                             (2.16, 2.16)
die                          227.556 x 192.24 um              43,745 um2, against the goal of at most
                                                              44,000 um2
aspect                       1.188                            window 1.15 to 1.25
===========================  ===============================  ===============================================

``flow/floorplan.tcl`` reports its measure at each run. FLW-0702 gives the
cell and SRAM area and the utilization in the frozen outline, and FLW-0704
gives the width that the sizing rule would choose for the netlist at hand.
The 1.4 netlist differs from 1.3's only in the two ID constants. It measures
10,587.7 um2 of cells, 52.02% of the core, and the rule would choose
223.344 um for it, two sites wider. On the 1.4 floorplan
``make check-floorplan`` reads 52.04%, inside the window, so the outline
stays. The figures of the 1.4 layout in this section come from its run
record (``runs/outline_1.4.rst``).

Placement, the clock trees and repair add cells to the start.
``make check-floorplan`` holds the routed layout to at most 56% on the same
measure, which is the start on the 1.4 layout plus the following terms.

============================  ============  ==================================================
term                          points        basis
============================  ============  ==================================================
floorplan                     52.04         ``make check-floorplan`` on the 1.4 floorplan
placement                     about 1.2     scan swap and repair, 53.20% placed
clock trees                   about 0.32    857 clock cells, 134.7 um2, in a trial on the 1.5
                                            placement
hold repair                   at most 0.52  the 3,000 hold buffers allowed, 0.073 um2 each
setup repair and sizing       about 1.9     margin
routed bound                  56
============================  ============  ==================================================

The margin is left for setup repair and cell sizing. For scale, the
clock-tree stage of the first 1.4 layout took the utilization from 53.20% to
54.39%, which is 1.2 points for the trees, 2,178 hold buffers and that stage's
repair together. We expect about 55% on the routed layout, and the run record
gives the measured figure.

SRAM row
~~~~~~~~

The eight SRAMs (16.72 x 84 um, from the kit's LEF of ``fakeram_256x128``)
stand along the north edge in four pin-facing pairs. The west SRAM of a pair
is mirrored (MY) so that its pins face east, the east one is not (R0), and the
10 um channel between them holds both banks' registers, clock gate and hold
buffers. Each SRAM has a halo of 1 um at its sides and 2.16 um above and
below, so a pair takes 2 x 16.72 + 10 + 2 x 1 = 45.44 um. The pairs are
packed against the east end, near the predictor, and each SRAM is placed on
the site grid, rounded west.

====  ===================  ===================  ===================
pair  west SRAM, MY (um)   channel (um)         east SRAM, R0 (um)
====  ===================  ===================  ===================
0     45.576 to 62.296     62.296 to 72.306     72.306 to 89.026
1     91.044 to 107.764    107.764 to 117.774   117.774 to 134.494
2     136.458 to 153.178   153.178 to 163.188   163.188 to 179.908
3     181.926 to 198.646   198.646 to 208.656   208.656 to 225.376
====  ===================  ===================  ===================

The row runs from y = 106.08 um to the core's north edge at 190.08 um. Its
west end leaves 43.4 um between the core's west edge and the first SRAM for
the TAP, the BIST controller and the north pins.

Logic band
~~~~~~~~~~

The logic band below the SRAM row follows the data flow from west to east:
intake, lanes 0 to 3, then gather, decision and rate controller in the
middle, lanes 4 to 7, then predictor and record. The loop logic sits between
the two halves of the lanes, so the gather and the broadcast each span half
the array. The AHB slave and configuration crossing sit at the south centre.
The band runs from the core's south edge to the SRAMs' south halo, 187.92 -
84 - 2.16 = 101.76 um. The region guides reach to 2 um below the SRAMs, and
``flow/regions.tcl`` sizes them on that height, 101.92 um. It gives each
module a column whose width follows its share of the cell area, and a guide in
the middle of that column whose width is the module's cell area at 55% over
101.92 um. The guides are therefore about 4% wider than in the 106 um band of
the earlier outline. They hold the order through global placement and are
then removed, so that repair and hold buffers are not kept out of them.

Pins and routing layers
~~~~~~~~~~~~~~~~~~~~~~~

=========================  =============  ========================================
ports                      edge           layer
=========================  =============  ========================================
``pix_*``                  west           M4, over the intake
``rec_*``                  east           M4, over the record unit
``rt_*``, ``h*``           south          M5
``clk_core``, ``rst_n``    south centre   M5
test and scan              north          M5, over the west end of the SRAM row
=========================  =============  ========================================

That is 39 pins on the north edge, 83 on the west, 130 on the east and 122
on the south, as ``make check-floorplan`` counts them. ``flow/pins.tcl`` places
them by query from the die and the SRAM row: the west and east pins spread
from the core's south edge to the SRAMs' lower edge (y = 2.16 to 106.08 um),
the south group one pin every 0.288 um with ``clk_core`` and ``rst_n`` at the
die's centre, and the north pins from the core's west edge to 1 um short of
the first SRAM. A new outline therefore keeps each pin's name, layer, edge and
order along the edge, and the pins move with the units that they serve.

Signals route on M2 to M7. The top takes a third of the M7 tracks for its
own buses: bands 4.8 um wide on a 14.4 um pitch, from x = 4.8 um, are
blocked for every wire and via of the block, its grid included, and stay
open in the abstract. Sixteen bands fit, the last from 220.8 to 225.6 um,
inside the 227.556 um die. M8 and M9 carry power only.

Power grid
----------

The package's bumps are assumed on a 50 um grid at (25 + 50i, 25 + 50j) um
from the die's lower-left corner, with 16 um pads, in columns that alternate
VDD (even i) and VSS (odd i). A bump feeds the block when its whole pad lies
on the die. That gives four columns (x = 25, 75, 125 and 175 um) of four bumps
(y = 25, 75, 125 and 175 um), since pads at x = 225 um or y = 225 um would lie
off the die or cross its edge.

==========  ======================================================================
layer       grid
==========  ======================================================================
M1, M2      rails along each row
M5          0.12 um straps on a 5.4 um pitch, also feeding the SRAMs' M4 pins,
            and straps at both row ends of each SRAM channel
M6          0.288 um straps in 2.7 um slots, shares by region
M7          0.544 um straps, a VDD and a VSS strap 4.8 um apart, centred in each
            free 9.6 um gap
M8          1.6 um straps in 2.8 um slots, shares by region
M9          five 1.6 um straps under each bump column, at x = 17.8 to 32.2,
            67.8 to 82.2, 117.8 to 132.2 and 167.8 to 182.2 um
==========  ======================================================================

The M5 straps are anchored at the core's lower-left corner, with the first
VDD strap centred 1.35 um from it, and VDD and VSS alternate 2.7 um apart.
They do not move with the SRAM pairs, and the M1 and M2 rails of a channel's
rows stop at the SRAM halos. The pattern alone therefore left some channels
with a single strap of a rail on their rows, up to 5.2 um from parts of the
rows. In release 1.3 a strong clock leaf buffer (about 20 uW) sat 3.5 um from
the only VDD strap of the east channel (banks 6 and 7). The drop along that piece of rail was
the whole rise of the block's VDD drop from 1.19% in release 1.2 (run R9) to
1.72% (run R13), as the trace in ``runs/outline_1.4.rst`` shows.

``flow/pdn.tcl`` now adds a VDD and a VSS strap on M5 within 1.5 um of both
row ends of each channel, unless the pattern already puts one there, with vias
down to M2 and up to M6. Each channel then holds three straps of each rail.
The check "channel straps" holds each point of a channel's rows within 2.7 um
of a strap of each rail that spans those rows, which is half the pitch, as in
the logic band. It runs on the floorplan in ``make check-floorplan`` and on the
routed layout in ``make check-routed``. On the 1.4 floorplan the worst reach
is 2.70 um, and on the grid without the added straps it was up to 5.24 um
(``runs/outline_1.4.rst``).
``make check-floorplan-bad`` must see the check fail on a floorplan without
the VDD straps of the west channel.

West of the first VSS column (x = 2.16 to 75 um) VSS is fed from one side
only, and so is VDD east of the last VDD column (x = 125 to 225.4 um, about
100 um, against about 105 um in the earlier outline). An even share of M6 and
M8 drops about 3% in these strips, so the slots are shared by region: three
in four go to VSS in the west strip and to VDD in the east strip, and two in
four elsewhere. The regional straps break for 2 um where their net changes.
The cut pitches are 0.34 um by 0.08 um between M6 and M7 and 0.114 um between
M8 and M9, for the deck's cut spacing.

The limit is 3% static drop per rail at 1.25 times peak power, with each
SRAM counted at 2 mW. Drop is linear in load, so sign-off holds the measured
peak to 2.4%. The integration notes leave the top the rest of the 3% above
the block's drop, so the block also holds each rail at or below the drop of
release 1.3 at 1.25 times, 12.03 mV on VDD and 10.60 mV on VSS (run R13).
The first estimate was 60 mW of logic and 16 mW of SRAM. An early drop run on
the placed design, with the bumps as sources and 95 mW (1.25 times the
estimate), is part of the placement stage (``scripts/ir_early.tcl``), and its
figures are in ``runs/``. Sign-off measures the power of the routed design on
the testbench's sustained workload and feeds the grid at the bump points of
``signoff/power_sources.toml``, which ``scripts/bumps.tcl`` writes from the
grid as built. ``scripts/ir_map.py`` scales that run's drop by 1.25 and draws
it per rail with the bumps. The run record (``runs/outline_1.4.rst``) gives
the drop of the 1.4 layout.

Clock trees and repair
----------------------

The tree builder builds the clk_core tree (13,444 flops and the eight SRAM
clock pins) and the hclk tree (609 flops), and ``flow/tck_tree.tcl`` then
builds the tck distribution. ``flow/cts.mk`` gives the builder
``-max_skew 15``, ``-no_timing`` and a ``-buf_list`` of the twelve SLVT buffer
sizes below, in place of the stock ``-sink_clustering_enable -repair_clock_nets``,
which the builder applies in any case. We name every size, because up to
release 1.4 the builder chose a family from the placement and similar layouts
came out far apart (1,558 tree buffers with 618 LVT in R13, 862 all SLVT in
R16, 1,448 with 485 LVT in R17, ``runs/outline_1.4.rst``). Skew is held to 30
ps per clock at register and SRAM clock pins, never at gate pins. The builder
aims at 15 ps, because routing adds up to about 20 ps and a builder that stops
at 30 ps leaves the gated branches, one cell deeper, late. Its timing-driven
mode is off, because it spends skew on data paths that hold repair then pays
for. On the 1.5 placement it left 2,385 hold buffers after the tree stage and
2,650 routed, against 2,097 and 2,284 without it, for the same skew. The
figures below come from the kit's Liberty (a 20 ps input edge into a lumped
load) and from a trial of this flow on the 1.5 placement, read on its routed
parasitics without derates unless placement estimates are named, and they are
estimates until the release run measures them.

Cells
~~~~~

The builder takes its own aim from the library, a 36.2 ps edge at the register
pins at SS (about 25 ps at TT, well inside the 60 ps that sign-off allows
there), and the flow sets no slew. Neither the aim nor the leaf sizes below
are settings of the flow. They are what we expect the builder's choices to
meet, and the aim sets the load that each cell may drive:

==========  =====  ========  ============  =====  =========================================
cell        input  load at   delay, 20 fF  SS/FF  level
            (fF)   aim (fF)  SS / FF (ps)
==========  =====  ========  ============  =====  =========================================
BUFx2       0.57   6.4       60.0 / 31.8   1.89   the root beside a mux, tck delay steps
BUFx3       0.68   9.5       45.1 / 24.7   1.83   the cell below a gate, small leaves
BUFx4       0.57   11.5      45.8 / 26.7   1.71   small leaves
BUFx4f      1.07   12.7      37.7 / 21.1   1.79   the cell below a gate, small leaves
BUFx5       0.68   14.7      38.6 / 22.8   1.69   leaves of ungated flops, below a gate
BUFx6f      1.30   18.7      30.0 / 17.4   1.73   gated leaves
BUFx8       0.91   22.0      33.8 / 21.0   1.61   gated and SRAM leaves, the TAP's leaves
BUFx10      1.30   27.8      29.3 / 18.3   1.60   branch points, SRAM leaves
BUFx12      1.30   31.2      30.1 / 19.2   1.56   mid levels
BUFx12f     2.53   33.8      23.3 / 14.6   1.60   the cells above the gates
BUFx16f     2.53   41.0      24.2 / 15.8   1.54   branches, tck trunk and spanned delays
BUFx24      2.54   46.9      26.9 / 18.2   1.47   the longest branches
INVx5       3.14   15.6      24.7 / 14.4   1.71   ahead of ``u_tap.tdo`` only
ICGx1 (L)   2.21   2.8       116.0 / 54.2  2.14   clock gate (``saq_clock_gate``)
AO22x2      0.59   6.1       62.7 / 33.3   1.88   scan clock mux (``saq_clock_mux``)
==========  =====  ========  ============  =====  =========================================

Every cell that the flow inserts on a clock net is ``_ASAP7_75t_SL``, and the
clock gates stay the RTL's ``ICGx1_ASAP7_75t_L``. The RTL places the scan
clock muxes as ``AO22x2_ASAP7_75t_L``, and ``flow/gate_place.tcl`` sets both
to the SLVT cell before the tree is built. In earlier builds repair swapped
them after the tck delays had been fitted, which moved the clk_core registers
3.7 ps earlier at SS and hclk's 6.3 ps, so ``flow/tck_tree.tcl`` keeps them
from repair once tck stands. The LVT cells would put every register behind
them 3.5 to 3.7 ps later at SS, which the mean-arrival target cannot spare.
The muxes' select inverters and the reset bypass are on no clock path. A gate
reaches the aim with only 2.8 fF and a mux with 6.1 fF, so each drives exactly
one buffer. BUFx2 and BUFx3 drive only short loads, because their edge grows
by 3 to 5 ps per fF at SS. The list has no inverters, which would have to come
in pairs. Larger cells slow down less from FF to SS, and wire not at all, so a
cell that drives a long wire scales less than one that drives the next cell.

Leaves
~~~~~~

A leaf of N pins among flops of its own at D flops per 1000 um2 covers an area
of 1000 N / D um2, and its net is about 0.8 N sqrt(1000 / D) um long, as the
trial's leaves measure. Each pin then costs its clock pin (SDFHx1 at TT, 0.38
fF as the timer takes it at these edges, 0.49 fF at most) and 0.145 fF/um of
that wire. On the 1.5 placement, in 10 um tiles averaged over each unit's
flops, the lanes hold 424 flops per 1000 um2, the gather 529, the intake 674,
the decision, record and statistics 751, the rate controller 798, the
predictor and banks 851 and the configuration crossing 1,190.

==================  =========  ========  ==============  ====  =======  ============
leaf                density    per pin   cell            pins  area     edge SS / TT
==================  =========  ========  ==============  ====  =======  ============
ungated lane flops  424        0.56 fF   BUFx5           26    61 um2   36 / 25 ps
gather sum group    about 200  0.64 fF   BUFx6f          29    145 um2  36 / 25 ps
SRAM clock pin      one pin    25.5 fF   BUFx8, BUFx10   1     --       41 / 28 ps,
                                                                        34 / 24 ps
==================  =========  ========  ==============  ====  =======  ============

A gated group is thinner than its region, because groups interleave. The
gather's 16 sum gates share an area at 529 flops per 1000 um2, so one group's
86 flops lie at about 200. Its ICGx1 drives one BUFx5 (2.1 fF, 25 ps at SS),
which drives three leaves over about 40 um (9.7 fF, 29 ps), each with about 29
flops (18.6 fF, 29 ps), so the gate's lead is about 85 ps. An SRAM clock pin
is 25 fF in the Liberty view of ``fakeram_256x128``, as much as 66 flop pins,
so it is a leaf of its own, and its gate's lead is about 60 ps. The trial's
579 clk_core leaves take a median of 24 pins, with an edge at TT of 28.3 ps in
the median and 39.8 ps at worst on placement estimates.

Upper levels
~~~~~~~~~~~~

clk_core and hclk start at their scan clock muxes, which placement puts at
about (90.8, 8) um, 23 and 27 um west of the ``clk_core`` and ``hclk`` pins.
In the trial the clk_core mux drives a BUFx2 whose 50 um net (about 8.5 fF,
above its 6.4 fF at the aim, so a few ps slower) runs north to a BUFx10 at
(104.5, 58.6) um, the centre of the tree. It feeds three branches: a BUFx24
for the intake and lanes 0 to 3, a BUFx10 at the foot of channel 1 that climbs
the channel to the SRAM gates of all four channels and the BIST controller,
and a BUFx16f for lanes 4 to 7, the predictor and the record. Gates sit behind
four to seven buffers, and registers eight to ten cells below the mux. The
hclk mux drives a BUFx12f 31 um east of it (about 7 fF against 6.1 fF at the
aim), and the 609 hclk flops and the 92 buffers of their tree stay in the
configuration guide, six cells deep.

From release 1.7 the clk_core mux drives one kept BUFx16f placed 5 um from
it toward its loads (``clk_core_root``, ``flow/gate_place.tcl``), and the
builder builds the tree from that cell's output. Left to choose, the builder
put a small cell beside the mux to drive 100 to 125 um of trunk, and its
tree came out one level deeper with every branch padded to the latest, 772
and 1,241 buffers on the two parts' placements in 1.7, with a mean arrival
of 293.1 and 313.4 ps at SS. With the root the trees have 790 and 823 cells
on clock nets in 7 to 9 levels (``runs/part_4k144.rst``). Hold repair aims
at 10 ps in 1.7, in place of 15 ps, since the new trees left most of 2,809
hold buffers on ends that met hold by 10 to 15 ps.

The builder also picks its sink clusters from the placement, and after the
reset repair of 1.7 it built the 4K144 part's tree of about 1,000 leaves of
14 sinks and 1,310 buffers, where the same part had about 600 leaves of 24.
That part's tree is therefore built from BUFx12f trunk cells in clusters of
at most 30 sinks and 40 um (``flow/cts.mk``), which keeps both the count and
the mean arrival down.

Two steps end the routing stage. ``flow/power_recovery.tcl`` swaps SLVT cells
to the LVT cell of the same footprint, so no wire moves, one cell at a time
with the most slack first, on the extracted wires, under the flow's
constraints and sign-off's mbist constraints at SS (mbist leaves the BIST
select free and so times every func path too; the flow's constraints leave
scan_en free and read some lane paths up to 9 ps higher). A swap stays where
the cell, the drivers of its inputs and the cells that it drives keep 120 ps
of setup slack in the 4K120 part and 42 ps in the 4K144 part, and no setup end
within 10 ps over that margin loses any slack; otherwise it is taken back. In
the 4K144 part ``flow/hold_eco.tcl`` then buffers each end of an input path
that is still under -10 ps of hold at FF in the padded scan scenes, judged on
extracted wires, where its setup slack at SS keeps 55 ps, and routes those
nets again with every other cell locked. The routing stage reads these ends a
few ps higher than sign-off does, so the margin keeps 5 ps over the 15 ps pad.
Route-stage repair pads such ends too, but takes its padding back when another
end loses setup.

tck enters at its north pin, (2.7, 192.2) um. The TAP lies in the north-west
strip and has 53 clock pins. Its 52 rising-edge registers hang on two BUFx8
leaves of 26 pins (at most 28, about 16 fF and a 29 ps edge at SS) under a
BUFx8 root at (4.8, 185.2) um, and ``u_tap.tdo``, which clocks on the falling
edge, has a branch of its own. The trunk runs 272 um to the muxes with BUFx16f
repeaters at most 60 um apart on the straight line, five cells 54 um apart,
the last of which drives both mux inputs. Routed, each step gives 24.4 ps at
SS and 17.8 ps at FF.

Layers and spacing
~~~~~~~~~~~~~~~~~~

Upper-level nets, those that reach no register or macro clock pin, route on M4
to M6 (12 to 20 ohm/um against 36 to 46 on M2 and M3), because a branch of 50
to 120 um carries the latency of every register below it. Leaves route on M2
to M6 (about 40 um in the median). No clock net may go on M7, whose free
tracks are left to the grid and to signal detours, and before global routing
the flow gives every net of the trees its range by name (712 upper-level nets
and 583 leaves in the trial). The routed trial still has 1.2 mm of its 32.5 mm
of clock wire on M7's free tracks, on 60 nets, 49 of them below clock gates.
The router keeps the ranges only as far as it can: 27 of those nets have M7
in their global routes and the rest take it in detailed routing. None of
that wire lies in the top's bands. From release 1.6 a pass after detailed
routing (``flow/post_detail_route.tcl``) takes those nets up again: it
closes every free M7 track with temporary obstructions that keep clear of
the wire already there, reroutes the nets incrementally and removes the
obstructions. On 1.5's tree stage that left no clock net on M7 and moved
five signal nets, for about 2 ps more clk_core spread, since the wire went
to M5. ``make clock-m7`` holds the routed layout to no clock net on M7. The
builder gives the
upper half of its levels a rule of double spacing (``CTS_NDR_0``) by its own
default. In the routed trial 32 nets carry it, 1.5 mm of wire, so it costs few
tracks and halves the coupling where a change of delay moves a whole branch.

Balance
~~~~~~~

The builder balances the flops behind each gate against the ungated flops and
the SRAM clock pins, so a gate's pin runs early by its own lead, which its
enable pays (see Clock gating). Balanced the other way, three quarters of the
flops would be a gate delay late, about 55 ps past the port registers and over
the 45.5 ps of port skew that sign-off allows. An SRAM's gate is a sink of the
register tree, since the SRAMs of a separate macro tree were clocked about 300
ps after the flops. ``flow/gate_place.tcl`` moves every gate to the centroid
of its clock pins first. In the routed trial at SS the gated clk_core pins
arrive at 284.3 ps on average, the ungated ones at 282.9 ps and the SRAMs at
290.8 ps, in a band of 18.1 ps (16.7 ps at FF).

The mean clk_core arrival in func at SS may come no later than R17's. The
target is stated on sign-off's ``clock_arrival`` figure, 281.8 ps on R17, and
is judged on that figure in the run record. ``make clock-skew`` holds the same
bound in its own measure, which reads about 5 ps higher on the same layout, so
its limit is R17's 286.9 ps on the check, and its failing case sets the limit
0.1 ps under the mean that it reads on the routed layout. The check read 5.1
ps above sign-off on R17 and 7.5 ps above it (283.9 against 276.4 ps) on the
first build of this release, signed off with the same trees before the muxes
were fixed (``runs/clock_tree_1.5.rst``), so a layout that passes the check
should meet the target. The routed trial reads 284.0 ps on the check, so
sign-off should give 276 to 279 ps, 3 to 6 ps inside the target, about what
the LVT muxes would have cost.

The 5% derates of a hold check count only on the unshared part of the two
clock paths, 0.05 ps on each side for each ps. Two flops on one leaf share all
but their leaf net. Two flops behind different gates share the tree down to
the gates' common parent, which at FF leaves a median of 50 to 90 ps unshared
in the lanes, gather and rate controller and 90 to 115 ps in the intake,
dispatch, predictor and record. In the scan modes clk_core and hclk share only
the trunk, and a crossing between them, with 163 to 166 ps of its own on each
side at FF, loses about 16.4 ps.

Scan modes
~~~~~~~~~~

In shift and capture tck reaches the TAP directly and every other register
through the two muxes. A delay on tck's branch into ``u_hclk_mux`` lifts the
hclk tree to the clk_core tree, so that hclk's functional latency and the AHB
budgets stay, and a delay ahead of the TAP's root brings the TAP to the mean
of the muxed registers. The delay cells pass tck's falling edge later than its
rising edge, by about 1.5 ps a cell at SS and 0.3 ps at FF routed (1.0 to 1.5
and 0.2 ps in the kit's tables), so behind the TAP's 20 cells ``u_tap.tdo``
would come about 30 ps late at SS. Its inverter, sized INVx5, is fed by a
chain of its own from the port instead, fitted on the register's falling-edge
latency.

``flow/tck_tree.tcl`` sizes the chains on the shift scenes that
``flow/timing_modes.tcl`` loads, since the flow's own mode holds ``scan_mode``
at 0. A chain has BUFx16f pairs, two cells a trunk step apart that scale about
1.4 from FF to SS as the trunk does, and stacked BUFx2 cells of about 15 ps at
SS and 9 ps at FF that scale about 1.67. Cells load each other and the trunk,
so the script builds each candidate, measures the parts at SS and FF, fits the
two types' delays by least squares to every build so far, and keeps the best
of up to eight builds (a model from one trial chain missed by 40 to 130 ps).
The falling-edge chain starts from the rising-edge delays, 1.5 ps a cell early
at SS, which its builds correct. The flow stops (FLW-9516) if a part's best
build ends more than 5 ps from clk_core's mean at either corner
(``SAQ_TCK_BALANCE_LIMIT``). clk_core's band spans about 9 ps on either side
of its mean, so a part with a band of about 6 ps and its mean within 5 ps
stays inside it, tck spreads about 18 ps like clk_core, and 7 ps of the 25 ps
remain for what repair and routing move afterwards.

The script's mean takes the derates out of the timer's arrivals. It reads 8 to
9 ps below ``make clock-skew``'s on the same database, alike for every part,
so the offsets agree. After repair the flow reports the parts again (FLW-9518)
without a limit, and the routed check holds the 25 ps for tck as a whole,
while no check holds a part's own band. The script also stops when it reads
arrivals at under 95% of a part's pins, misses a load pin or leaves a removed
chain's cell in place. In the trial the fit took 8 BUFx2 for hclk, 2 pairs and
16 BUFx2 for the TAP, and 4 pairs and 9 BUFx2 for ``u_tap.tdo``:

================================  ===========  ===========  =============
mean less clk_core's, SS / FF     hclk         TAP          ``u_tap.tdo``
================================  ===========  ===========  =============
fitted (FLW-9509)                 -2.9 / -3.3  +1.5 / -0.6  0.0 / +3.3
after repair (FLW-9518)           -1.3 / -2.5  +6.3 / +2.0  +0.4 / +3.5
routed (``make clock-skew``)      +2.9 / -1.4  +0.1 / -3.0  -4.7 / -0.1
own band, routed                  5.7 / 5.1    2.1 / 1.8    one pin
================================  ===========  ===========  =============

The TAP column holds the 52 rising-edge registers. After repair, legalization
had spread the 16 stacked cells of their chain. Routed, every part lies inside
clk_core's band (410.3 to 428.4 ps at SS, 259.8 to 276.5 ps at FF), and tck
spreads 18.1 and 16.7 ps in shift and capture. Lifting hclk makes the launch
of ``hold`` to ``cfg_pend`` later, which favours that hold check, and the
capture of ``stat_*`` to ``bus_stat_*`` later, which costs it. At FF in shift
``hold`` is clocked at 266.0 ps against 266.4 ps at ``cfg_pend``, and
``stat_*`` at 266.5 ps against 267.3 ps at ``bus_stat_*``.

Skew ECO after routing
~~~~~~~~~~~~~~~~~~~~~~

The tree is balanced on placement estimates, and routing moves some leaves by
several ps, so a few leaves can end outside the 25 ps that tck may spread in
the scan modes. The routing stage therefore ends its detailed routing with a
skew ECO (``flow/skew_eco.tcl``, settings in ``flow/route.mk``). It extracts
the routed wires and reads every register and SRAM clock pin in the capture
scenes at SS and FF, the way ``make clock-skew`` reads them (the late
arrival, derate taken out, from the edge that clocks the pin), and groups
the pins by the driver of their net. It then moves the leaves at the edges
of the corner whose spread is larger, one change at a time, on the leaf's
driver or one of the three tree cells above it that drives eight leaves or
fewer: a BUFx2 ahead of the cell for an early leaf, or another size of the
tree's buffer family, or of the RTL's clock gate in LVT or SLVT, within two
steps of the cell's own. (Over 41 leaves, a BUFx16f that legalization moved
made them 10 ps later once routed in a trial.) A change is kept where it
raises neither the two corners' spreads over 22.5 ps in sum nor the larger
one, and lowers the sum or the reach of the leaves out of a 22.5 ps window
around each corner's middle, so that a leaf can move in while another holds
the edge, and where the registers that it moves keep
5 ps of hold and the part's setup target with 10 ps to spare, at their data
pins, at their gates' enables and on the paths that they launch, or lose
nothing where they were already below. The mean clk_core arrival at SS may
rise by 1 ps in the 4K120 part, whose mean lies inside its window, and in
the 4K144 part, whose mean lies above it, each pass ends with its mean
0.05 ps or more below where the ECO found it, by other sizes for the
drivers of the latest leaves. Each pass places the changed cells with every
other cell locked, routes their nets again, takes clock wire off M7 as the
stage does, and measures again; four passes run. A new BUFx2 is judged by
the delay of the tck chains' BUFx2 cells times 1.4 in the first pass, and by
the routed delay of the first pass's new cells after it.

Hold buffers
~~~~~~~~~~~~

Repair pads hold to a 15 ps margin with LVT BUFx2 and BUFx4 cells, and a BUFx2
gives about 13.5 ps at FF, taken 5% early. A direct link on one leaf, QN to
the next flop's SI, has the clock to QN taken 5% early less SI's hold time
(6.8 ps) and the 8 ps uncertainty. By the kit's tables at FF with a 20 ps
clock edge that is 13.5 ps when QN drives 0.72 fF and 16.3 ps at 1.44 fF, so
the load on QN decides. In the routed trial repair padded nearly every
one-leaf link under 1.45 fF, 60% of those at 1.45 to 1.55 fF and almost none
above 1.65 fF, its estimates of the short wire and the leaf's skew running
about 1.6 ps tighter than the tables. The stitch of the 1.5 placement has 548
links under 1.55 fF, which is the SI pin (0.68 fF), one small input such as an
INVx1's (0.71 fF) and a micron of wire. About 1,000 links lie in the 1 ps
around that cut, and 0.1 ps there moves the count by about 120.

A link between two leaves is longer (18 um in the median) and has about 26.5
ps on the tables, but it loses the skew between its leaves (within 10 ps) and
about 7.5 ps of derates on 75 ps unshared. It is padded when its table figure
less its skew is under about 24 ps, as 200 of the 570 are, with about 25 more
for each ps of cut. A chain's first link is timed from ``scan_in`` with its
minimum delay lowered by 10 ps, and its flop's clock is late by 5% of about
267 ps, so its own path must give about 53 ps, three or four buffers. Port
inputs meet the same demand with D's hold (5.6 ps), but the trial took more
(4.4 buffers on each ``pix_data`` register input, 5.6 on each ``rt_target``
one), so we carry its rates rather than derive them.

A ``cfg_pend`` bit's path is the clock to QN of ``hold`` and a NOR2, about 40
ps at FF and 38 ps taken early, against the margin, the uncertainty, the 16.4
ps of derates and D's hold, 45 ps. With the two registers level each bit is
about 7 ps short and takes one buffer, and each ps that ``cfg_pend`` runs
later adds about 0.07 buffer a bit. A ``bus_stat_*`` bit has the same sum, but
the ``stat_*`` registers sit with the statistics, away from the crossing, and
about half the bits have enough wire of their own.

==============================  ============  =====  =====  ========  =========  =====================================
class                           width         R17    trial  expected  tolerance  basis of the expected count
==============================  ============  =====  =====  ========  =========  =====================================
scan link, one leaf             13,452 links  290    525    550       120        548 under 1.55 fF, cut moved 0.1 ps
scan link, two leaves           570 links     480    199    200       50         200 under 24 ps, cut moved 2 ps
scan link, first                16 chains     26     47     48        15         three a chain, one a chain either way
register to register                          356    289    290       150        not derived (see below)
``hold`` to ``cfg_pend``        209 bits      389    198    210       80         one a bit, hclk moved 5 ps at FF
``stat_*`` to ``bus_stat_*``    124 bits      70     81     80        30         half the bits, hclk moved 5 ps at FF
synchronizer inputs             16 stages     22     30     30        10         R17 and two trials, their spread
port input ``pix_data``         80 bits       346    409    410       60         4.4 a register input, R17's spread
other port inputs               90 bits       333    412    410       60         the trial's rates, R17's spread
SRAM input                      8 banks       21     38     40        20         R17 and two trials, their spread
total                                         2,333  2,228  2,268     235
on scan links                                 796    771    798       130
==============================  ============  =====  =====  ========  =========  =====================================

Paths between gate groups lose 5 to 11.5 ps to the derates on 50 to 115 ps
unshared, and how many of them have less than that to spare is not measured
here, so we carry the trial's count, with the spread to R17 (356) and to an
earlier trial on the 1.5 placement (437) as tolerance. The totals add the
classes' tolerances as independent errors. The expected 2,268 lie 65 under the
2,333 allowed and the links 102 under their 900, both inside one tolerance, so
the margin is thin. Most of the doubt lies in the one-leaf links, known once
the chains are stitched, and in the paths between gates, known only after
repair.

Expected figures
~~~~~~~~~~~~~~~~

==================================  ===========  ===========  ============  =======================================
figure                              target       R17          expected      estimated from
==================================  ===========  ===========  ============  =======================================
clock power (mW)                    3.8          4.24         3.5           R17 x 3.74 / 4.51, the same trees on one
                                                                            proxy (TT, routed), 3.44 at the first
                                                                            build's sign-off
logic power (mW)                    16.3         16.61        15.8 to 16.0  12.33 to 12.46 mW besides the trees,
                                                                            15.86 at the first build's sign-off
clock cells that the flow inserts   1,000        1,448        857           trial: 711 clk_core, 92 hclk, 54 tck
mean clk_core arrival at SS (ps)    281.8        281.8        276 to 279    trial: 284.0 on the check, less 5.1
                                                                            to 7.5
clk_core spread, SS / FF (ps)       30           26.9, worst  18 / 17       trial: 18.1 and 16.7
tck spread in shift, SS / FF (ps)   25           18.9 / 27.1  18 / 17       trial: 18.1 and 16.7, clk_core's band
hold buffers, all / scan links      2,333 / 900  2,333 / 796  2,268 / 798   the table above (trial 2,228 / 771)
setup at SS, func and mbist (ps)    +90          +107.3       +93 to +100   trial: +92.9 on the flow's constraints,
                                                                            which read 7.5 under sign-off on the
                                                                            first build
drop at 1.25 times, VDD / VSS (mV)  8.51 / 7.32  8.51 / 7.32  8.3 / 7.2     R17 less about 2% for 0.7 mW of trees
==================================  ===========  ===========  ============  =======================================

The RTL wrappers' cells on clock nets (104 ``ICGx1`` and the two ``AO22x2``)
are listed by name and not counted. The 54 on tck are the TAP's two leaves and
root, five trunk cells, 8 on hclk's delay, 20 on the TAP's, 17 on the
falling-edge chain and synthesis's inverter. Setup rests on the flow's own
report, 2.9 ps over the target, until sign-off reads it. The drop was not run
on a trial and assumes that the trees' saving spreads like the rest of the
load (R17's worst nodes are a filler's rail in the east channel and bank 7's
SRAM). The run record gives the measured figures.

Repair
~~~~~~

Port budgets count from the mean clock arrival at the registers, so the
constraints are read again once the trees stand, and every repair step then
times the flow's own constraints, shift and capture
(``flow/timing_modes.tcl``), with hold repaired to a 15 ps margin at SS and
FF. In the scan scenes every input's minimum delay is lowered by 10 ps,
because the flow picks each port's reference register with both corners
loaded, and sign-off read a scan input's first link 8.4 ps tighter
(``runs/capture.rst``). Estimates come from the extraction rules of timing
sign-off, and repair aims at 80 ps of setup slack in the 4K144 part and 110
ps in the 4K120 part, whose target of +90 ps lies above 80
(``runs/hold_repair.rst``, ``runs/repair_1.7.rst``).
Before repair the chains are stitched again by leaf, in as many strips west to
east as a domain has chains, each running north to south and back. In the
trial 13,452 of the 14,022 links join flops on one leaf.

Spare cells and metal-only changes
----------------------------------

Up to release 1.5 the layout holds no spare cells, and the revision IDs are
constants that synthesis folds into the read logic, so any fix after tape-out
would need new base layers. From release 1.6 the floorplan step adds groups
of spare cells over the whole core, and four bits of each ID come from tie
cells that a change in metal can swap. A metal-only change, of which release
1.6.1 is the first, then rewires spares and revision bits on the routed 1.6
database and leaves every cell in its place.

Groups
~~~~~~

A group is a generic mix of small LVT cells, chosen for the late fixes that a
block of this kind gets (a qualifier term, a polarity or priority fix, a
compare, a register) and not for one planned change. The logic area takes
full groups. The SRAM channels are full of the banks' registers, clock gates
and hold buffers, so each takes reduced groups without the flop and the wider
gates. A group stands in one row with its cells abutted.

=========  =====  ========  =========  ==================================================
group      cells  width     area       cells, all ``_ASAP7_75t_L``
=========  =====  ========  =========  ==================================================
full       16     5.292 um  1.429 um2  INVx2 (three), NAND2xp5, NOR2xp33, AND2x2, OR2x2,
                                       NAND4xp25, NOR4xp25, AOI22xp5, OAI22xp5, XOR2xp5,
                                       BUFx4, DFFHQNx1, TIEHIx1, TIELOx1
reduced    7      1.674 um  0.452 um2  INVx2, NAND2xp5, NOR2xp33, AOI22xp5, BUFx4,
                                       TIEHIx1, TIELOx1
=========  =====  ========  =========  ==================================================

The small sizes are on the dont-use list of synthesis and repair, which never
pick them. The spare script places them itself, and each group has a BUFx4
for a net that has to run far, because an xp25 gate is slow into a long wire.

We checked the mix against real late logic, the cone of the release 1.1 tie
rule, which is the one change so far that was made as an ECO. It rewrote the
fan-in of 67 registers (``runs/eco.rst``): the decision's 48 ``segments`` and
16 ``predicted`` bits, ``u_ahb.hrdata[0]`` for the ``ID`` read, and
``u_tap.dr_shift[28]`` and ``[29]`` for the IDCODE capture. The synthesized
netlist of R20 holds the 1.1 rule, which the sources carry since release 1.2.
``scripts/cone_cells.py`` counts the cells in the fan-in of those registers,
stopping at registers, ports and macros, and finds 776 cells fed by 274
registers and 12 port bits. The cone includes logic that 1.1 kept, such as
the rest of the ``hrdata[0]`` read select, so it samples the logic that an
ECO touches rather than only what it adds. The last column says how one
group builds each function, with a cell of its own (an input tied where the
cone's cell has fewer) or with a few cells together.

=============================  =====  =====  =================================================
function in the cone           cells  share  from one group
=============================  =====  =====  =================================================
inverter                       292    37.6%  INVx2
buffer                         23     3.0%   BUFx4
NAND2, NOR2                    20     2.6%   NAND2xp5, NOR2xp33
AND2, OR2                      86     11.1%  AND2x2, OR2x2
NAND3, NOR3                    2      0.3%   NAND4xp25, NOR4xp25 with an input tied
AOI21, OAI21                   13     1.7%   AOI22xp5, OAI22xp5 with an input tied
AOI22, OAI22                   16     2.1%   AOI22xp5, OAI22xp5
XOR2                           1      0.1%   XOR2xp5
AND3, OR3, AND4, OR4           71     9.1%   NAND4xp25 or NOR4xp25 and an inverter
AO21, OA21, AO22, OA22         67     8.6%   AOI22xp5 or OAI22xp5 and an inverter
XNOR2                          8      1.0%   XOR2xp5 and an inverter
AO32 and wider AO, OA          165    21.3%  three cells for an AO32, up to six for the
                                             widest
majority                       5      0.6%   OR2x2, AOI22xp5 and an inverter
full adder                     7      0.9%   two XOR2, so two groups
total                          776    100%
=============================  =====  =====  =================================================

So 58% of the cone's cells have a cell of their own in the group and another
19% take two cells. The kit has no mux cell, and synthesis builds a 2:1 select
as an AO22 with an inverted select, which a group builds from its AOI22 and
inverters. The AO32 cells (130 of the 165) are mostly the tie rule's delta
selects. One of them takes a NAND4 with one input on the TIEHI, the NAND2, and
the OAI22 with one input of each pair on the TIELO, which is a NAND2 again.
Only the seven full adders need a second group, for its XOR2. No register was
added in 1.1, and the flop is there for a change that needs one, such as a
pipeline stage or a sticky flag.

Built from spares, the cone would draw about 36% of its group cells as
inverters (474 of about 1,330 in our count). A group with two inverters in
fifteen cells would run out of them long before its gates, so it holds
three. A change of 1.1's size (545 copied cells) is far beyond what spares
are for, though. A metal-only change takes tens of cells near the logic that
it changes, and on the grid below about six groups lie within 30 um of a
site.

Where the groups go
~~~~~~~~~~~~~~~~~~~

``flow/spares.tcl`` adds the groups in the floorplan step, after its tie
repair and before global placement, fixed on a regular grid, so that the
placer works around them and an ECO finds them where the grid puts them.
Two figures set the grid: the nearest group must lie within about 15 um of
every standard-cell site, channels included, and the spares must leave the
starting utilization inside its window of 51.5% to 52.5%. The rows of R20's
floorplan give the areas that the grid must cover.

=============  ==================  =================  ===================================
area           x (um)              y (um)             size
=============  ==================  =================  ===================================
logic band     2.16 to 225.396     2.16 to 103.68     223.236 x 101.52 um, 376 rows
west strip     2.16 to 44.55       103.68 to 190.08   42.39 x 86.4 um, 320 rows
channel 0      63.342 to 71.28     103.68 to 190.08   7.938 x 86.4 um, 147 sites a row
channel 1      108.81 to 116.748   103.68 to 190.08   as channel 0
channel 2      154.224 to 162.162  103.68 to 190.08   as channel 0
channel 3      199.692 to 207.63   103.68 to 190.08   as channel 0
=============  ==================  =================  ===================================

The band ends in the row below the SRAMs' south halo, and the strip and the
channels end 1 um short of the SRAMs (see SRAM row).

In the band and the west strip the full groups stand on a staggered grid,
with rows ``py`` apart, groups ``px`` apart along a row and alternate rows
shifted by ``px / 2``. The site farthest from every group is then the centre
of the circle through two neighbours in one row and the group between them
in the next row, at a distance::

    R = (px^2 / 4 + py^2) / (2 py)        for py >= px / 2

Along an edge parallel to the rows, with the outer row ``e`` inside it, the
farthest site lies on the edge midway between two groups, at
``sqrt(px^2 / 4 + e^2)``. A row that ends with a group on each side edge
covers those edges the same way.

We take ``py`` = 21.6 um (80 rows) and ``px`` = 22.32 um, a tenth of the core
width, so ``R`` = (124.6 + 466.6) / 43.2 = 13.7 um. The core height of 187.92
um is 2 x 7.56 + 8 x 21.6 um and the band's 101.52 um is 2 x 7.56 + 4 x 21.6
um, so one set of nine rows, 7.56 um (28 rows) in from the core's south and
north edges, serves both areas. Rows 0 to 4 (y = 9.72 to 96.12 um) fill the
band, the outer two 7.56 um inside its edges, and rows 5 to 8 (117.72 to
182.52 um) cross the west strip. Even rows hold ten groups at x = 13.32 +
22.32 i um (i = 0 to 9), and odd rows eleven at x = 2.16 + 22.32 i um (i = 0
to 10), whose two end groups are pulled in to fit the row. Each grid point is
the centre of its group. Each edge site is then at most
``sqrt(11.16^2 + 7.56^2)`` = 13.5 um from a group. Over the SRAM row only the
west strip takes groups. Its odd rows hold three, the third pulled back from x
= 46.8 um to the strip's east edge, and its even rows two. That is 52 groups
in the band and 10 in the strip. A sparser grid leaves no margin. With eight
groups a row (27.9 um apart) ``R`` is 14.9 um even with rows 20.3 um apart.

The channels get reduced groups on their centre lines. A site at a channel's
edge is within 5 um of the line (4.0 um on the rows), so with groups ``p``
apart the farthest site is at ``sqrt(p^2 / 4 + 5^2)``, and 15 um allows ``p``
up to 28.3 um. Three groups would have to stand 28.8 um apart to span the
86.4 um of rows and leave 15.2 um, so each channel takes four, 21.6 um apart,
at 10.8 + 21.6 i um above its lowest row (y = 114.48, 136.08, 157.68 and
179.28 um). Its farthest site is then 11.9 um from a group. A reduced group
spans 0.84 um on either side of the centre line and stays 3.1 um clear of
both row ends, where the halos begin and the channel's own M5 straps stand
(within 0.72 um of the row ends, ``flow/pdn.tcl``).

A trial of this grid on R20's rows, with each group centred on its grid
point or pulled in to fit its row, puts the farthest site 13.8 um from a
group centre in the band, 13.7 um in the west strip and 11.5 um in a
channel. ``flow/spares.tcl`` measures the coverage over every site of the
1.6 floorplan, and the run record gives that figure.

The ten full groups in the west strip leave the flop out (see below). The
62 full groups take 85.7 um2 and the 16 channel groups 7.2 um2, 92.9 um2 in
all, with 982 and 112 cells, and the revision cells below add 0.7 um2.
R20's floorplan starts at 52.09% of the 41,950.5 um2 core in ``make
check-floorplan``, which leaves 0.41 points (172 um2) to the top of the
window. With the spares 1.6 should start at 52.09 + 93.6 / 419.5 = 52.31%,
0.19 points inside. The window would take about 115 full groups, so coverage
sets the grid and area does not. The spares add the same 0.22 points to the
routed layout (54.45% in R20, against the bound of 56%).

Ties and the spare flop
~~~~~~~~~~~~~~~~~~~~~~~

Every input of a spare is tied to its group's TIELO and every output is left
open, so no spare switches. The TIEHI stays unloaded for a change that needs
a constant 1, such as an unused input of the NAND4. The spares count among
the placed cells (``make check-floorplan`` and the routed bound) but not in
synthesis's cell count, which never sees them. Every spare cell's name starts
with ``spare``, so a check that has to leave them out does it by name, with
its reason.

The spare flop is a plain DFFHQNx1 with D on the TIELO and its clock pin on
the ungated clk_core net, the output of ``u_clk_core_mux.u_mux``, connected
before the tree is built. The tree builder then takes it as an ordinary sink
of the ungated tree and balances it like any other register. A flop with its
clock tied would be an unclocked register, which the placement check
(``check_setup -no_clock``) and sign-off's ``constrained`` check both fail.
The spares are added after the scan swap, so the flop stays a non-scan cell
and the stitcher leaves it off the chains. Like every spare it is fixed and
kept from repair, but its clock pin stays free for the builder to drive.

Beside the SRAM row the west strip holds the TAP, which tck clocks, and
few clk_core registers, so the strip's spare flops stood 34 to 53 um from
the nearest clk_core sink. On a trial with a flop in every group the builder
gave them a leaf of their own, and the tree came out two levels shallower,
with longer wires, 17 ps later at FF than R20's, and 2,722 hold buffers. The
ten groups in the strip therefore leave the flop out, and the same trial
without them gave 2,314 hold buffers and the mean arrival of R20 or less
(``runs/spares_1.6.rst``). The other 52 spare flops take the clk_core tree
from 13,444 to 13,496 flops besides the eight SRAM clock pins, each within a
few um of a leaf's area, so the builder should add at most a few leaf cells
to the 857 clock cells of R20. In
sign-off's power by instance for R20's layout, an ungated lane leaf draws 0.49
uW a pin at TT on the sustained workload, and a DFFHQNx1 that holds on the
free clk_core clock (``u_cdc.u_request_sync.stage1``) draws 1.35 uW of its
own. The spare flops should therefore cost 52 x 0.49 uW = 0.03 mW of clock
power, or up to 0.06 mW if each adds 5 um of leaf wire (0.7 fF, 0.4 uW at 0.7
V and 1.1 GHz), and 52 x 1.35 uW = 0.07 mW of sequential power. The other
spares only leak, about 0.5 uW in all.

Revision bits
~~~~~~~~~~~~~

The metal revision ``ID[15:12]`` and the version ``IDCODE[31:28]`` come from
``saq_revision``, placed as ``u_ahb.u_id_revision`` and ``u_tap.u_version``.
For each bit it places a TIEHIx1 and a TIELOx1 (``g_bit[i].u_high`` and
``g_bit[i].u_low``) and takes the bit from the one that the ID literal
names, so ``ID_VALUE`` and ``IDCODE`` in the RTL still define both IDs. In
1.6 ``ID[15:12]`` is 0, so its four bits hang on TIELO cells, and the version
7 puts ``IDCODE[30:28]`` on TIEHI cells and ``IDCODE[31]`` on a TIELO. A
metal-only change moves a bit by rewiring its load to the partner.

The floorplan step would undo this. Its dead-logic sweep deletes the eight
unloaded cells, and its tie repair replaces each loaded one with a new tie
named after its load. Equivalence would not show the loss, because the new
tie gives the same constant. The hook that runs before the floorplan step
therefore makes the 16 cells and their nets dont_touch, placement puts each
unloaded cell beside its loaded twin, and a check of the placed and routed
layouts counts the eight pairs, each bit's load on its wrapper cell with the
partner beside it, and fails on a layout with a pair split. The release
equivalence against 1.5 (``041ece5``, ``make equiv-release``) sets both ID
literals to one value on either side, and the wrapper takes its selection
from those literals, so the revision bits are set alike with them and any
other change of logic still fails the compare.

Planned use in release 1.6.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.6.1 was made this way on the routed 1.6 layout, in metal alone,
and stands as the hand-off of commit ``d93da10``. From release 1.7 the same
function is part of the RTL of both parts, with the zero detect in the rate
controller and the clear in the decision's band registers (``target_zero``),
because both parts are new base layers. The spare groups and the revision
cells stay, for later metal-only changes of either part. The rest of this
section describes the change as it was planned for the 1.6 layout.

Release 1.6.1 holds the deltas of a superblock whose compared target
``target_sb`` is zero, and its record's ``action`` is then 0. The change
clears both band flags of the stage 7 compare, ``band_above`` and
``band_below``, while the target is zero. The rate controller's ``take_up``
and ``take_down`` follow, and so does the decision's ``s8_action``, which
gives the record's ``action``. Stage 8 and its select nets, which fan out to
more than a hundred mux selects, stay as they are.

The compare paths into the 16 band registers are among the long ones of
stage 7. A gate ahead of each D input, even from the nearest group, added
about 70 ps to them in a trial on the 1.6 layout and took the worst of them
to +67 ps at SS. The band registers are scan flops, though, so the clear
goes through their scan mux instead. SE becomes ``scan_en`` or the zero
flag, and SI is gated with ``scan_en``. In functional mode ``scan_en`` is 0,
so a zero target loads SI, which is then 0, and any other target loads D as
before. In shift mode SE and SI are what they were, and the chains are
unchanged. The D paths keep their delay, and the zero flag has the whole
cycle to reach SE.

The ECO takes its cells by query from the groups nearest the logic that they
join. The ``target_sb`` registers are scan flops with only a QN output, so
the detect works on complements:

===========================  =====  ===================================================
function                     cells  spares, each from the nearest free group
===========================  =====  ===================================================
any bit of four set          8      NAND4xp25 over the QN of four ``target_sb`` bits
                                    that lie near each other
half of the target zero      2      NOR4xp25 over four of those outputs
target zero                  1      AND2x2 of the two halves
band registers' SE           3      OR2x2 of ``scan_en`` and zero, then a BUFx4 for
                                    each half of the 16 registers
band registers' SI           16     AND2x2 of the chain's link and ``scan_en``, or a
                                    NAND2xp5 and an INVx2 of one group where that
                                    group is nearer
===========================  =====  ===================================================

That is 30 to 46 spare cells, with the NAND4s from eight groups. The SI
gates sit on shift paths, which have the whole tck period, so their
distance costs nothing but wire. The run record lists the spares used with
their distances.

The timing is easy. ``target_sb`` loads when a superblock's last work item
enters the lanes and holds until the next superblock's, and the
superblock's last block reaches stage 7 about eight cycles later. The timer
still sees a plain one-cycle path from ``target_sb`` to the band registers'
SE pins, which needs no exception. In the trial on the 1.6 layout that path
arrived at 855 ps at SS against 1,089 ps required, the D paths kept their
slack, and the worst slack of the layout was unchanged.

Expected figures
~~~~~~~~~~~~~~~~

==================================  ================  =============  ==========================================
figure                              expected          limit          estimated from
==================================  ================  =============  ==========================================
full groups                         62, 982 cells                    nine rows of the 22.32 x 21.6 um grid,
                                                                     ten in the west strip without the flop
channel groups                      16, 112 cells                    four a channel, 21.6 um apart
spare area                          92.9 um2                         the group areas, besides 0.7 um2 of
                                                                     revision cells
starting utilization                52.31%            51.5 to 52.5%  R20's 52.09% and 93.6 um2
routed utilization                  about 54.7%       56%            R20's 54.45% and the same 0.22 points
farthest site from a group centre   13.8 um, 11.5 um  about 15 um    trial on R20's rows (``R`` = 13.7 um)
                                    in a channel
spare flops on the clk_core tree    52                               13,496 flops and the eight SRAM pins
clock cells that the flow inserts   857 and a few     1,000          R20's count
clock power (mW)                    3.47 to 3.50      3.8            R20's 3.44 and 0.03 to 0.06
logic power (mW)                    15.96 to 15.99    16.3           R20's 15.85, the clock and 0.08 sequential
==================================  ================  =============  ==========================================

Every figure here is an estimate until the 1.6 release run measures it.

The 4K144 part
--------------

The same RTL builds a second part for the SoC's 4K144 product, which runs the
same two pipes. The 4K120 part's clock came from the luma rate plus 10%. For
the 4K144 part we count cycles instead, which is stricter, because it takes
in the padded bottom row and the 10-cycle stall of every superblock. At 8
lanes a frame takes 2,040 x 4,106 = 8,376,240 cycles, so 144 frames/s need
1,206.2 MHz, and with 10% spare 1,326.8 MHz. The 4K144 part runs at 753 ps
(1,328 MHz, 10.1% spare). On the same count the 4K120 part needs 1,005.1
MHz, and 909 ps leaves it 9.4% spare. Both parts have the same function, pins,
outline, abstract, bumps, M7 to M9 grid, bands, spare grid and clock plan, so
one top floorplan and grid serve either of them.

==============================  ====================  ====================
item                            4K120 part            4K144 part
==============================  ====================  ====================
sign-off level                  ``guillemot_saq``     ``guillemot_saq_4k144``
design list                     ``design.json``       ``design_4k144.json``
define                          ``SAQ_4K120``         ``SAQ_4K144``
``ID``, IDCODE                  0x5A51_0107,          0x5A52_0107,
                                0x9A5C_0001           0x9A5C_1001
clk_core period                 909 ps                753 ps
synthesis period                909 ps                830 ps
``hold`` to ``cfg_pend``        909 ps                753 ps
``stat_*`` to ``bus_stat_*``    1.818 ns              1.506 ns
setup target at SS              +90 ps                +38 ps (5%)
logic / clock power             16.3 / 3.8 mW         19.7 / 4.6 mW
build folder                    ``build/flow``        ``build/flow_4k144``
==============================  ====================  ====================

The power goals scale by 1,328 / 1,100, so the energy per cycle is the same.
The period lives in ``constraints/part.sdc``, which every mode's constraints
read, and ``SAQ_PART`` names the part there (the Makefile sets it from
``PART``, and each sign-off level sets it for its modes). The two crossing
bounds that count clk_core cycles follow from it (see Clocks, resets and
modes). hclk, tck, every port budget in absolute time (pixel stream 320 ps,
record 455 ps, rate target 410 ps, AHB 1.0 ns, test 3.0 ns), uncertainties,
derates and corners are the same in both parts. The testbench runs at each
level's period through sign-off's ``+period_ns``. The rate loop keeps its
eleven stages and its 10-cycle window, so the 4K144 part has the same
4,106-cycle superblock interval, and no register stage may be added from a
lane's input to the quantizer registers.

A clock gate's enable has 753 - 30 - 57 - 75 = 591 ps at SS in the 4K144
part (see Enables and their timing), and the record's output stage sees
``rec_ready`` with 753 - 455 - 30 = 268 ps left for its fanout, against 424
ps in the 4K120 part.

Where the time goes
~~~~~~~~~~~~~~~~~~~

Every path with less than about 194 ps of slack at 909 ps misses the 4K144
part's bar, since 156 ps of period go and the bar asks for 38 ps. We timed
the routed 1.6 layout (R23) at 753 ps in func and mbist at SS, with sign-off's
extracted parasitics, without a new layout (``make timing-classes
PART=4k144`` with that layout and SPEF, ``scripts/timing_classes.tcl``), and
sorted the endpoints under the bar by class. Both modes give the same
table, because no BIST path is worse than the functional paths of its
endpoint below the bar (the two modes first differ above +97 ps). The
router's timer, which the script runs in, reads the 1.6 layout 3.4 ps under
sign-off at 909 ps (+95.0 against +98.4 ps), on one conditional arc of
``AO221x1``, so the table is a few ps pessimistic.

===============================  ========  =========  ==========  =====================================
class                            under 0   under +38  worst (ps)  worst path (cells, cell / net ps)
===============================  ========  =========  ==========  =====================================
record ports (``rec_ready``)     130       131        -54.7       ``rec_ready`` to ``rec_data[125]``
                                                                  (9, 256.6 / 7.5)
lane stage 1 (``m1_``)           41        196        -28.3       ``in_segment`` to ``m1_sum`` (13)
lane stage 2 (``lv_``)           76        77         -61.0       ``m1_carry`` to ``lv_level[9]``
                                                                  (26, 735.7 / 3.6)
lane stage 3 (``rt_``)           24        111        -23.3       ``lv_segment`` to ``rt_dq_sum`` (15)
lane stage 4 (``er_``)           11        73         -43.5       ``rt_dq_carry`` to ``er_error`` (19)
lane stage 5 (``sq_``, rate)     7         29         -41.5       ``er_lrate_carry`` to ``lrate`` (19)
intake and dispatch              362       519        -56.2       ``half_row`` to ``column_sum``
                                                                  (26, 734.3 / 8.9)
gather                           306       538        -57.5       lane ``sq_carry`` to ``cost_sum``
                                                                  (19, 718.8 / 13.6)
decision                         129       156        -52.3       ``band_low`` to ``margin_low`` (29)
rate controller                  2         46         -0.6        ``deltas`` to ``up_deltas`` (14)
predictor, SRAM and BIST         0         8          +0.4        ``frame_h`` to ``frame_size`` (18)
other (statistics and the rest)  23        80         -45.7       ``bits_sum`` to ``stat_bits`` (29)
pixel stream ports               0         1          +16.6       ``pix_ready`` register to its pin
rate target, AHB and test ports  0         0
crossings                        0         0
all                              1,111     1,965      -61.0
===============================  ========  =========  ==========  =====================================

Wire is short on most classes (32 to 115 um a path, every branch counted,
against 229 um on ``pix_ready``), so the missing time is in the cells. The lane, intake, gather, decision and statistics paths are
deep carry chains that synthesis built for 909 ps, mostly LVT: stage 2's
carry-save resolve spends 384 ps in eleven ripple carries. ``rec_ready``
reaches its 130 loads (128 ``rec_data`` bits, ``rec_valid`` and
``spare_valid``) through nine cells, three of them hold buffers that 1.6's
repair added for the port's minimum delay. The SRAM paths, which the plan
feared with the 10% derate of the typical-only view, are not a class of
their own: the worst SRAM input keeps +189.6 ps, and the banks' BIST error
registers (+29.7 ps at worst) fall in the predictor's row.

Fixes by class
~~~~~~~~~~~~~~

Each class is fixed at its cause, in order of cost, and each idea is judged
at placement or global route before a layout is routed.

1. Synthesis at a shorter period. The deep classes (lanes, intake, gather,
   decision, statistics) need faster adders, which only synthesis builds.
   Synthesis of the 4K144 part aims at 830 ps (see Start below) and repair
   after placement and after the trees closes the rest at 753 ps.
2. Placement and sizing. Repair after the trees and at global route times
   753 ps, with SLVT swaps where a class needs them, under the 25% cap. The
   lanes and the intake take most of them. We expect about 20 to 23% SLVT
   in the routed 4K144 part against about 10% in the 4K120 part.
3. The record port. ``rec_ready`` keeps its same-cycle reload of the
   record's output stage, as ``interface.rst`` states it. The fix is a
   short, buffered fanout beside the east pins, and the output stage's clock
   near the tree's mean, since its budget counts from the mean arrival. The
   path also has a floor. In capture at FF, with its minimum input delay of
   0 (less the flow's 10 ps pad), it must still meet hold at the output
   stage, and that does not follow the period. A faster fanout or a later
   output-stage clock spends that hold slack, and repair then pads the same
   paths, so each such change is judged on the record row of ``make
   timing-classes`` and the ``rec_ready`` row of ``make hold-classes``
   together.
4. RTL, only for a class that the layout cannot close, with the report as
   the reason. No class needed it in this release (``runs/part_4k144.rst``).

Start
~~~~~

Synthesis reads the period, and the 4K120 part starts at 52.32% (the window
is 51.5 to 52.5%), so a 17% shorter period can push the start out of the
window, which by the floorplan's rule would size the outline and abstract
again. A trial synthesis and floorplan of the 4K144 part at each period
gave:

=====================  ============  ===============  ======================
synthesis period (ps)  cell area     start            WNS at 753 ps, placed
=====================  ============  ===============  ======================
753                    20,783.6 um2  52.77%           -117.7 ps
790                    20,711.4 um2  52.59%           -122.5 ps
820                    20,674.1 um2  52.51%           -189.2 ps
830                    20,652.9 um2  52.46%           -139.8 ps
850                    20,623.1 um2  52.40%           -209.8 ps
909 (4K120 part)       20,599.1 um2  52.32%
=====================  ============  ===============  ======================

830 ps is the shortest period in these steps whose netlist starts inside the
window, so synthesis of the 4K144 part aims there, with the crossing bounds
of 830 ps and 1.66 ns that follow from it. The placed WNS before the trees
does not follow the synthesis period closely, because repair after
placement and after the trees does most of the work. The routed bound of
56% then holds the area that repair adds.

Power grid
~~~~~~~~~~

The 4K144 part draws about 10% more at 1.25 times peak power, since logic
power follows the clock while the 16 mW counted for the SRAMs does not. The
block's share of the 3% (8.51 mV on VDD and 7.32 mV on VSS, the top keeping
12.49 and 13.68 mV, see the integration notes) holds in both parts, so the
4K144 part may change its grid below M7, which the abstract does not show,
but not M7 to M9, the bumps or the bands.

Unit structure
--------------

==========================  ===========================================================
module                      work
==========================  ===========================================================
``saq_intake``              pixel handshake, row and column transforms, two 8x8
                            coefficient buffers, block activity, ``pix_sof`` handling
                            and padding
``saq_dispatch``            issue of ``LANES`` work items a cycle, superblock start,
                            block tags
``saq_lane``                level, rate, error and cost of one work item a cycle
``saq_gather``              per-segment cost and rate sums, two sets by block tag
``saq_decision``            argmin per 16x16 block, predicted flags, superblock sums
``saq_ratectl``             delta update, candidate sets, broadcast, configuration
                            in force
``saq_predictor``           word write and read per superblock, ``prev_valid``,
                            SRAM access mux for BIST
``saq_bank``, ``saq_sram``  one SRAM with its registers and clock gate
``saq_record``              two-entry record buffer and the ``rec_`` port
``saq_stats``               frame sums of the superblock words for the statistics
                            registers
``saq_ahb_regs``            AHB-Lite slave and shadow registers
``saq_cfg_cdc``             commit handshake into clk_core, status and frame
                            statistics back to hclk
``saq_tap``                 IEEE 1149.1 TAP
``saq_mbist``               March C- controller
``saq_clock_gate``          kit clock gate
``saq_clock_mux``           scan clock mux
``saq_revision``            four revision bits, each from a tie cell of either
                            polarity
``saq_sync``                two-flop synchronizer
``saq_reset_sync``          reset synchronizer with scan bypass
==========================  ===========================================================

The wrappers are the only modules that instantiate kit cells or macros.

Unit interfaces
---------------

The units meet on the signals below, all in the clk_core domain unless a
clock is named. ``blk_info_t``, ``cfg_t`` and the widths are in
``saq_pkg``. A pulse is high for one cycle.

Intake to dispatch
~~~~~~~~~~~~~~~~~~

=====================  =========  ===============================================================
signal                 from       meaning
=====================  =========  ===============================================================
``blk_count[1:0]``     intake     transformed 8x8 blocks held, 0 to 2
``blk_mag0[831:0]``    intake     head block, ``a[u][v]`` at [13(8u+v)+12:13(8u+v)]
``blk_mag1[831:0]``    intake     the block after it, valid when ``blk_count`` is 2
``blk_info0``          intake     ``blk_info_t`` of the head block
``blk_info1``          intake     ``blk_info_t`` of the block after it
``blk_pop``            dispatch   pulse: the head block is issued and its buffer is free
=====================  =========  ===============================================================

``blk_info_t`` holds ``first`` (8x8 block 0 of a superblock), ``sof``
(the superblock began with ``pix_sof``), ``commit`` (the superblock applies
the pending commit), ``padded`` (the superblock was padded, valid on its
last 8x8 block) and ``activity`` (19 bits).

Configuration
~~~~~~~~~~~~~

=======================  =========  ==============================================================
signal                   from       meaning
=======================  =========  ==============================================================
``cfg_pend``             cfg_cdc    pending configuration (``cfg_t``)
``cfg_pend_valid``       cfg_cdc    a commit is pending
``cfg_take``             intake     pulse: a ``pix_sof`` beat was taken with ``cfg_pend_valid``
                                    high; the cfg_cdc clears ``cfg_pend_valid`` and the rate
                                    controller copies ``cfg_pend`` in the same cycle
``sof_early``            intake     pulse: an early ``pix_sof`` was seen
``bist_active``          mbist      BIST owns the SRAMs; the intake lowers ``pix_ready``
=======================  =========  ==============================================================

Rate loop to predictor and record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======================  ==========  =============================================================
signal                   from        meaning
=======================  ==========  =============================================================
``sb_start``             dispatch    pulse: superblock ``sb_index`` is about to enter the lanes
``sb_index[11:0]``       dispatch    its number in the frame
``sb_sof``               dispatch    it began with ``pix_sof``
``sb_frame_w[6:0]``      ratectl     frame width in force for it
``sb_frame_h[6:0]``      ratectl     frame height in force for it
``word_valid``           decision    pulse: the word of superblock ``word_index`` is complete
``word_index[11:0]``     decision    its number in its frame
``word_data[127:0]``     decision    the word (``specification.rst``)
``prev_seg[47:0]``       predictor   stored segments of superblock ``sb_index``
``prev_ok``              predictor   ``prev_valid`` and ``sb_index`` below the frame's count;
                                     both are valid from 20 cycles after ``sb_start`` to the next
``rec_free``             record      a record entry is free to reserve
``rec_reserve``          dispatch    pulse with ``sb_start``: one entry is reserved
``rec_push``             decision    pulse: ``rec_push_data[127:0]`` is the superblock's record
=======================  ==========  =============================================================

The statistics unit takes ``word_valid``, ``word_data``, ``sb_start`` and
``sb_sof`` and gives ``stat_update`` (a pulse with a new set), ``stat_bits``,
``stat_dist``, ``stat_activity`` and ``stat_count`` to the crossing, which
copies them into hclk registers by a four-phase request and acknowledge.
The crossing returns ``stat_busy`` while a set crosses, and the unit keeps
its snapshot meanwhile.

The predictor holds the last word until the next ``sb_start`` and then
writes it before its read, so the last superblock of a stream stays in that
register until another superblock starts.
