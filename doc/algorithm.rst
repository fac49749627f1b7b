Algorithm
=========

For every subblock the block reproduces, bit for bit, what an H.266
decoder computes for 10-bit luma with equal bi-prediction weights. It
searches the 25 integer offsets around the merge vectors with bilinear
samples, refines the best one to 1/16 sample with a parametric error
surface, interpolates both lists with the 8-tap filter at the refined
vectors, applies bi-directional optical flow (BDOF) and averages the two
lists. This page restates those processes in the block's own coordinates,
with every shift, rounding and threshold that verification needs. They are
written for the 16x16 subblock. CUs with a side of 8 use smaller subblocks,
and the rules that change for them are given under Subblock shapes.

The processes are those of ITU-T H.266 | ISO/IEC 23090-3, Versatile video
coding, clause 8.5.3 (decoder-side motion vector refinement process),
clause 8.5.6.3 (fractional sample interpolation process, with 8.5.6.3.2
luma sample interpolation filtering and 8.5.6.3.3 luma integer sample
fetching), clause 8.5.6.5 (bi-directional optical flow prediction process)
and clause 8.5.6.6 (weighted sample prediction process). The 01/2026
edition divides clause 8.5.3 into the general part (8.5.3.1), fractional
sample bilinear interpolation (8.5.3.2), the sum of absolute differences
(8.5.3.3), array entry selection (8.5.3.4) and parametric motion vector
refinement (8.5.3.5).

We did not have the text of the standard itself. The formulas below were
taken from the source code of the open VVdeC decoder (its inter
prediction, interpolation filter and distortion functions) and compared
with a second open decoder whose comments quote the standard's clauses
and equations, which is also where the clause numbers above come from.
We compared the DMVR and BDOF steps of the two, and they agree except in
one place. VVdeC clips the refined vectors to the 18-bit range, and the
second decoder adds without a limit. We follow VVdeC there, because it is
the more complete of the two. The 8-tap interpolation was read in VVdeC
only.

The reference model ``model/weaver_model.py`` implements this page stage
by stage, with the same intermediate forms as the hardware.

Coordinates
-----------

The reference cache sends one 27x27 window per list and 16x16 subblock. Its
origin is 5 samples above and left of the subblock's top-left sample at
the merge vector's integer position, ``floor(mv / 16)``. In this page
``W[r][c]`` is the window sample in row ``r`` and column ``c``, and
subblock sample ``(x, y)`` at the merge vector's integer position is
``W[5 + y][5 + x]``. Vectors are in 1/16 sample, so a vector component
``v`` has the integer part ``v >> 4`` and the phase ``v & 15`` (both with
two's complement arithmetic, so -1 is integer -1, phase 15).

All right shifts in this page are arithmetic and round towards minus
infinity. ``Clip3(a, b, v)`` limits ``v`` to the range ``a`` to ``b``.

Refinement search
-----------------

The search runs for every subblock except an 8x8 CU, but its result is
used only when the command's DMVR enable is set.

Bilinear samples
~~~~~~~~~~~~~~~~

Each list forms a 20x20 block ``B[y][x]`` for ``x`` and ``y`` from -2 to
17 at its merge vector's phase ``(fx, fy)``, with the coefficients
``(16 - p, p)`` for phase ``p``. The samples keep 10-bit precision:

::

   H(r, c) = ((16 - fx) * W[r][c] + fx * W[r][c + 1] + 8) >> 4
   B[y][x] = ((16 - fy) * H(5 + y, 5 + x) + fy * H(6 + y, 5 + x) + 8) >> 4

With ``fx = 0`` the horizontal step returns ``W[r][c]`` exactly, and with
``fy = 0`` the vertical step returns ``H`` exactly, so this single
two-step form covers the standard's four cases (integer, horizontal only,
vertical only and both). The block reads window rows and columns 3 to 23.

Note that the bilinear stage rounds (offset 8 before each shift), while
the 8-tap interpolation below truncates.

SAD
~~~

