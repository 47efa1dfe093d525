Cliffrose-MDE specification
===========================

Cliffrose-MDE chooses the coding mode of every 16x16 luma macroblock for an
SVAC surveillance encoder. For each macroblock it evaluates skip, quarter-pel
inter predictions around two candidate vectors from the integer motion
estimator, and the five 8x8 luma intra modes. Each is costed as its SATD plus
a lambda-weighted bit estimate, and one decision goes south to the transform
and entropy stage. The chosen prediction is reconstructed so that the next
block's intra neighbors are exact. The block is hardened flat in ASAP7 at
1.06 GHz (943 ps), with about 50,000 standard cells and five SRAM macros, in a
4:1 outline between the motion estimator on the north edge and the transform
stage on the south edge.

Ports, beats, the register ring and the outcome of colliding requests are in
the Cliffrose-MDE interface document. This document gives the function, the
schedule and the physical plan. The Python reference model in ``model/``
follows it exactly, and every decision of the RTL must equal the model's.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``mde_in``
     - Skid buffers of the two north interfaces, patch row packing, writes
       into the patch banks and the original store, tag pairing.
   * - ``mde_ctrl``
     - Macroblock sequencer, round schedule, job dispatch, the two stall
       terms, frame start and table activation.
   * - ``mde_refbuf``
     - The two patch banks (``u_ref0``, ``u_ref1``), the round row sequence,
       the patch row broadcast register and a second read register for the
       final reconstruction.
   * - ``mde_origbuf``
     - The original pixel store (``u_orig``) with its access slots, and the
       original pixel broadcast register.
   * - ``mde_lane``
     - One of ``LANES`` identical lanes. Window buffer, quarter-pel
       interpolator, 8x8 intra predictor, difference, 4x4 Hadamard SATD and
       the four quadrant sums.
   * - ``mde_intra``
     - Row-above store (``u_rowabove``), neighbor store (``u_nbr``), the
       neighbor set of the current 8x8 block and its broadcast to the lanes.
   * - ``mde_recon``
     - Prediction of the chosen mode, forward 8x8 transform, quantization,
       dequantization, inverse transform and clipping. Its interpolator
       applies the standard's luma interpolation (see Reconstruction
       interpolation) for the final reconstruction of inter and skip
       macroblocks.
   * - ``mde_cost``
     - Bit estimates, costs, partition minima, pruning and the macroblock
       decision.
   * - ``mde_out``
     - Decision FIFO and the ``dec_*`` interface.
   * - ``mde_ring``
     - Register ring on ``ring_clk`` and the handshake into ``core_clk``.

SRAMs, clock gates and synchronizers are used only through the wrappers
``mde_sram_64x256``, ``mde_sram_128x64``, ``mde_sram_256x128``,
``mde_sram_256x64``, ``mde_clock_gate``, ``mde_sync`` and ``mde_reset_sync``.

Normal operation
----------------

The motion estimator sends each macroblock as a burst of patch beats and a
burst of macroblock beats, with the same tag on both. Patches arrive ahead of
use, so a macroblock can be costed while the next one is written. When both
bursts of a macroblock are stored and the previous macroblock's rounds have
been issued, the sequencer copies the header and the active table into the
macroblock's context and issues its rounds. All lanes run in lockstep rounds.
In a round every lane evaluates one job over the same original pixels, so the
original pixels and the patch rows are broadcast. Each job returns four
quadrant SATD sums to ``mde_cost``, which keeps the best vector of every
partition, the skip cost and the intra costs, and decides the macroblock
after its last round. The decision is pushed into the output FIFO as two
beats, and ``mde_recon`` reconstructs what the next macroblocks need.

Geometry and vectors
--------------------

A macroblock at column ``mb_x`` and row ``mb_y`` covers picture rows
``16*mb_y`` to ``16*mb_y+15``. Inside it, pixel (``y``, ``x``) has ``y`` and
``x`` from 0 to 15, and 8x8 block ``k`` has its origin at (``8*(k/2)``,
``8*(k%2)``). Candidate ``p`` has the full-pel vector (``cand_p_x``,
``cand_p_y``), and its patch holds the reference pixels from 4 rows above and
4 columns left of the displaced macroblock, so macroblock pixel (``y``, ``x``)
at displacement zero is patch pixel (``y+4``, ``x+4``).

Vectors are in quarter-pel units. A prediction from patch ``p`` with offset
``(dx, dy)`` has the vector (``4*cand_p_x + dx``, ``4*cand_p_y + dy``).

Interpolation
-------------

For macroblock pixel (``y``, ``x``) and offset (``dx``, ``dy``):

- ``X = 4*(x+4) + dx`` and ``Y = 4*(y+4) + dy``
- ``ix = X >> 2``, ``fx = X & 3``, ``iy = Y >> 2``, ``fy = Y & 3``
- for each row ``r`` from ``iy-1`` to ``iy+2``:
  ``h[r] = F[fx][0]*P[r][ix-1] + F[fx][1]*P[r][ix] + F[fx][2]*P[r][ix+1] +
  F[fx][3]*P[r][ix+2]``
- ``v = F[fy][0]*h[iy-1] + F[fy][1]*h[iy] + F[fy][2]*h[iy+1] +
  F[fy][3]*h[iy+2]``
- the prediction is ``clip((v + 32) >> 6)`` into 0 to 255, with an
  arithmetic shift.

``P`` is the patch, and the filter taps are:

.. list-table::
   :header-rows: 1

   * - Fraction
     - ``F[f]``
   * - 0
     - 0, 8, 0, 0
   * - 1
     - -1, 7, 3, -1
   * - 2
     - -1, 5, 5, -1
   * - 3
     - -1, 3, 7, -1

``h`` fits in 13 signed bits and ``v`` in 17. The taps are applied at every
fraction, including 0, so an offset is inside the patch when every tap
position lies in rows and columns 0 to 23. For every pixel of a 16x16 block
that holds when ``dx`` and ``dy`` both lie in -12 to 11.

These taps are the project's own costing interpolation. The lanes use them
for every inter and skip cost, and they are not the standard's. They agree
with the standard's luma interpolation where both fractions are 0 or 2 and
differ where a fraction is odd. A decoder predicts inter blocks with the
standard's interpolation, so the reconstruction of inter and skip blocks uses
that one instead, as the next section gives.

Reconstruction interpolation
----------------------------

