Cliffrose-MDE interface
=======================

Cliffrose-MDE takes macroblocks and reference patches from the integer motion
estimator on its north edge, takes its table of lambdas and thresholds from a
register ring on its west edge, and sends one decision for every macroblock to
the transform and entropy stage on its south edge. This document gives every
port, every field of every beat and what happens where two requests meet. The
function behind the fields is in the Cliffrose-MDE specification.

Conventions
-----------

Bit 0 is the least significant bit. A pixel is an unsigned 8-bit value, and
pixel ``j`` of a beat occupies bits ``[8j+7:8j]``. Signed fields are two's
complement. A transfer on a valid/ready interface happens on a rising edge of
``core_clk`` at which both valid and ready are 1. Every field marked reserved
is driven 0 by the block and ignored on input.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 8 10 51

   * - Port
     - Dir
     - Width
     - Edge
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     - north
     -
     - Core clock, 943 ps.
   * - ``core_rst_n``
     - in
     - 1
     - north
     - async
     - Core reset, active low. Asserted asynchronously, released through
       a synchronizer.
   * - ``ref_valid``
     - in
     - 1
     - north
     - ``core_clk``
     - A reference beat is offered.
   * - ``ref_first``
     - in
     - 1
     - north
     - ``core_clk``
     - The beat is the first of a macroblock's 36 patch beats.
   * - ``ref_tag``
     - in
     - 4
     - north
     - ``core_clk``
     - Macroblock tag, valid with ``ref_first``.
   * - ``ref_data``
     - in
     - 256
     - north
     - ``core_clk``
     - 32 reference pixels.
   * - ``ref_ready``
     - out
     - 1
     - north
     - ``core_clk``
     - The block accepts a reference beat.
   * - ``mb_valid``
     - in
     - 1
     - north
     - ``core_clk``
     - A macroblock beat is offered.
   * - ``mb_first``
     - in
     - 1
     - north
     - ``core_clk``
     - The beat is the first header beat of a macroblock.
   * - ``mb_data``
     - in
     - 64
     - north
     - ``core_clk``
     - Header fields or 8 original pixels.
   * - ``mb_ready``
     - out
     - 1
     - north
     - ``core_clk``
     - The block accepts a macroblock beat.
   * - ``dec_valid``
     - out
     - 1
     - south
     - ``core_clk``
     - A decision beat is offered.
   * - ``dec_first``
     - out
     - 1
     - south
     - ``core_clk``
     - The beat is the first of a decision's two beats.
   * - ``dec_data``
     - out
     - 128
     - south
     - ``core_clk``
     - Decision fields.
   * - ``dec_ready``
     - in
     - 1
     - south
     - ``core_clk``
     - The sink accepts a decision beat. Not registered at the boundary.
   * - ``ring_clk``
     - in
     - 1
     - west
     -
     - Register ring clock, 10 ns, asynchronous to ``core_clk``.
   * - ``ring_rst_n``
     - in
     - 1
     - west
     - async
     - Ring reset, active low.
   * - ``cfg_in``
     - in
     - 1
     - west
     - ``ring_clk``
     - Serial ring input.
   * - ``cfg_shift``
     - in
     - 1
     - west
     - ``ring_clk``
     - Shift the ring by one bit at this edge.
   * - ``cfg_update``
     - in
     - 1
     - west
     - ``ring_clk``
     - Request that the ring's content becomes the next table.
   * - ``cfg_out``
     - out
     - 1
     - west
     - ``ring_clk``
     - Serial ring output.
   * - ``scan_en``
     - in
     - 1
     - west
     - both
     - Scan shift enable. Held at 0 in functional operation.
   * - ``scan_in``
     - in
     - 9
     - west
     - both
     - Scan chain inputs. Chains 0 to 7 are on ``core_clk``, chain 8 on
       ``ring_clk``.
   * - ``scan_out``
     - out
     - 9
     - west
     - both
     - Scan chain outputs.

