Interpolation lanes from the first count
========================================

The plan sized the block at about 45,000 cells before placement buffers
with two interpolation lanes per list, and left LANES open between 2 and 3
until the first synthesis. That synthesis (``make synth`` at LANES = 2, SS
corner, RVT and LVT, recorded in `first_placement.rst <first_placement.rst>`_)
gave 59,138 cells and 10,637 flops, 30% over the estimate, with the flops
where the plan expected them.

A trial synthesis of one interpolation list alone gave these counts:

=====  ==============  ==============  ====================
LANES  Cells per list  Flops per list  Cycles per subblock
=====  ==============  ==============  ====================
2      11,383          2,271           308 (workload run)
3      14,768          2,665           261 (scratch top)
=====  ==============  ==============  ====================

LANES = 3 would add about 6,800 cells to a block that is already over the
48,000-cell target, and the throughput at LANES = 2 is 308 cycles a
subblock against the limit of 512. We therefore keep LANES = 2, which is
the nearest choice to the target.

The overshoot against the estimate is mostly in three places: ``bdof``
(12,052 cells against 8,000, most of it the history carried between the
four-row steps, the block sums and their pipeline registers), the lanes
(about 3,940 each against 3,500) and the border registers (1,280 flops a
list before their select and hold logic, against 2,000 cells a list). The
specification's size table was an estimate and is corrected by these
figures. The locked cell ceiling is 96,000, so the count stays well inside
it.