Blocks 1 to 3 of an inter or skip macroblock are predicted with the luma
sample interpolation of GB/T 20090.2 (Information technology - Advanced
coding of audio and video - Part 2: Video), clause Inter prediction, luma
sample interpolation. GB/T 25724 (Technical specifications for surveillance
video and audio coding) cites that standard as a normative reference. The
standard's text was not available here, so the formulas follow its decoding
process as the public FFmpeg AVS decoder (``cavs``) implements it, as for
intra prediction.

``X``, ``Y``, ``ix``, ``fx``, ``iy`` and ``fy`` are formed as for the costing
interpolation. The prediction is separable. A row pass filters each needed
patch row around column ``ix``, and a column pass filters those row sums
around row ``iy``. Each pass applies one of four six-tap filters to the
samples at positions -2 to 3 from the integer position:

.. list-table::
   :header-rows: 1

   * - Filter
     - Taps on positions -2 to 3
     - Scale
   * - Full
     - 0, 0, 8, 0, 0, 0
     - 8
   * - Half
     - 0, -1, 5, 5, -1, 0
     - 8
   * - Left quarter
     - -1, -2, 96, 42, -7, 0
     - 128
   * - Right quarter
     - 0, -7, 42, 96, -2, -1
     - 128

The row pass takes its filter from ``fx`` and the column pass from ``fy``.
Fraction 0 takes the full filter, 1 the left quarter, 2 the half and 3 the
right quarter filter. When both fractions are odd, both passes take the half
filter instead and the integer sample nearest to the position,
``P[iy + fy/2][ix + fx/2]``, is added 64 times to the column sum.

- ``r[k] = G[0]*P[iy+k][ix-2] + G[1]*P[iy+k][ix-1] + ... + G[5]*P[iy+k][ix+3]``
  for ``k`` from -2 to 3, with ``G`` the row filter
- ``s = H[0]*r[-2] + H[1]*r[-1] + ... + H[5]*r[3]``, with ``H`` the column
  filter, plus ``64*P[iy + fy/2][ix + fx/2]`` when both fractions are odd
- the prediction is ``clip((s + (1 << (n-1))) >> n)`` into 0 to 255, with
  ``n`` 6 when both filters are full or half, 10 when one of them is a
  quarter filter, and 7 when both fractions are odd

The quarter filters are the standard's sample formulas written out. With
``b[k] = -P[k-1] + 5*P[k] + 5*P[k+1] - P[k+2]`` along a row, the sample a
quarter to the right of ``P[0]`` is ``clip((b[-1] + 56*P[0] + 7*b[0] +
8*P[1] + 64) >> 7)``, which is the left quarter filter with the full filter
in the other pass. The other quarter positions follow by mirroring and by
exchanging rows and columns. Where the other fraction is 2, the same formula
takes the other pass's half-sample sums in place of the samples, with 512 in
place of 64 and a shift of 10.

A row sum fits in 17 signed bits (at most 35,190, from a quarter filter) and
a column sum in 20 (at most 357,000 in magnitude, where a quarter filter
meets the half filter). Two quarter filters never meet, because both odd
fractions take the half filter in both passes.

The taps that are not zero reach two samples before and three after the
integer position. For the pixels of blocks 1 to 3 (``x`` and ``y`` from 0 to
15) and offsets with both components in -12 to 11, the prediction reads
outside the patch exactly when one component is -11 or 11 and the other is
even. That is 48 of the 576 offsets. At -11 the fraction is 1 and the left
quarter filter reaches column or row -1, and at 11 the fraction is 3 and the
right quarter filter reaches 24. An odd other component makes both passes
take the half filter, which stays inside. Skip is therefore not evaluated in
a patch at those 48 offsets (see Predicted vector and skip), so every
reconstructed neighbor equals a decoder's. The offsets of inter jobs lie in
-3 to 3 and are always inside.

Inter jobs
----------

Each candidate is refined in two steps. The first step evaluates the full-pel
position and its eight half-pel neighbors, as offsets in this order:

.. list-table::
   :header-rows: 1

   * - Job
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - (dx, dy)
     - (0, 0)
     - (-2, -2)
     - (0, -2)
     - (2, -2)
     - (-2, 0)
     - (2, 0)
     - (-2, 2)
     - (0, 2)
     - (2, 2)

The second step evaluates the eight quarter-pel neighbors of the candidate's
best first-step offset ``(bx, by)`` for the 16x16 partition, in the order
``(bx-1, by-1)``, ``(bx, by-1)``, ``(bx+1, by-1)``, ``(bx-1, by)``, ``(bx+1,
by)``, ``(bx-1, by+1)``, ``(bx, by+1)``, ``(bx+1, by+1)``. The best first-step
offset is the one with the lowest 16x16 cost (as defined under costs below),
and the earlier job wins a tie.

The job order of a macroblock, which decides every tie below, is: candidate
0 first step, candidate 1 first step, candidate 0 second step, candidate 1
second step, each in the order above. Skip and the intra jobs stand apart.

A foreground macroblock (``roi`` 1 to 3) evaluates both candidates in both
steps. A background macroblock (``roi`` 0) evaluates only the first step of
candidate 0.

SATD
----

For a 4x4 block of differences ``D = original - prediction``, the SATD is the
sum of the absolute values of ``H * D * H``, with the unscaled 4-point
Hadamard matrix::

    H = [ 1  1  1  1 ]
        [ 1 -1  1 -1 ]
        [ 1  1 -1 -1 ]
        [ 1 -1 -1  1 ]

A 4x4 SATD is at most 16,320 and fits in 14 bits. An inter job sums the
SATD of the four 4x4 blocks of each 8x8 quadrant into four quadrant sums
``Q0`` to ``Q3`` (16 bits each), so a 16x16 SATD is at most 261,120.
An intra job returns one sum over its 8x8 block. Partition SATDs are formed
from the quadrant sums:

.. list-table::
   :header-rows: 1

   * - Partition
     - Parts
   * - 16x16
     - ``Q0+Q1+Q2+Q3``
   * - 16x8
     - top ``Q0+Q1``, bottom ``Q2+Q3``
   * - 8x16
     - left ``Q0+Q2``, right ``Q1+Q3``
   * - 8x8
     - ``Q0``, ``Q1``, ``Q2``, ``Q3``

Costs and bit estimates
-----------------------

Every cost is ``SATD + ((lambda * bits) >> 4)``, with ``lambda`` the table's
entry for the macroblock's ROI class. Costs are 20-bit unsigned values. The
largest cost that can occur is below 2^19, so no sum overflows. The all-ones
value marks a mode that was not evaluated, and such a mode is never
chosen.