The cost of offset ``(dx, dy)``, with ``dx`` and ``dy`` from -2 to 2, sums
the absolute differences on subblock rows 0, 2, 4 to 14 and all 16
columns, which is 128 differences. List 0 moves by ``+(dx, dy)`` and list 1
by ``-(dx, dy)``:

::

   sad[(dy + 2) * 5 + dx + 2] =
       sum over y = 0, 2, .. 14 and x = 0 .. 15 of
       | B0[y + dy][x + dx] - B1[y - dy][x - dx] |

The SAD is not scaled. (VVdeC doubles the sum of the eight rows and
halves it again, which gives the same number.) The largest possible SAD
is 128 x 1023 = 130,944.

The centre cost is weighted down before it is used anywhere:

::

   cost[12] = sad[12] - (sad[12] >> 2)

and ``cost[i] = sad[i]`` for every other index.

Early exit and minimum
~~~~~~~~~~~~~~~~~~~~~~

If ``cost[12]`` is below 16 x 16 = 256, the search exits early. The offset
is then 0, the error surface is skipped, and the minimum cost is
``cost[12]``. The block still runs its full schedule and only selects this
result.

Otherwise the minimum is found over the 25 costs in raster order (``dy``
from -2 to 2, and ``dx`` from -2 to 2 within each row), starting from the
centre and replacing the best only on a strictly smaller cost. A tie with
the centre therefore keeps the centre, and a tie between two other
offsets keeps the one that comes first in raster order. The best offset is
``(ix, iy)`` and its cost is the minimum cost.

Error surface
~~~~~~~~~~~~~

The sub-sample step runs only if the search did not exit early and
neither ``ix`` nor ``iy`` is -2 or 2. A best offset on the edge of the
search skips the step on both axes. For each axis the costs left of,
at and right of the best offset (above, at and below it for y) give
``minus``, ``centre`` and ``plus``. These come from the ``cost`` array,
so the weighted centre is used when the best offset is next to it.

::

   denominator = minus + plus - 2 * centre
   if denominator == 0:        offset =  0
   else if minus == centre:    offset = -8
   else if plus == centre:     offset =  8
   else:                       offset = sign(minus - plus) * q

where ``q`` is the three-bit quotient of the standard's division:

::

   n = |minus - plus| << 4
   d = denominator << 3
   q = 0
   repeat 3 times:
       q = q << 1
       if n >= d: n = n - d; q = q + 1
       d = d >> 1

Because both neighbours are larger than the centre in this branch, ``q``
equals ``floor(8 * |minus - plus| / denominator)`` and lies between 0 and
7. The offset is therefore between -8 and 8.

Since the minimum search keeps the first of two equal costs, a best offset
other than the centre always has a larger left and upper neighbour. An
offset of -8, or a zero denominator, can therefore occur only when the
best offset is the centre itself.

The offset of list 0 is

::

   dx = 16 * ix + offset_x
   dy = 16 * iy + offset_y

which lies between -32 and 32 (a 7-bit signed field). Without DMVR, or on
an early exit, ``dx = dy = 0``.

Vector update
~~~~~~~~~~~~~

List 0 moves by ``(dx, dy)`` and list 1 by ``(-dx, -dy)``. Each refined
component is clipped to the 18-bit vector range:

::

   ref0 = Clip3(-131072, 131071, mv0 + d)
   ref1 = Clip3(-131072, 131071, mv1 - d)

The ``mv_data`` beat carries ``dx`` and ``dy`` before this clip.

BDOF enable
~~~~~~~~~~~

For a CU with DMVR, BDOF is turned off in every subblock whose minimum cost
is below 2 x 16 x 16 = 512. An early exit always turns it off, because its
minimum cost is below 256. For a CU without DMVR, the command's BDOF
enable applies to every subblock unchanged.

Interpolation
-------------

Each list is interpolated at its refined vector with the 8-tap luma
filter. Let ``(ox, oy)`` be the refined integer position less the merge
integer position (``(ref >> 4) - (mv >> 4)`` per axis, from -2 to 2) and
``(fx, fy)`` the refined phase.

Padding box
~~~~~~~~~~~

For a refined subblock the standard reads only the 23x23 block that the
merge vector's own interpolation needs and pads around it. In our window
this block is rows and columns 2 to 24, so every interpolation read and
every border read uses

