Cliffrose-MDE design review
===========================

The plan of Cliffrose-MDE was reviewed against its requirements before design
work began, by reads that were given only those two documents. Each finding
below came with a failing case, and the plan was changed as the fix says. A
second review of the plan added cases S1 to S5. The last column names the
testbench run, assertion or layout run that covers each finding. A run name
is the bench's ``+test`` value.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With two original slots and plain ping-pong banks, the next
       macroblock's beats overwrite the pixels and patch rows of an
       inter-decided macroblock before its final reconstruction reads them.
     - high
     - Three original slots. The final reconstruction reads its bank through
       a second read register, and a bank or slot is refilled only after that
       reconstruction's last read.
     - ``back_to_back`` run, compared with the model
   * - R2
     - One patch row is broadcast a cycle, so the two candidates cannot share
       a round, and the round counts were low.
     - high
     - The schedule is stated for each candidate. ``LANES`` is 4 or 5.
     - ``workload`` run figures against the locked goals
   * - R3
     - The skip vector can need pixels outside both patches.
     - high
     - Skip is evaluated only when its block with the filter taps lies inside
       a patch, and otherwise takes the largest cost. With the standard's
       interpolation in the reconstruction, that is offsets -12 to 11 with
       -11 or 11 only beside an odd other component.
     - ``skip_edges`` run
   * - R4
     - A single stall froze its own causes, the reconstruction and the
       output FIFO's read side.
     - high
     - Two stall terms that never freeze ``mde_recon``, ``mde_intra``,
       ``mde_in`` or ``mde_out``. ``dec_valid`` and the FIFO read side never
       stop.
     - ``backpressure`` run under the watchdog, which first holds
       ``dec_ready`` low at full input rate until the block stops taking
       bursts, and fails if it takes every burst of the frame
   * - R5
     - A core reset during a burst let the registered ready retire a beat
       into logic in reset, and framing was lost.
     - high
     - The ready and valid flops are cleared asynchronously, and first-beat
       markers discard a cut burst on both sides.
     - ``core_reset`` runs
   * - R6
     - A new lambda reached a macroblock that was still being costed.
     - medium
     - Each macroblock copies the active table into its context when it
       starts. A pending table becomes active at the next frame start.
     - ``tables`` run
   * - R7
     - The ring request stayed high for a frame, so updates were lost or
       torn.
     - medium
     - The core copies the holding register into a pending table at once and
       acknowledges. A ring reset never clears the holding register.
     - ``tables`` and ``ring_reset`` runs
   * - R8
     - A 14 um reference channel was too full for the read multiplexers,
       registers and hold buffers.
     - medium
     - A channel of about 20 um with the registers at its south mouth.
     - placement and global-route runs
   * - R9
     - The block could take the whole IR budget of the chip.
     - medium
     - The grid is designed for about half of the 3% limit, and the
       integration notes state the drop and the assumed M8 pitch.
     - sign-off IR check
   * - R10
     - Rotated, ``fakeram_256x128`` has no ready grid or pin access.
     - low
     - A macro grid of its own and a routed trial of its pins. The trial
       failed (L1), and the store now stands upright.
     - layout run r05, global routing of r08
   * - S1
     - A core reset with the next macroblock's patches already accepted
       leaves patches and macroblocks paired off by one, with no error.
     - high
     - A 4-bit tag travels with ``ref_first`` (``ref_tag``) and in the
       macroblock header. The sequencer discards the burst that is behind
       until both tags agree.
     - ``core_reset`` run with patches ahead
   * - S2
     - A registered ``cfg_shift`` delays the shift by a cycle, so a second
       block chained on the same ``cfg_shift`` takes one bit twice.
     - high
     - ``cfg_shift`` and ``cfg_in`` drive the shift register directly.
     - ``chain`` run with pauses in shifting
   * - S3
     - The loop stall froze the lanes and ``mde_cost`` while the mode choice
       it waited for was still in them, and the block hung.
     - high
     - The loop term only holds the sequencer, which issues empty slots, and
       rises only after ``mde_recon`` has accepted the previous choice.
     - loop stall check bound into the testbench (``make check-loop``, every
       run, in CI), seen to fail on a sequencer that holds the lanes;
       workload and reset runs under the watchdog
   * - S4
     - A deferred update copied the ring while it was being shifted again,
       so the core received a mixture of two tables.
     - medium
     - ``cfg_update`` copies the ring into a staging register at once. The
       holding register is loaded from it when the handshake is idle.
     - ``tables`` run (core held in reset across two updates)
   * - S5
     - A registered ``dec_ready`` cannot give valid/ready behaviour, so beats
       are duplicated or lost.
     - medium
     - ``dec_ready`` is not registered at the boundary and controls the
       output register directly.
     - ``backpressure`` run with a sink that waits for ``dec_valid``

Changes from the layout runs
----------------------------

The layout runs changed three parts of the plan. These changes have not had
a review of their own yet.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - The turned ``u_rowabove`` had no access point on its M4 pins, and
       global routing stopped (DRT-0073).
     - high
     - The core is 116 um tall, so the store stands upright at the hub's
       west edge with its pins facing the hub, on the common memory grid.
     - layout run r05, pin access trial on the floorplan of r07
   * - L2
     - Lane columns at both ends of the core would stand about 200 um from
       the reference channel, because the hub is about four times its
       planned size, and the placer ignored inclusive regions.
     - medium
     - The lanes and ``mde_ring`` are placed by connectivity. Only the
       macros and pins are fixed.
     - runs r05 and r05b
   * - L3
     - ``mde_recon``'s forward and inverse stages had about 1,040 ps of
       logic, so setup failed by 460 ps at placement, and the intra loop
       had no spare cycle for pipeline registers.
     - high
     - The right column and bottom row leave as one edge beat instead of an
       8-row readout, and the seven cycles gained pay for pipeline
       registers. The edge reaches the lanes 44 cycles after the mode
       choice, exactly the limit, and the DC prediction derived from it two
       cycles later.
     - runs r05 and r08, bench runs ``clipping``, ``tables`` and ``workload``
   * - L4
     - The clock wire estimate made every trunk and branch stage 1 to
       1.5 ps slower than the extraction, so a tree balanced at 63.2 ps on
       the estimate spread 118.0 ps extracted (run r19).
     - high
     - Clock wire is estimated at M5's resistance with 0.152 fF/um, fitted
       on r19's tree stage by stage, and the repair margins follow the
       fitted estimate's error on the worst paths.
     - run r22 (fit on r19's database), run r25 (skew 118.0 to 88.3 ps at
       SS on the extraction, still over the 80 ps limit)
   * - L5
     - Scan chains stitched by location before the tree hopped between
       leaves and clock gates, and 10,112 of the tree's 13,056 hold
       buffers served scan inputs alone (run r19).
     - high
     - The chains are stitched again in leaf order after the tree, with
       their ports, clocks and lengths kept.
     - run r21 (tree stage on r19's placement), runs r24 and r25 (3,191
       tree hold buffers), and the shift through every chain in
       ``make checks``
   * - L6
     - Every routed ECO that added cells sent their nets back to the
       detailed router, which ran out of memory or stopped with DRT-1231 on
       untouched pins (runs r10 to r19).
     - high
     - The routed ECO swaps threshold flavours only, so no cell moves and no
       wire changes, and the routing ECO is kept for what swaps cannot
       reach.
     - run r23 (r19's routed database and its sign-off), run r25 (26
       swaps, no wire changed)