The length of a signed Exp-Golomb code gives the vector bits. For a
component difference ``v``, ``code = 2*|v| - 1`` when ``v > 0`` and
``2*|v|`` otherwise, and ``se(v) = 2*floor(log2(code + 1)) + 1``. The vector
bits of ``mv`` are ``se(mv_x - pred_x) + se(mv_y - pred_y)``, where ``pred``
is the macroblock's predicted vector.

.. list-table::
   :header-rows: 1

   * - Cost
     - Formula
   * - Partition part (best over all inter jobs)
     - part SATD + ``(lambda * vector bits) >> 4``
   * - 16x16
     - part cost + ``(lambda * 3) >> 4``
   * - 16x8 and 8x16
     - sum of the two part costs + ``(lambda * 5) >> 4``
   * - 8x8
     - sum of the four part costs + ``(lambda * 7) >> 4``
   * - Inter
     - lowest of the four, ties to the order 16x16, 16x8, 8x16, 8x8
   * - Skip
     - 16x16 SATD at the skip vector + ``(lambda * 1) >> 4``
   * - Intra block
     - 8x8 SATD + ``(lambda * mode bits) >> 4``, best over the available
       modes, ties to the lower mode number
   * - Intra
     - sum of the four block costs + ``(lambda * 5) >> 4``

For each partition part ``mde_cost`` keeps the lowest part cost and its
vector, and an earlier job wins a tie. The mode bits are 1 when the mode
equals the predicted mode and 4 otherwise. The predicted mode is the lower of
the modes of the blocks to the left and above, and it is 2 (DC) when either
of those blocks is unavailable or not intra. Blocks of the macroblock itself
count as intra.

The macroblock takes the lowest of the skip, inter and intra costs, with ties
to the order skip, inter, intra.

The bit estimates are the project's own. They are not the standard's rate
terms.

Predicted vector and skip
-------------------------

The predicted vector is the component-wise median of three neighbor vectors:

- A: block 1 of the left macroblock
- B: block 2 of the macroblock above
- C: block 2 of the macroblock above and to the right, or, when that one is
  unavailable, block 3 of the macroblock above and to the left

An unavailable neighbor, or one that is intra, gives the vector (0, 0). A
skip macroblock's blocks all carry its skip vector.

The skip vector is the predicted vector. Skip is evaluated in the patch of
candidate ``p`` when ``d = skip - 4*cand_p`` has both components in -12 to 11
and a component of -11 or 11 only beside an odd other component. The
costing taps and the reconstruction interpolation then both read that patch
alone. A background macroblock tries candidate 0 only. A foreground
macroblock tries candidate 0 and then candidate 1. Otherwise skip is not evaluated and its
cost is all ones. A skip job takes a free slot in the last first-step round
of its candidate, so it can be issued only after the left macroblock has been
decided. Every inter cost uses the predicted vector too, so ``mde_cost``
costs the first round of a macroblock only after the left macroblock's
decision.

Intra prediction
----------------

The intra modes are the 8x8 luma intra prediction of GB/T 20090.2
(Information technology - Advanced coding of audio and video - Part 2:
Video). GB/T 25724 cites that standard as
a normative reference. The standard's text was not available here, so the
formulas and tables of this section and the next follow its decoding
process as the public FFmpeg AVS decoder (``cavs``) implements it.

An 8x8 block is predicted from the 16 pixels above it ``A[0]`` to ``A[15]``
(8 above and 8 above and to the right), the 8 pixels to its left ``L[0]`` to
``L[7]``, and the above-left pixel ``Q``. Block 0 also takes the 8 pixels
below its left neighbors, rows 8 to 15 of the left macroblock's right column,
as ``L[8]`` to ``L[15]``. The pixels form two arrays of 18 entries:

.. list-table::
   :header-rows: 1

   * - Index
     - ``top``
     - ``left``
   * - 0
     - ``Q`` if the above-left pixel exists, otherwise ``top[1]``
     - ``Q`` if the above-left pixel exists, otherwise ``left[1]``
   * - 1 to 8
     - ``A[0]`` to ``A[7]``
     - ``L[0]`` to ``L[7]``
   * - 9 to 16
     - ``A[8]`` to ``A[15]``
     - ``L[8]`` to ``L[15]`` in block 0, ``left[8]`` in blocks 1, 2 and 3
   * - 17
     - ``top[16]``
     - ``left[16]``

The filtered neighbor at index ``i`` of an array ``a`` is ``LP(a, i) =
(a[i-1] + (2 * a[i]) + a[i+1] + 2) >> 2``. For pixel (``y``, ``x``) of the
block, with ``x`` and ``y`` from 0 to 7:

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - Needs
     - ``pred[y][x]``
   * - 0
     - Vertical
     - above
     - ``top[x+1]``
   * - 1
     - Horizontal
     - left
     - ``left[y+1]``
   * - 2
     - DC
     - nothing
     - ``(LP(top, x+1) + LP(left, y+1)) >> 1`` with above and left,
       ``LP(top, x+1)`` with above only, ``LP(left, y+1)`` with left only,
       and 128 with neither
   * - 3
     - Down left
     - above and left
     - ``(LP(top, x+y+2) + LP(left, x+y+2)) >> 1``
   * - 4
     - Down right
     - above, left and above-left
     - ``LP(top, x-y)`` for ``x > y``, ``LP(left, y-x)`` for ``x < y``, and
       ``(left[1] + (2 * top[0]) + top[1] + 2) >> 2`` for ``x = y``

For example, block 1 of the first macroblock of a frame has nothing above,
and if its left pixels are 0, 0, 0, 0, 255, 255, 255, 255, DC predicts rows
0 to 7 as 0, 0, 0, 64, 191, 255, 255 and 255, each row flat.

A mode whose neighbors are not available is not evaluated. Availability
follows the picture and the coding order:

.. list-table::
   :header-rows: 1

   * - Block
     - Above
     - Left
     - Above right
     - Above left
   * - 0
     - macroblock above
     - macroblock to the left, rows 0 to 15
     - macroblock above, pixels 8 to 15
     - macroblock above and to the left, its pixel 15
   * - 1
     - macroblock above
     - block 0
     - macroblock above and to the right
     - macroblock above, pixel 7
   * - 2
     - block 0
     - macroblock to the left, rows 8 to 15
     - block 1
     - macroblock to the left, row 7
   * - 3
     - block 1
     - block 2
     - never
     - block 0, pixel (7, 7)