Every input except ``dec_ready``, ``cfg_in``, ``cfg_shift`` and the scan
ports is registered at the boundary, and every output comes straight from a
register. ``dec_ready`` acts in the cycle in which it is presented, because
a registered ready cannot give valid/ready behaviour on the output register.
``cfg_in`` and ``cfg_shift`` drive the ring's shift register directly, so
that two blocks whose rings are chained on a common ``cfg_shift`` shift in
step.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output delay
   * - ``ref_*``, ``mb_*``
     - ``core_clk``
     - 377 ps (40% of the period)
   * - ``dec_*``
     - ``core_clk``
     - 424 ps (45% of the period)
   * - ``cfg_*``
     - ``ring_clk``
     - 5 ns

Reference patches
-----------------

A macroblock's patches arrive as one burst of 36 beats on ``ref_*``. Beats 0
to 17 carry the patch of candidate 0 and beats 18 to 35 the patch of
candidate 1. A patch is 24 by 24 pixels in raster order, so beat ``b`` of a
patch holds pixels ``32b`` to ``32b+31`` of it, and pixel ``n`` of a patch
lies in row ``n / 24`` and column ``n % 24``. ``ref_first`` is 1 on beat 0
only, and ``ref_tag`` must then carry the macroblock's tag. ``ref_tag`` is
ignored on other beats.

Patch pixel (row ``r``, column ``c``) of candidate ``p`` is the reference
picture pixel at (``16*mb_y + cand_p_y - 4 + r``, ``16*mb_x + cand_p_x - 4 +
c``). The block never checks this.

Macroblock beats
----------------

A macroblock is a burst of 34 beats on ``mb_*``: two header beats and 32
pixel beats. ``mb_first`` is 1 on header beat 0 only.

Header beat 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``tag``
     - Macroblock tag, equal to the ``ref_tag`` of its patches
   * - 11:4
     - ``mb_x``
     - Macroblock column, 0 to 255
   * - 19:12
     - ``mb_y``
     - Macroblock row, 0 to 255
   * - 20
     - ``frame_start``
     - 1 on the first macroblock of a frame, which must have ``mb_x`` and
       ``mb_y`` 0
   * - 22:21
     - ``roi``
     - ROI class. Class 0 is background, classes 1 to 3 are foreground
   * - 28:23
     - ``qp``
     - Quantization parameter, 0 to 63
   * - 63:29
     - reserved
     -