::

   pad(i) = Clip3(2, 24, i)

on both the row and the column. Rows and columns 0, 1, 25 and 26 are
never read. Without refinement ``ox = oy = 0`` and the reads stay inside
rows and columns 2 to 24 anyway.

For example, with a list 0 merge vector x of 8/16 and a best offset of
(+1, 0) without a sub-sample step, the refined x is 24/16 (integer +1,
phase 8). Output column 15 needs window columns 18 to 25, and column 25
reads column 24 instead. List 1 moves to -8/16 (integer -1, phase 8), and
its output column 0 reads column 2 where the tap would fall on column 1.

Filter
~~~~~~

The two passes use the same table, indexed by the phase. The half-sample
filter index of the command replaces the phase-8 row with
``[0, 3, 9, 20, 20, 9, 3, 0]`` on each axis whose refined phase is 8. The
bilinear search never uses the alternative row.

=====  ======================================
Phase  Coefficients ``f[0]`` to ``f[7]``
=====  ======================================
0      0, 0, 0, 64, 0, 0, 0, 0
1      0, 1, -3, 63, 4, -2, 1, 0
2      -1, 2, -5, 62, 8, -3, 1, 0
3      -1, 3, -8, 60, 13, -4, 1, 0
4      -1, 4, -10, 58, 17, -5, 1, 0
5      -1, 4, -11, 52, 26, -8, 3, -1
6      -1, 3, -9, 47, 31, -10, 4, -1
7      -1, 4, -11, 45, 34, -10, 4, -1
8      -1, 4, -11, 40, 40, -11, 4, -1
8 alt  0, 3, 9, 20, 20, 9, 3, 0
9      -1, 4, -10, 34, 45, -11, 4, -1
10     -1, 4, -10, 31, 47, -9, 3, -1
11     -1, 3, -8, 26, 52, -11, 4, -1
12     0, 1, -5, 17, 58, -10, 4, -1
13     0, 1, -4, 13, 60, -8, 3, -1
14     0, 1, -3, 8, 62, -5, 2, -1
15     0, 1, -2, 4, 63, -3, 1, 0
=====  ======================================

Intermediate samples
~~~~~~~~~~~~~~~~~~~~

For output sample ``(x, y)``, tap ``i`` reads column
``pad(5 + ox + x + i - 3)`` and tap ``j`` reads row
``pad(5 + oy + y + j - 3)``. For 10-bit video the standard's shifts are
``shift1 = 2``, ``shift2 = 6`` and ``shift3 = 4``:

::

   integer (fx = fy = 0):    P = W[row 3][col 3] << 4
   horizontal only (fy = 0): P = (sum_i fx[i] * W[row 3][col i]) >> 2
   vertical only (fx = 0):   P = (sum_j fy[j] * W[row j][col 3]) >> 2
   both:                     h[j] = (sum_i fx[i] * W[row j][col i]) >> 2
                             P = (sum_j fy[j] * h[j]) >> 6

There is no rounding offset in either pass. The horizontal pass comes
first, and swapping the passes changes the result, because the first
shift truncates. The two-pass form with phase 0 on one axis gives exactly
the one-pass result on the other axis (the phase-0 row is a 64 at tap 3),
so the hardware may always run both passes.

As an example, a window with 1023 on tap 2 and 0 elsewhere, horizontal
phase 8 and vertical phase 0, gives ``(9 x 1023) >> 2 = 2301`` with the
alternative filter and ``(-11 x 1023) >> 2 = -2814`` with the regular one.

The prediction buffer holds ``P - 8192``, and BDOF and the average add the
8192 back. The model and this page use ``P`` itself.

Border samples
~~~~~~~~~~~~~~

BDOF needs one more sample on each side of the subblock (columns -1 and 16
for rows 0 to 15, rows -1 and 16 for columns 0 to 15, 64 per list). The
standard fetches them as integer samples at the position nearest the
refined one, rounding the phase with ``phase >> 3``:

::

   bx = 5 + ox + (fx >> 3)
   by = 5 + oy + (fy >> 3)
   column -1, row y:  W[pad(by + y)][pad(bx - 1)] << 4
   column 16, row y:  W[pad(by + y)][pad(bx + 16)] << 4
   row -1, column x:  W[pad(by - 1)][pad(bx + x)] << 4
   row 16, column x:  W[pad(by + 16)][pad(bx + x)] << 4

With a phase of 12 on x, for example, column -1 is taken one sample to the
right of the column that truncating the refined position would give. The
corner samples are never used. Since ``ox`` and ``oy`` lie between -2 and
2, the border reads stay within rows and columns 2 to 24 without the
clamp, but the block applies it anyway.

BDOF
----

BDOF works on the 4x4 blocks of the subblock. In this section ``P0`` and
``P1`` are the intermediate samples of the two lists, extended by their
border samples to rows and columns -1 to 16.

Gradients are formed for every sample of the subblock (``x`` and ``y``
from 0 to 15), with ``shift1 = 6``:

::

   gx(x, y) = (P[y][x + 1] >> 6) - (P[y][x - 1] >> 6)
   gy(x, y) = (P[y + 1][x] >> 6) - (P[y - 1][x] >> 6)

The border samples enter only here, in the gradients of rows and columns
0 and 15.

For the 4x4 block at ``(4bx, 4by)`` the sums run over the 6x6 window of
positions ``4bx - 1`` to ``4bx + 4`` and ``4by - 1`` to ``4by + 4``. A
position outside the subblock takes the gradients and samples of the
nearest position inside, ``(Clip3(0, 15, x), Clip3(0, 15, y))``. With
``shift2 = 4`` and ``shift3 = 1``:

::

   tempH = (gx0 + gx1) >> 1
   tempV = (gy0 + gy1) >> 1
   diff  = (P1 >> 4) - (P0 >> 4)

   sGx2  = sum |tempH|
   sGy2  = sum |tempV|
   sGxdI = sum sign(tempH) * diff
   sGydI = sum sign(tempV) * diff
   sGxGy = sum sign(tempV) * tempH

The flow offsets are clipped to -15 to 15 (``mvRefineThres = 1 << 4``):

::

   vx = sGx2 > 0 ? Clip3(-15, 15, (sGxdI << 2) >> floor(log2(sGx2))) : 0
   vy = sGy2 > 0 ? Clip3(-15, 15, ((sGydI << 2) - ((vx * sGxGy) >> 1))
                                  >> floor(log2(sGy2))) : 0

The standard writes ``vx * sGxGy`` as
``((vx * (sGxGy >> 12)) << 12) + vx * (sGxGy & 4095)``, which is the same
product split for a 32-bit datapath.

Every sample of the 4x4 block then gets the correction

::

   b(x, y) = vx * (gx0 - gx1) + vy * (gy0 - gy1)

with no halving. BDOF changes only this correction. The vectors and the
sample positions stay as they are.

Average
-------

With ``shift4 = 15 - 10 = 5`` and ``offset4 = 16``, the output sample is

::

   out = Clip3(0, 1023, (P0 + P1 + b + 16) >> 5)

with ``b = 0`` when BDOF is off for the subblock. For example,
intermediates of 33,247 and -16,880 average to
``(33247 - 16880 + 16) >> 5 = 511``.

Subblock shapes
---------------

A CU of width W and height H is split into subblocks of ``sbW = min(W, 16)``
by ``sbH = min(H, 16)`` samples. Besides 16x16 this gives 16x8 subblocks
(CUs 16x8 to 128x8), 8x16 subblocks (CUs 8x16 to 8x128) and the 8x8 CU,
which is one subblock. The standard allows DMVR and BDOF on a CU with both
sides at least 8 and at least 128 samples, so 16x8 and 8x16 subblocks are
searched and take BDOF exactly as a 16x16 subblock does, and an 8x8 CU
takes neither.

=============  ==========  ===============  ================  ===============
Subblock       Window      SAD differences  Early exit below  BDOF off below
=============  ==========  ===============  ================  ===============
16x16          27x27       128              256               512
16x8           27x19       64               128               256
8x16           19x27       64               128               256
8x8 CU         19x19       not searched
=============  ==========  ===============  ================  ===============