A macroblock above exists when ``mb_y > 0``, one to the left when ``mb_x >
0``, one above and to the right when ``mb_y > 0`` and ``mb_x`` is below
``width_minus_1``, and one above and to the left when both ``mb_x`` and
``mb_y`` are above 0. After a core reset none of them exists until the next
``frame_start``. When above is available and above right is not, ``A[8]`` to
``A[15]`` repeat ``A[7]``.

Reconstruction
--------------

The reconstruction of an 8x8 block uses the dequantization and the inverse
transform of GB/T 20090.2, so that the reconstructed pixels, and with them the neighbors of later
blocks, equal a decoder's. The forward transform and the forward
quantization are the project's own, chosen to pair with them. The transform
and entropy stage must quantize with exactly the same formula, or the levels
that it codes differ from those reconstructed here and a decoder's neighbors
differ from the block's.

With ``R = original - prediction`` and the standard's transform matrix
``T`` below, the steps are:

1. forward rows:
   ``a[i][j] = ((sum over k of R[i][k] * T[j][k]) + 4) >> 3``
2. forward columns:
   ``c[i][j] = ((sum over k of T[i][k] * a[k][j]) + 32) >> 6``
3. quantization:
   ``level[i][j] = sign(c[i][j]) * (((|c[i][j]| * QF[qp % 8][i][j]) + f) >> (11 + (qp / 8)))``,
   with ``f = (1 << (11 + (qp / 8))) / 3``
4. dequantization:
   ``w[i][j] = ((level[i][j] * DM[qp]) + (1 << (DS[qp] - 1))) >> DS[qp]``
5. inverse rows:
   ``e[i][j] = ((sum over k of w[i][k] * T[k][j]) + 4) >> 3``
6. inverse columns:
   ``g[i][j] = ((sum over k of T[k][i] * e[k][j]) + 64) >> 7``
7. ``clip(prediction + g)`` into 0 to 255

Every shift is arithmetic, and ``/`` is integer division. ``sign(c)`` applies
to the shifted magnitude, so a level of 0 stays 0. ``qp`` takes every value
from 0 to 63. No intermediate value is clipped.

.. code-block:: text

    T = [  8   8   8   8   8   8   8   8 ]
        [ 10   9   6   2  -2  -6  -9 -10 ]
        [ 10   4  -4 -10 -10  -4   4  10 ]
        [  9  -2 -10  -6   6  10   2  -9 ]
        [  8  -8  -8   8   8  -8  -8   8 ]
        [  6 -10   2   9  -9  -2  10  -6 ]
        [  4 -10  10  -4  -4  10 -10   4 ]
        [  2  -6   9 -10  10  -9   6  -2 ]

The dequantization shift ``DS`` and multiplier ``DM`` are the standard's, by
``qp``:

.. list-table::
   :header-rows: 1

   * - ``qp``
     - ``DS``
     - ``DM``
   * - 0 to 7
     - 14, 14, 14, 14, 14, 14, 14, 14
     - 32768, 36061, 38968, 42495, 46341, 50535, 55437, 60424
   * - 8 to 15
     - 13, 13, 13, 13, 13, 13, 13, 13
     - 32932, 35734, 38968, 42495, 46177, 50535, 55109, 59933
   * - 16 to 23
     - 13, 12, 12, 12, 12, 12, 12, 12
     - 65535, 35734, 38968, 42577, 46341, 50617, 55027, 60097
   * - 24 to 31
     - 11, 11, 11, 11, 11, 11, 11, 11
     - 32809, 35734, 38968, 42454, 46382, 50576, 55109, 60056
   * - 32 to 39
     - 11, 10, 10, 10, 10, 10, 10, 10
     - 65535, 35734, 38968, 42495, 46320, 50515, 55109, 60076
   * - 40 to 47
     - 10, 9, 9, 9, 9, 9, 9, 9
     - 65535, 35744, 38968, 42495, 46341, 50535, 55099, 60087
   * - 48 to 55
     - 9, 8, 8, 8, 8, 8, 8, 8
     - 65535, 35734, 38973, 42500, 46341, 50535, 55109, 60097
   * - 56 to 63
     - 7, 7, 7, 7, 7, 7, 7, 7
     - 32771, 35734, 38965, 42497, 46341, 50535, 55109, 60099

The forward quantization factor inverts the dequantization of ``qp`` 0 to
7 and the different norms of the rows of ``T``, and the shift by ``qp / 8``
doubles the step every eight ``qp``, as the standard's step nearly does:

.. code-block:: text

    QF[m][i][j] = ((2 * num) + den) / (2 * den),  m = 0 to 7
    num = 1 << (30 + DS[m])
    den = N[i] * N[j] * DM[m]

This is ``num / den`` rounded half up. ``N[k]`` is the squared norm of row
``k`` of ``T`` (512, 442, 464, 442, 512, 442, 464, 442), so ``QF`` depends
only on ``qp % 8``, ``i % 4`` and ``j % 4``, 48 values in all. It lies
between 1,111 and 2,748 and needs 12 unsigned bits. For example,
``QF[0][0][0]`` is 2,048 and ``QF[7][1][1]`` is 1,490. Because ``w`` is then
close to ``c * 2^19 / (N[i] * N[j])``, within 0.5% where the standard's step
is not an exact power of two times that of ``qp % 8``, the inverse steps
give back the residual. At ``qp`` 0, ``g`` differs from ``R`` by at most 2
on the model's self-check blocks.

Intermediate widths
~~~~~~~~~~~~~~~~~~~

The widths follow from ``|R| <= 255`` and the absolute row sums ``S`` of
``T`` (64, 54, 56, 54, 64, 54, 56, 54). Every column of ``T`` has an
absolute sum of 57.

.. list-table::
   :header-rows: 1

   * - Value
     - Bound
     - Signed bits
   * - ``a``
     - 2,040
     - 12
   * - ``c``
     - 2,040
     - 12
   * - ``level``
     - 2,040
     - 12
   * - ``w``
     - 4,145
     - 14
   * - ``e``
     - 6,443
     - 14
   * - ``g``
     - 1,311
     - 12

Column ``j`` of ``a`` is bounded by ``A[j] = ((255 * S[j]) + 4) >> 3``, which
is 2,040 at most, and ``c[i][j]`` by ``((S[i] * A[j]) + 32) >> 6``, which is
2,040 at most. Both ``level`` and ``w`` grow with ``|c|``, so their bounds
are their values at each position's largest ``|c|``, taken over every
``qp``. The largest level is 2,040 (``qp`` 0, position (0, 0)) and the
largest ``|w|`` is 4,145. The product ``(|c| * QF) + f`` needs 23 unsigned
bits and ``(level * DM) + (1 << (DS - 1))`` 28 signed bits.