Header beat 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``cand0_x``
     - Candidate 0 (the estimator's best vector), horizontal, full-pel,
       signed, -256 to 255
   * - 17:9
     - ``cand0_y``
     - Candidate 0, vertical
   * - 26:18
     - ``cand1_x``
     - Candidate 1, horizontal
   * - 35:27
     - ``cand1_y``
     - Candidate 1, vertical
   * - 63:36
     - reserved
     -

Pixel beat ``i`` (0 to 31) holds row ``i / 2`` of the macroblock, columns
``8*(i % 2)`` to ``8*(i % 2) + 7``.

Macroblocks of a frame arrive in raster order and start with
``frame_start``. A frame may end after any macroblock.

Decision beats
--------------

A decision is two beats on ``dec_*``. ``dec_first`` is 1 on beat 0.

Beat 0:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``tag``
     - Tag of the macroblock
   * - 11:4
     - ``mb_x``
     - Macroblock column
   * - 19:12
     - ``mb_y``
     - Macroblock row
   * - 21:20
     - ``mb_type``
     - 0 skip, 1 inter, 2 intra
   * - 23:22
     - ``partition``
     - 0 16x16, 1 16x8, 2 8x16, 3 8x8. 0 for skip and intra
   * - 35:24
     - ``intra_mode``
     - Mode of 8x8 block ``k`` in bits ``[24+3k+2:24+3k]``. 0 unless intra
   * - 37:36
     - ``roi``
     - ROI class
   * - 43:38
     - ``qp``
     - ``qp`` of the macroblock
   * - 44
     - ``skip_tested``
     - Skip was evaluated
   * - 45
     - ``intra_tested``
     - The intra rounds were run
   * - 46
     - ``early_skip``
     - The skip threshold ended the macroblock
   * - 47
     - reserved
     -
   * - 67:48
     - ``best_cost``
     - Cost of the chosen mode
   * - 87:68
     - ``skip_cost``
     - Skip cost, or all ones if skip was not evaluated
   * - 107:88
     - ``inter_cost``
     - Cost of the best inter partitioning, or all ones after an early skip
   * - 127:108
     - ``intra_cost``
     - Intra cost, or all ones if the intra rounds were not run

Beat 1:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - ``24k+11:24k``
     - ``mv_x[k]``
     - Vector of 8x8 block ``k``, horizontal, quarter-pel, signed
   * - ``24k+23:24k+12``
     - ``mv_y[k]``
     - Vector of 8x8 block ``k``, vertical
   * - ``96+k``
     - ``cand[k]``
     - Patch used by block ``k`` (0 or 1)
   * - 127:100
     - reserved
     -

Blocks are numbered 0 top left, 1 top right, 2 bottom left, 3 bottom right.
For a skip macroblock every block carries the skip vector and the patch in
which skip was evaluated. For an intra macroblock the vectors and ``cand``
are 0.

Register ring
-------------

The ring is a 64-bit shift register clocked by ``ring_clk``. At a rising edge
with ``cfg_shift`` at 1, every bit moves one place towards bit 0, ``cfg_in``
enters bit 63 and the old bit 0 is lost. ``cfg_out`` is bit 0. To load a
table you shift in 64 bits, bit 0 first. Rings of several blocks can be
chained from ``cfg_out`` to ``cfg_in`` on a common ``cfg_shift``. The ring can
be read back through ``cfg_out`` by shifting.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Default after ``core_rst_n``
     - Meaning
   * - 7:0
     - ``lambda0``
     - 20
     - Lambda of ROI class 0
   * - 15:8
     - ``lambda1``
     - 16
     - Lambda of ROI class 1
   * - 23:16
     - ``lambda2``
     - 12
     - Lambda of ROI class 2
   * - 31:24
     - ``lambda3``
     - 8
     - Lambda of ROI class 3
   * - 43:32
     - ``skip_threshold``
     - 0
     - Early skip when the skip cost is at most 16 times this value
   * - 55:44
     - ``intra_threshold``
     - 0
     - Intra rounds are left out when the best first-step cost of candidate
       0 is at most 16 times this value
   * - 63:56
     - ``width_minus_1``
     - 119
     - Frame width in macroblocks, minus 1

A rising edge of ``ring_clk`` with ``cfg_update`` at 1 copies the ring, as it
was before any shift at that edge, into a staging register and marks an
update as wanted. When the handshake is idle, the staging register is copied
into the holding register and the request to ``core_clk`` rises. The core
copies the holding register into its pending table as soon as it sees the
request, then acknowledges. The request falls when the ring sees the
acknowledge, and the acknowledge falls when the core sees the request fall.
A handshake takes about five ``ring_clk`` cycles. A pending table becomes the
active table at the next macroblock with ``frame_start``. The last update
wins: an update requested during a handshake waits in the staging register,
and a later ``cfg_update`` replaces it.

``ring_clk`` may stop at any time. The core keeps its tables, and a handshake
in progress completes when the clock runs again.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - ``cfg_shift`` and ``cfg_update`` at one edge
     - The staging register takes the ring's value before the shift.
   * - ``cfg_update`` while a handshake runs
     - The staging register is overwritten. The running handshake completes
       with the holding register's older value, and a second handshake then
       carries the newest staged value.
   * - Two tables arrive at the core within one frame
     - The later pending table replaces the earlier one. Only the table that
       is pending at the frame start becomes active.
   * - A table arrives at the core in the cycle in which a frame-start
       macroblock starts
     - The order is free. The table becomes active either at this frame start
       or at the next one.
   * - ``ref_*`` and ``mb_*`` transfers
     - Independent. Patches of a macroblock may arrive before or after its
       macroblock beats.
   * - Patch bank writes against round reads
     - Never on one bank. A burst is written to the bank that neither the
       rounds nor the final reconstruction still need, and ``ref_ready`` is 0
       until such a bank is free.
   * - Round reads against final reconstruction reads of one patch bank
     - A round read wins the bank. A final reconstruction read waits until
       the bank is free in a cycle, so it never takes a round's row. This
       happens only after an early skip, while a round of the skipped
       macroblock that is discarded still reads.
   * - Original store writes, round reads and final reconstruction reads
     - Round reads use at most every second cycle. Final reconstruction reads
       come before writes in the other cycles, and a slot is written only
       after the final reconstruction of its previous macroblock has read it.
       ``mb_ready`` is 0 while no slot is free.
   * - Row-above and neighbor store reads and writes
     - Words ``x`` and ``x+1`` are read before macroblock ``x`` starts, and
       word ``x`` is written after its reconstruction. The above-left values
       of macroblock ``x+1`` are held in registers when word ``x`` is read.
       In frames of three macroblocks or fewer, a read of a word whose write
       is still pending from a macroblock in flight waits for that write.
   * - Output FIFO push against ``dec_ready``
     - The FIFO holds four decisions. A decision is pushed whole, and the
       rounds stop while the FIFO could not take one more decision beyond
       those in flight. The read side never stops, so ``dec_valid`` never
       waits for ``dec_ready``. While ``dec_ready`` stays 0 the FIFO fills to
       two or three decisions, because the decisions in flight keep their
       room.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``core_rst_n``
     - ``ref_ready``, ``mb_ready`` and ``dec_valid`` fall in the cycle in which
       the reset is asserted. The pipeline, the stores' bookkeeping and the
       output FIFO are cleared, the active table takes its defaults and the
       pending table is emptied. After ``core_rst_n`` rises, ``ref_ready``
       and ``mb_ready`` stay 0 at the first three rising edges of
       ``core_clk`` and are 1 after the third, so a beat offered from the
       first cycle after the release is taken at the fourth edge. A release
       within the setup and hold window of an edge can add one edge.
       ``mde_in`` then drops beats up to the next beat with ``ref_first`` or
       ``mb_first``, and pairs patches and macroblocks by tag. Macroblocks
       are decided with no left, above or above-right neighbor until the next
       ``frame_start``. A ring request that is still high is taken again.
       A low pulse of any length that the synchronizer's flops take resets
       the domain, because the reset is asserted asynchronously, and the
       domain stays in reset for two rising edges after the release.
   * - ``ring_rst_n``
     - The shift register, the staging register, the wanted update and the
       handshake are cleared. The holding register keeps its value, so the
       core never captures a half-cleared table and keeps its own tables.
       After ``ring_rst_n`` rises, the first two rising edges of ``ring_clk``
       ignore ``cfg_shift`` and ``cfg_update`` and leave the cleared ring as
       it is, and the third edge is the first to shift. A release within the
       setup and hold window of an edge can add one ignored edge. A low pulse
       of any length that the synchronizer's flops take resets the domain,
       because the reset is asserted asynchronously, and the domain stays in
       reset for two rising edges after the release.

Scan
----

With ``scan_en`` at 1 both clocks run at 10 ns, every clock gate passes its
clock and each chain shifts from ``scan_in[i]`` to ``scan_out[i]``; each
``scan_in`` port drives a buffer of its own at the west edge. Chains 0
to 7 contain the ``core_clk`` registers and chain 8 the ``ring_clk``
registers. The reset synchronizers and the three flops that drive
``ref_ready``, ``mb_ready`` and ``dec_valid`` keep their asynchronous clear
and are not on a chain. The order and length of each chain are written by
the flow with the layout.