The processes above keep their form. Only the sizes, the clamp and the
thresholds below depend on the shape, and every other rule (weights,
rounding, tie order, error surface, vector clip, 8-tap filter, BDOF sums
and average) is the same for every shape.

Windows
~~~~~~~

The window is ``sbW + 11`` samples wide and ``sbH + 11`` tall, with its
origin 5 samples above and left of the subblock at the merge vector's
integer position as before, so subblock sample ``(x, y)`` is still
``W[5 + y][5 + x]``. The packing into words and the flags that give a
window's shape are in the Interface document, under Window streams.

SAD rows and thresholds
~~~~~~~~~~~~~~~~~~~~~~~

The bilinear block covers ``x`` from -2 to ``sbW + 1`` and ``y`` from -2 to
``sbH + 1``, which reads window rows 3 to ``sbH + 7`` and columns 3 to
``sbW + 7``. The SAD sums subblock rows 0, 2 to ``sbH - 2`` and columns 0
to ``sbW - 1``, which is ``sbW x sbH / 2`` differences (at most 65,472 for
16x8 and 8x16).

The search exits early when ``cost[12]`` is below ``sbW x sbH``, and BDOF
is turned off when the minimum cost is below ``2 x sbW x sbH``. For 16x8
and 8x16 a raw centre SAD of 169 gives a weighted cost of 127 and exits
early, while 170 gives 128 and is searched.

Padding clamp
~~~~~~~~~~~~~

Every interpolation and border read clamps its column to 2 to ``sbW + 8``
and its row to 2 to ``sbH + 8``:

::

   pad_x(i) = Clip3(2, sbW + 8, i)
   pad_y(i) = Clip3(2, sbH + 8, i)

On a side of 8 the window's rows or columns 0, 1, 17 and 18 are never
read.

Border samples
~~~~~~~~~~~~~~

The border samples are columns -1 and ``sbW`` for rows 0 to ``sbH - 1`` and
rows -1 and ``sbH`` for columns 0 to ``sbW - 1``, which is
``2 x (sbW + sbH)`` per list (48 for 16x8 and 8x16). They are taken with
the same nearest-integer rule:

::

   column -1,  row y:     W[pad_y(by + y)][pad_x(bx - 1)] << 4
   column sbW, row y:     W[pad_y(by + y)][pad_x(bx + sbW)] << 4
   row -1,  column x:     W[pad_y(by - 1)][pad_x(bx + x)] << 4
   row sbH, column x:     W[pad_y(by + sbH)][pad_x(bx + x)] << 4

BDOF edges and clamps
~~~~~~~~~~~~~~~~~~~~~

Gradients are formed for ``x`` from 0 to ``sbW - 1`` and ``y`` from 0 to
``sbH - 1``, and their neighbours at -1, ``sbW`` and ``sbH`` are the
border samples. A 16x8 or 8x16 subblock has eight 4x4 blocks, and a
position of a 6x6 window outside the subblock takes the nearest one
inside, ``(Clip3(0, sbW - 1, x), Clip3(0, sbH - 1, y))``.

Note that the prediction buffer slot of a 16x8 subblock can still hold
rows 8 to 15 of an earlier 16x16 subblock. Row 8 of a 16x8 subblock is its
border row, so it must come from the window and never from the buffer.

8x8 CU
~~~~~~

An 8x8 CU is not searched and takes no BDOF, whatever its DMVR and BDOF
enables say. Both lists are interpolated at their merge vectors with the
8-tap filter (the half-sample filter index applies), and the output is the
plain average

::

   out = Clip3(0, 1023, (P0 + P1 + 16) >> 5)

Its ``mv_data`` beat has ``refined = 0`` and ``dx = dy = 0``. The border
samples are not needed.

Value ranges
------------

The ranges below are bounds over all inputs. The SAD, intermediate,
gradient and diff rows are printed by
``python3 model/weaver_model.py --ranges``, and the BDOF sums follow from
them by hand (36 terms per sum). The intermediate extremes are reached
by the phase-8 patterns of the ``extremes`` case.