For ``e`` and ``g``, each ``w[i][k]`` is split into ``c_exact[i][k] * 2^19
/ (N[i] * N[k])``, where ``c_exact`` is ``c`` before rounding, and an error.
The exact part passes through the inverse steps without loss, giving ``e =
(128 / N[i]) * (T * R)[i][j]``, at most 4,080, and ``g = R``. The error is
the rounding of ``c`` (under one unit) times ``2^19 / (N[i] * N[k])``, plus
the quantizer's own error, which is found for every position and ``qp`` by
going through every ``c`` in its range. It is largest at ``qp`` 63 (332 in
units of ``w``), where it adds at most 2,363 to ``e`` and 1,056 to ``g``.
At ``qp`` 0 it adds 24 to ``e`` and 13 to ``g``. The model stops with an
error when a value does not fit its width.

Which blocks are reconstructed:

- An intra macroblock reconstructs every block in the intra loop, with the
  chosen mode and the same neighbor set that the lanes used.
- An inter macroblock reconstructs blocks 1, 2 and 3 from the prediction of
  the partition that holds each block (its vector and patch), formed with the
  reconstruction interpolation.
- A skip macroblock takes the prediction at the skip vector of blocks 1, 2
  and 3, formed with the reconstruction interpolation, as its
  reconstruction, with no residual.

Note that the costs of these predictions come from the costing taps, so at an
odd fraction the reconstructed prediction differs from the one that was
costed.

Blocks 1, 2 and 3 hold the macroblock's right column and bottom row, which
are all that later macroblocks read. Block 0 of an inter or skip macroblock is
not reconstructed. After a macroblock, its right column becomes the next
macroblock's left neighbors, its bottom row is written to word ``mb_x`` of the
row-above store, and its type, the modes of blocks 2 and 3 and the vectors of
blocks 2 and 3 are written to word ``mb_x`` of the neighbor store.

Pruning
-------

Two thresholds from the table prune the evaluation.

- Early skip: when skip was evaluated and its cost is at most
  ``16 * skip_threshold``, the macroblock is decided skip. No round of it is
  issued after the skip cost is known, ``inter_cost`` and ``intra_cost``
  report all ones, and ``early_skip`` is set.
- Intra pruning: the intra rounds of a foreground macroblock are issued only
  when the best 16x16 cost of candidate 0's first step is above
  ``16 * intra_threshold``. Otherwise ``intra_cost`` is all ones.

``intra_tested`` is 0 after an early skip. A background macroblock never
runs intra rounds. Both thresholds default to 0, at which pruning acts only
on a cost of 0.

Schedule
--------

A lane takes one 4-pixel row of a 4x4 block each cycle. It walks the
macroblock in two 8-pixel column strips, down the left strip and up the right
one, and within each row it takes the left 4 pixels and then the right 4, so
one 8-pixel word of the original store serves two cycles. A patch row is
broadcast every second cycle. Each lane keeps six raw patch rows and, for
each 4-pixel half, three rows already filtered horizontally, which together
reach every row that offsets of -12 to 11 need. A strip therefore starts with
six warm-up steps, and the window is full again at the turn. The five intra
predictions of each step are formed once in ``mde_intra`` and broadcast with
the patch row, and each lane takes the one of its job's mode.

An inter round takes 76 cycles: two strips of six warm-up steps and 32 steps
each. It takes 5 more to refill the window when the previous inter round read
the other patch. An intra round covers one 8x8 block in 16 cycles.

.. list-table::
   :header-rows: 1

   * - Class
     - ``LANES``
     - Rounds in issue order (cycles)
   * - Foreground
     - 4
     - c0 step 1 (81, 76, 76, skip in the last), c1 step 1 (81, 76, 76),
       then intra block ``k`` (16 and 16) before each step 2 round: c0 (81),
       c0 (76), c1 (81), c1 (76)
   * - Foreground
     - 5
     - c0 step 1 (81, 76, skip in the last), c1 step 1 (81, 76), then intra
       block ``k`` (16) before each step 2 round: c0 (81), c0 (76), c1 (81),
       c1 (76)
   * - Background
     - 4
     - c0 step 1 (81, 76, 76, skip in the last)
   * - Background
     - 5
     - c0 step 1 (81, 76, skip in the last)

At 4 lanes an intra block takes two rounds, modes 0 to 3 and then mode 4,
and the second is left out when mode 4 has no neighbors. Lanes that have no
job in a round are idle. Between intra blocks there is always an inter
round, which covers the intra loop, so the loop term of the stall normally
stays low. After the round that holds the skip job, the sequencer may issue
the next inter round before the skip cost is known, and it discards that
round's results after an early skip. It never issues an intra round before
the skip cost is known.

The bench's workload run measures the largest interval between consecutive
decisions within a segment of like macroblocks, from the segment's third
macroblock on. Its stream is two frames eight macroblocks wide and three
rows high of a synthetic textured picture under a pan, with a moving object
three macroblocks square, 15% smooth macroblocks and pixel noise of 1 to 4.
Both inputs are offered at full rate and ``dec_ready`` stays 1. Each frame
loads a table with lambdas drawn from 6 to 48 and both thresholds 0.
Macroblocks 4 to 15 are foreground and 28 to 41 background.

.. list-table::
   :header-rows: 1

   * - Class
     - ``LANES``
     - Cycles per macroblock
     - Limit
   * - Foreground
     - 4
     - 908
     - 1,000
   * - Background
     - 4
     - 239
     - 300
   * - Foreground
     - 5
     - 692
     - 800
   * - Background
     - 5
     - 238
     - 300

The figures at 4 lanes come from the bench's ``workload`` run, and those at 5
lanes from the same stream with ``LANES`` set to 5. The run fails when an
interval of its lane count is above the figure in the table, which catches a
round that takes longer than the schedule above while the limit is still met.
``make throughput`` builds the bench at both lane counts and repeats every
figure of this section. A background macroblock at 5 lanes is paced by the
release and refill of its patch bank rather than by its rounds, so its
intervals vary (157 to 238 cycles in the workload). On noise content in frames
eight macroblocks wide they mostly alternate between 220 and 178, and now and
then between 238 and 157, a mean of 198.3.

Frames one or two macroblocks wide are slower, because a macroblock cannot
load its neighbors while the macroblock above it or above and to the right
is still in flight, so each start waits for the store write of the
macroblock before it. At full input rate the largest intervals are:

.. list-table::
   :header-rows: 1

   * - Width
     - ``LANES``
     - Background
     - Foreground
   * - 1
     - 4
     - 451
     - 1,121
   * - 2
     - 4
     - 451
     - 1,121
   * - 1
     - 5
     - 376
     - 941
   * - 2
     - 5
     - 402
     - 941

These intervals miss the limits of 300 and 1,000 or 800 cycles. Frames three
macroblocks wide meet them (935 and 239 cycles at 4 lanes, 722 and 238 at 5
lanes).

Intra loop
----------

After the mode of intra block ``k`` is chosen, ``mde_recon`` predicts it,
transforms, quantizes, dequantizes, inverse transforms and clips, and its
right column, bottom row and corner pixel must be back in ``mde_intra``'s
neighbor set within 44 cycles of the mode choice. The loop cannot be spread
across macroblocks. The original pixels of the block are captured from the
broadcast during its intra round. The prediction, the forward rows and both
inverse passes handle two rows or two columns a cycle, and the forward
columns, with quantization and dequantization, one column a cycle.

The arithmetic is cut into stages that aim at about 650 ps of logic at SS.
A sum wider than about 16 bits is added as its low bits and the rest in one
cycle, and the carry between them is added in the next, because a carry
chain over the whole width does not fit in one stage. Pipeline registers
whose value is used exactly once have no load enable.

Each quantizer lane has two multipliers, the coefficient by its factor
``QF`` and the level by ``DM``. Both recode their 12-bit signed operand into
four radix-8 digits, so that each of the four rows selects 0, 1, 2, 3 or 4
times the factor, reduce the rows to a sum and a carry vector in three adder
levels within one cycle, and finish the product in the next. Three times the
factor is the only multiple that takes an adder, so it is looked up beside
the factor and never formed in a lane. The factors are looked up once for
each block, when it enters the work array. ``QF`` and its triple are the
12-bit and 14-bit values of ``qp % 8``, and the lane shifts the level right
by ``qp / 8`` after the carry into bit 11 of the product is added. ``DM`` and
its triple are shifted left by ``14 - DS``, so the dequantized value is
always bits 27 to 14 of its product and no shifter is needed there. A
negative coefficient takes the offset ``2^s - 1 - f`` in place of ``f``,
where ``s`` is the quantizer shift, which gives the level of its magnitude
with the sign applied.

The work array holds 14-bit entries, the width of ``w`` and ``e``, and the
inverse units add their output sums modulo 2^19, which holds both a row
result and a reconstructed pixel before the clip.

.. list-table::
   :header-rows: 1

   * - Unit
     - Register stages
   * - Forward transform, each pass
     - column select (columns only), mirrored sums, butterflies, split output
       sums
   * - Quantizer and dequantizer
     - coefficient, row reduction of the quantizer, level sum and shift,
       row reduction of the dequantizer, dequantized sum and write
   * - Inverse transform, each pass
     - operand select, butterflies, split output sums, write
   * - Interpolator, each half row
     - half and integer samples, row pass into the row stack, column half
       sample and integer rows, column sum, prediction

The interpolator reads twelve patch rows for a block through the second read
register, starting two rows above the block's first integer row (one row
lower when ``fy`` is 3). A row arrives at most every second cycle, so it is
filtered in two halves of four columns. The interpolator keeps four rows of
row sums and, for each half, the column half sample of the previous output
row, which the quarter filters need. Rows that only taps of weight zero
read are clamped into the patch, and columns beyond it read as zero. The
neighbor store releases the patch bank after the 36 rows of blocks 1 to 3.

``mde_recon`` does not read the block out row by row. When the last inverse
column pair leaves the units, it registers the block's right column and
bottom row and sends them to ``mde_intra`` as one edge beat, and the edge
registers take the beat in the next cycle. The inverse column pass writes
back only columns 0 to 5 of the bottom row, which the edge reads from the
work array, and the rest of the edge comes straight from the units. The
table counts from the cycle in which ``choice_valid`` is asserted.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Ends at
   * - Mode choice registered, job issued and accepted
     - 2
     - 2
   * - Prediction, two rows a cycle, and forward rows
     - 9
     - 11
   * - Forward columns, quantization and dequantization
     - 16
     - 27
   * - Inverse rows
     - 7
     - 34
   * - Inverse columns and the edge beat
     - 7
     - 41
   * - Edge registers and neighbor set register
     - 2
     - 43
   * - Broadcast register of the lanes
     - 1
     - 44

In simulation the loop took 41 cycles from the mode choice to the edge beat
in every intra block of the ``clipping``, ``tables``, ``workload`` and
``mixed`` runs, so the edge reaches the lanes 44 cycles after the choice and
the loop has no spare cycle. A register added anywhere in the loop must be
paid for with a cycle taken out elsewhere.

Stall
-----

The stall has two terms, and neither freezes its own cause.

- The loop term holds the sequencer when the next round is an intra round
  whose neighbors are not back. It is raised only after ``mde_recon`` has
  accepted the previous block's mode choice. Until then the sequencer issues
  empty slots and the lanes and ``mde_cost`` drain, so the choice that the
  loop waits for is always made.
- The output term is raised when the output FIFO could not take one more
  decision beyond those in flight. It freezes the sequencer, the lanes, the
  broadcast registers, the round reads and ``mde_cost``, never ``mde_recon``,
  ``mde_intra``, ``mde_in`` or ``mde_out``. It is computed from registered
  conditions one cycle ahead and reaches every lane and the hub through one
  register each, so every frozen pipeline enable stops in the same cycle.

The FIFO's read side and ``dec_valid`` never freeze, so a sink that waits for
``dec_valid`` before it raises ``dec_ready`` cannot deadlock the block.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Instance
     - Macro
     - Use
   * - ``u_ref0``, ``u_ref1``
     - ``fakeram7_64x256``
     - Patch banks, used in turn. A macroblock's patch 0 occupies words 0 to
       23 and patch 1 words 24 to 47, one patch row of 24 pixels in bits
       191 to 0 of each word. The rounds read the bank of the current
       macroblock. The other bank is read by the final reconstruction of the
       previous macroblock and refilled only after its last read.
   * - ``u_orig``
     - ``fakeram7_128x64``
     - Three slots of 32 words (words ``32s`` to ``32s+31``, one 8-pixel
       half row each, in macroblock beat order) for the macroblock in final
       reconstruction, the current one and the next. Words 96 to 101 hold the
       two header beats of each slot.
   * - ``u_rowabove``
     - ``fakeram_256x128``
     - Bottom row of each macroblock column, word ``mb_x``, 16 pixels.
   * - ``u_nbr``
     - ``fakeram_256x64``
     - Word ``mb_x``: type, modes of blocks 2 and 3, vectors of blocks 2 and
       3.

