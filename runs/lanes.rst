Lane count from the first synthesis
===================================

The requirements plan eight quantizer lanes and accept 8 to 12, chosen to
come nearest 50,000 standard cells once synthesis gives the area. The first
synthesis of the whole design at ``LANES = 8`` (``make synth`` at commit
``c3be92c``, SS corner, LVT and SLVT, registers kept) gave:

===============================  ========
count                            cells
===============================  ========
all cells                        72,053
flops                            13,488
lanes, eight together            18,047
intake                           19,083
gather                           11,817
predictor with its banks         8,773
===============================  ========

One lane is about 2,260 cells, so every lane added moves the design about
2,300 cells further from 50,000. The count was already 44% over the plan at
eight lanes, so ``LANES`` stays at 8, the smallest value allowed. The plan's
split (lanes two thirds of the cells) does not hold: the lanes are a quarter,
while the intake's 64 column sums and two coefficient buffers, the gather's
two sets of 8 x 3 sums and the predictor's bank registers take most of the
rest. Later RTL changes (frame statistics, the timing fixes) bring the count
to the figure in ``runs/synth_cells.rst``. The locked ceiling is 100,000
cells, and sign-off's size check allows 1.5 times that in the synthesized
netlist.

Throughput follows from the choice: ``ceil(32,768 / 8) + 10 = 4,106``
cycles per superblock, which the workload run measures as
``FIGURE sb_cycles 4106``.