==============================  ====================  ============
Value                           Range                 Signed bits
==============================  ====================  ============
bilinear sample                 0 to 1,023            11
SAD, one offset                 0 to 130,944          18
intermediate, integer phase     0 to 16,368           15
intermediate, one pass          -6,138 to 22,506      16
intermediate, two passes        -16,880 to 33,247     17
stored in the buffer (- 8192)   -25,072 to 25,055     16
border sample                   0 to 16,368           15
gradient, tempH, tempV          -783 to 783           11
diff                            -3,132 to 3,132       13
sGx2, sGy2                      0 to 28,188           16
sGxGy                           -28,188 to 28,188     16
sGxdI, sGydI                    -112,752 to 112,752   18
vx, vy                          -15 to 15             5
correction ``b``                -46,980 to 46,980     17
dx, dy                          -32 to 32             7
==============================  ====================  ============

The two-pass minimum is ``(88 x -6138 - 24 x 22506) >> 6``, which is
-16,879.5 rounded down to -16,880, so the stored range is -25,072 to
25,055 and fits the 16-bit buffer word.

Differences from the specification
----------------------------------

The specification was written before this restatement. Where it is
silent or differs from the standard, the block follows the standard.

===========================================  ================================================
Specification                                Standard, as implemented
===========================================  ================================================
SAD on alternate rows, rows unstated         rows 0, 2 to 14 of the subblock, no scaling
early exit and minimum over the 25 SADs      the centre SAD is weighted to
                                             ``sad - (sad >> 2)`` first
BDOF off below 2 x 16 x 16 on the minimum    the minimum includes the centre weight, and an
SAD                                          early exit always turns BDOF off
nothing on the refined vector range          refined vectors are clipped to 18 bits
===========================================  ================================================

Decisions
---------

These points are not settled by the specification, or the sources could
be read two ways. The model and the test cases follow the choice given here.

* The refined vectors are clipped to the 18-bit range, as VVdeC does.
  Without the clip, a merge vector within 32/16 of the limit would leave
  the 18-bit field. Only such vectors are affected, and the ``random``
  case holds a few.
* The ``mv_data`` offset is the unclipped ``(dx, dy)``, so reconstruction
  and chroma see the offset that the search chose.
* A subblock of a CU without DMVR reports ``refined = 0`` and a zero
  offset, whatever its search found.
* The tie rules of the minimum (centre first, then raster order) are
  VVdeC's. A different order gives a different vector only when two costs
  are equal.
* The clamp to rows and columns 2 to 24 is applied to every interpolation
  and border read, also when it cannot act.
* A subblock with a short window is left out of the expected beats and
  listed in ``skip.hex``. Its samples depend on stale buffer contents,
  which the model does not follow across a reset.
* A subblock whose window shape flags differ from its command's shape on
  either list is treated the same way. The model frames that window by its
  own flags, as the writer does, and processes the subblock with the
  command's shape.
* A command that sets a size bit beside a non-zero size code takes the
  size of the bit, so its subblocks are checked. The model reports that
  the sticky error is expected for such a stream.

Checking the model
------------------

``model/crosscheck.py`` recomputes every case with a second
implementation written apart from the model. It works on flat buffers,
holds the intermediates less 8192 from the first pass on as VVdeC does,
reads a padded copy of the ``(sbW + 7) x (sbH + 7)`` block for refined
subblocks, uses the closed-form quotient instead of the three-step
division and follows VVdeC's order of BDOF steps. It also shows that the
model's beats do not change when the outer ring of every window is
overwritten, and that every ring sample of every complete window in the
case files differs from the padded sample it would replace. Both
implementations rest on the same reading of the standard, so this check
finds coding faults in either one, not a misreading of the standard.

``python3 model/weaver_model.py --trace tests/cases/NAME --sb N`` prints
the bilinear blocks, the 25 costs, the refinement result, the
intermediate and border samples of both lists, the BDOF sums and offsets
per 4x4 block and the output samples of subblock ``N``. For an 8x8 CU it
skips the search part.