Each macro wrapper is modelled by the project's own behavioural model of the
macro, in which a write replaces the word and leaves the read output as it
was, and the read output holds while the macro is not enabled.

Pairing, resets and errors
--------------------------

A patch burst and a macroblock burst belong together when their tags are
equal. Before a macroblock starts, the sequencer compares the tags of the
oldest complete patch burst and the oldest complete macroblock. If they
differ, the burst whose tag is behind (by the signed 4-bit difference) is
discarded and the comparison is repeated. At a difference of exactly 8 the
macroblock burst is taken as the one behind. In normal traffic the tags always
match. After a core reset that cut one stream later than the other, this
discards whole bursts from the stream that is behind until both agree.

A ``core_rst_n`` pulse alone clears the pipeline and the output FIFO,
restores the default table and empties the pending table. The row-above and
neighbor stores keep their content, but until the next ``frame_start`` every
macroblock is decided as if it had no left, above or above-right neighbor,
because the left context was lost. Macroblocks that arrive before the first
``frame_start`` after power-up are decided the same way. The table returns
to its defaults, so a frame narrower than the default width needs a table
load before its next ``frame_start``. After the release ``mde_in`` drops beats
up to the next beat that has ``ref_first`` or ``mb_first``, so a burst that
the reset cut is discarded, and ``mde_out`` starts again with a beat that has
``dec_first``. No port accepts or offers a transfer while the logic behind it
is in reset, because ``ref_ready``, ``mb_ready`` and ``dec_valid`` come from
flops that the reset clears asynchronously.

A ``ring_rst_n`` pulse alone clears the ring's shift register, the staging
register and the handshake, but not the holding register, so ``core_clk``
never captures a half-cleared table and keeps its tables. A ring request that
is high when ``core_rst_n`` is released is taken again.

Clocking and floorplan
----------------------

``core_clk`` drives every unit except the ring, which runs on ``ring_clk``.
The only crossings are the ring handshake (a request and an acknowledge,
each through ``mde_sync``) and the holding register, which is stable while
the request is high and is therefore sampled by ``core_clk`` under the
synchronized request. Both reset inputs are released through
``mde_reset_sync`` in their own domain. Inside the lanes the stall drives the
enables of the lanes' clock gates.

Because the platform's flops have no enable input, a wide register that loads
only now and then is clocked through its own ``mde_clock_gate`` rather than
held through a multiplexer on every bit. This applies to the slot quarters of
the output FIFO, the header and context registers of ``mde_ctrl``, the next
and current contexts of ``mde_cost``, the words read for a starting
macroblock, the reconstructed edges and the neighbors of an intra job in
``mde_intra``, and in ``mde_recon`` the original pixels and their copy, each
entry of the work array, both edge lines of the prediction, the columns of
the interpolator's row stack and its column half samples, the block's quantizer factors, each kept row of
the prediction and the edge beat. Every such gate takes its enable from flops
through a few gates.

The outline is 4:1. Its core area is the synthesized standard-cell area,
plus the expected growth from scan flops, plus the macros, divided by the
starting utilization of 54%. For the netlist that is laid out (run r17) that
is (20,562 + 1,932 + 5,580) um2 / 0.54 = 51,989 um2. The core height is
rounded down to 422 rows, so the core is 455.76 x 113.94 um (51,930 um2,
54.1%), and the die, with a 1.08 um margin on each side, is 457.92 x
116.10 um (53,165 um2). The outline is written into the flow settings and
does not move again.

The RTL is frozen at commit ``5462e57``, the RTL of run r07. From then on an
RTL change needs a reason from a report, a review or a failing test, and its
commit states that reason. Two such changes followed: the pipelined
reconstruction unit for setup (``795c8eb``), and the area reductions that
brought the synthesized design from 159,192 to about 145,000 logic cells,
under the sign-off limit of 150,000 (merged as ``f1f28a6``). The first
outline, sized at RTL freeze for run r07's netlist (466.13 x 116.10 um of
core), gave the current netlist only 51.6% (run r15), so the outline was
sized again from run r17's synthesis of the same RTL.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents and size
   * - North middle
     - ``u_ref0`` (mirrored) and ``u_ref1``, 33.25 x 46.80 um each, flush
       with the north edge, their pin edges facing a channel of 20 um. Each
       bank has 521 signal pins on that edge, and each SRAM input needs
       about five hold buffers, so the channel holds only the read
       multiplexers and those buffers. ``u_orig`` stands beside ``u_ref1``.
   * - South
     - ``u_rowabove`` (16.72 x 84.00 um) upright at the hub's west edge with
       its pins facing the hub, and ``u_nbr`` (16.72 x 42.00 um) at the hub's
       east edge, both flush with the south edge
   * - Standard cells
     - Placed by connectivity around the macros (run r08). ``mde_recon``
       (about 45% of the cells) fills the west part on both sides of
       ``u_rowabove``, ``mde_intra`` lies beside the store's pins,
       ``mde_refbuf`` and ``mde_in`` stand at the channel, the lanes take the
       middle east of the channel, and ``mde_cost``, ``mde_out`` and
       ``mde_ring`` the east part

The lanes are not held in columns either side of the hub. The hub is about
four times the size that the first plan assumed, so end columns would stand
about 200 um from the reference channel, beyond the 160 um that the
broadcast registers can reach in one cycle. Inclusive placement regions were
also ignored by the global placer (run r05b). ``mde_ring`` stays next to the
table that its holding register loads, because only the one-bit ``cfg_*``
ports cross to the west edge while 64 bits cross to the table.

Channels between macros are at least 14 um wide or closed by a placement
blockage. A north input has 943 - 377 - 28 = 538 ps from its pin to the first
register, and a south output has 943 - 424 - 28 = 491 ps from its register to
the pin, less the clock-to-output time and the derates.

The power grid has M1 and M2 rails on every row (0.54 um pitch), M5 straps
(0.12 um wide) and M6 straps (0.288 um wide) every 5.4 um, and M7 straps
(0.544 um wide) every 10.8 um, which carry the block's ``VDD`` and ``VSS``
pins. Every memory stands upright, so its M4 supply stripes run east to west
under the core's M5 straps, which land on them directly. The chip feeds the
M7 straps from its M8 straps, and the integration notes give the feed points
that the IR analysis assumes.

``core_clk`` enters on the north edge beside ``u_orig``, clear of the
reference channel. Before the tree is built, a ``ring_clk`` register that
lies more than 60 um from the median of the ``ring_clk`` registers moves to
it, which brings ``u_ring_reset`` from beside its reset port to ``u_ring``,
and the register's own tie cells move with it.
The tree is built for the registers. A leaf net whose registers lie on
both sides of a macro then gives the far side a copy of its driver, because
the router takes such a net round the macro's end (79.2 ps of clock slew at
TT in run r23). Each SRAM clock pin is then hung
on a leaf buffer of its own: a copy of the nearest register leaf's buffer,
fed from that buffer's input and standing at the pin. The tree builder
clocks the registers behind the clock gates up to 200 ps after the ungated
ones (run r08), so every register or SRAM clock pin that arrives more than
40 ps before the latest sink then gets BUFx8 clock buffers in front of it,
one a round, until it lacks less than 15 ps; a buffer in front of an SRAM
stands at its clock pin. A clock gate never gets one, because its own
registers are the late ones. The sign-off's clock slew limit is 60 ps at
the typical corner. The scan chains are then stitched again in the tree's
leaf order, before timing repair. Each chain keeps its ports, clock and
length and takes a band of leaves from south to north, walked east along
its southern leaves and back west along its northern ones. Within a leaf,
the flops behind more balancing buffers come first, so that a hop between
them runs towards the earlier clock, which is the safe direction for hold. After global routing, a clock net whose
slowest load lags its driver by more than 30 ps at the slow corner is split:
its loads are grouped by place, and the far group gets a copy of the driver
at its centre, fed from the driver's input. On ``core_clk`` this is done only
where the sinks below the far group arrive after the median sink. Timing is
then repaired on global-route parasitics with the split clock (electrical
rules, setup, then hold, each with the margin derived below), so that the
detailed router starts with timing nearly met, and the nets that the repair
changes are routed again incrementally. The split edits the database
directly, so the parasitics are estimated anew, on placement and then on
the global routes, before the resizer starts. The skew over registers and
macros must stay within 80 ps. LVT is the first flavour (registers and
clock buffers), and SLVT is used only where timing repair needs it, at most
35% of the cells. RVT is added only for the routed ECO's hold swaps.

Wire estimates and repair margins
---------------------------------

The tree, the sink balancing and the repair after the tree judge wires on
the placement estimate, and the repair after global routing on the
global-route estimate. Signal wire and every layer keep the platform's
values. Clock wire on placement is estimated at M5's resistance
(19.3 ohm/um) with 0.152 fF/um, fitted on the stage delays of r19's tree
against its extraction (run r22). On that estimate every class of tree
stage (trunk, branch, leaf) agrees with the extraction within 1 ps on
average, where M5's own 0.172 fF/um made each trunk and branch stage 1.1 to
1.5 ps slow. The extraction itself gives clock wire 0.159 fF/um and
25 ohm/um per um of Steiner length, but those values left the stages 0.6 to
1.4 ps slow on the estimate.

Each repair margin covers the change in slack or slew from its estimate to
the extraction on 95% of r22's worst paths (the 3,664 worst setup paths at
the slow corner and 3,398 worst hold paths at the fast corner), which then
end with non-negative slack when the estimate meets the margin. The tree's
spread on the extraction does not follow the estimate (a deviation of
10.6 ps between the two over the sinks), and it sets most of the tail.

.. list-table::
   :header-rows: 1

   * - Margin
     - Estimate and corner
     - Change, extraction less estimate
     - Margin
   * - Hold (``HOLD_SLACK_MARGIN``)
     - placement and global route, fast
     - 5th percentile of hold slack -3.3 and -4.2 ps
     - 4.2 + 6 = 10 ps
   * - Setup after global routing (``MDE_GRT_SETUP_MARGIN``)
     - global route, slow
     - 5th percentile of setup slack -15.4 ps
     - 15 ps
   * - Slew after global routing (``MDE_GRT_SLEW_MARGIN``)
     - global route, slow
     - 99th percentile of the slew ratio 1.125
     - 13%

The hold margin takes the larger of its two estimates' tails, 4.2 ps, and
adds 6 ps for what flat timing at the top adds to the block's own hold
(4 to 6 ps). Slew is taken at the 99th percentile, because a slew miss
counts on every net and the sample holds only the pins of the worst paths.

The flow sets the margins at or above these figures: hold 10 ps, setup
20 ps and slew 20% after global routing. The slew margin is wider than the
sample's 13%, because the 16 nets that missed the limit on r19's extraction
lay outside the sample and read up to 18% slower extracted than estimated
(339.5 ps against a target of 288 ps). The setup margin keeps r19's 20 ps.

The legalization and incremental routing of the repair's new cells take
part of the margin back (in r19 about 24 ps of setup and 14 ps of hold), so
the repair after global routing runs again, at most twice more, while setup
or hold lies under half its margin. Detailed routing then starts only when
setup and hold WNS are at least -5 ps on the global-route estimate and the
``core_clk`` skew there is at most 70 ps, because the routed ECO only swaps
threshold flavours, which reach a few ps.

The routed ECO reads the flow's extraction of the routed database at both
corners and changes nothing but threshold flavours. ASAP7's RVT, LVT and
SLVT variants of a cell share its outline and pins, so no cell moves and no
wire changes. A cell on a path under the setup margin (5 ps) goes one
flavour faster, a cell on a path under the hold margin (3 ps) one flavour
slower, hold buffers first, and the driver of a pin within 3% of its slew
limit one flavour faster, each only while the opposite check through the
cell's output keeps its margin and while SLVT stays under 34% of the
cells. These margins are small because the ECO judges on the extraction
itself. Run r23 closed r19's 3 setup, 31 hold and 13 of its 16 slew misses
so with 108 swaps. The ECO that adds cells and routes them again remains
for misses that swaps cannot reach (``ECO_MODE=route``).

If the per-layer values fitted in run r22 replace the platform's (M2 at
29.7 ohm/um and 0.163 fF/um rather than 46.2 and 0.185, for example), the
global-route estimate loses its pessimism of about 1 ps a stage, and the
same rule gives 37 ps of setup margin and 23% of slew margin.

Release
-------

Release 1.0 is the build of run r25, with every flow result from commit
``0676fae`` and the sign-off configuration of ``7337dc6``. Its sign-off run
and its release run give ``SIGNOFF PASS``. The ``core_clk`` skew (88.3 ps
at SS against 80 ps) and the views' setup comparison stay open, as the
README lists.
