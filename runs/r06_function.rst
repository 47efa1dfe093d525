Output stall after a row read
=============================

The sign-off command's function checks were run on commit ``3e98e50``:
``make function`` (lock, design, bench, mutants) and ``signoff run
signoff/mde.toml --only coverage``. Before the change, the same run on the
parent commit gave the survivors of run r04.

Cause
-----

Mutant 18 holds the enable of ``u_ref1`` at 1. The round reads rely on the
macro output holding while the bank is idle, because the broadcast register
takes the row one cycle after the read. The mutant shows only when the output
stall begins in the cycle after a round read of bank 1, so that the macro
reads another word while the broadcast register is frozen.

A private build with a probe on ``u_ctrl.hold_q`` found that the output stall
rose only twice in all eleven runs (both in ``backpressure``) and never right
after a row read. The stall rises only at a macroblock start, when the FIFO
could then take no decision beyond those in flight. The start follows the header
reads of ``u_orig``, which wait for the cycles between the round reads, so the
start lands on the same phase of the row reads unless the pair of bursts is
complete during the turn between the two strips of the round in flight.

Fix
---

The new ``stalls`` run sends 48 background macroblocks with noise pixels, so
43 of them are inter and every final reconstruction takes the same time. The
sink takes one decision, then waits 600 cycles, so after the FIFO has filled
every macroblock start raises the stall. The last beat of each macroblock
burst is held for 0 to 11 cycles after its patches are in, each delay for two
macroblocks in a row so that both banks see it. The probe build counted 44
stall starts, 18 of them right after a row read, 9 on each bank. With the
mutant on, the first decision to differ is that of macroblock 9. With the
mutant enabled only after 14 us, macroblock 31 differs, so the run does not
depend on one event.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 34 s
   PASS  mutants      2 of 2 items passed, 340 s
   18,all,caught,test=stalls,rtl/mde_sram_64x256.sv:12: u_refbuf.u_ref1.ce stuck at 1 at pin ce_in of u_refbuf.u_ref1.u_macro

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - r04
     - r06
   * - bench runs
     - 11
     - 12
   * - mutants, all
     - 26 of 30
     - 27 of 30
   * - mutants, control
     - 17 of 20
     - 17 of 20
   * - coverage, lines
     - 100% (1,933)
     - 100% (1,933)
   * - coverage, branches
     - 99.66% (877 of 880)
     - 99.66% (877 of 880)

The 12 runs take about 9 s of simulation together, the ``stalls`` run 0.6 s.

Survivors
---------

No remaining survivor changes a port. The reasons below are reasoning, not
proofs. The conditions for mutants 4, 91, 98 and 109 were also counted with
the probe build on all twelve runs and never occurred.

.. list-table::
   :header-rows: 1
   :widths: 10 35 55

   * - Mutant
     - Change
     - Why no input shows it
   * - 4
     - ``u_origbuf.orig_wr_mask[1]`` stuck at 1
     - A captured row is written low half first, which now also fills the
       high half, and the high half follows in the next enabled step.
       ``mde_recon`` copies its original pixels only when it accepts a job.
       An intra job is accepted after its own round has ended and before the
       next intra round starts, and final reconstruction jobs copy whole
       rows, so the copy never falls between the two halves.
   * - 8
     - ``pair_late[1]`` inverted in the row 5 bias of the even inverse unit
     - It changes row 5 of the even columns. ``mde_intra`` keeps only row 7
       and column 7 of a reconstructed block.
   * - 10
     - bit 6 of the negative-coefficient term in quantizer 1 stuck at 1
     - An exhaustive sweep of every ``qp`` and every 12-bit coefficient
       changes a level only at ``qp`` 2 for magnitudes of 1,832 and more.
       Quantizer 1 takes the coefficients of vertical frequency 1, which
       reach at most 54 x 2,040 / 64 = 1,721.
   * - 91 (control)
     - high half of ``bottom_row`` also written by blocks 0 to 2
     - Row 7 of blocks 0 to 2 also lands in the high half of the bottom row,
       but block 3 is always reconstructed after them and writes that half
       again before the row-above store is written.
   * - 98 (control)
     - ``intra_pair`` counts in every cycle
     - It differs only if an intra job is accepted before the previous job
       reaches cycle 22 of its schedule. An intra job is issued only when no
       job is in flight, so the previous one has passed its last output row
       at cycle 28.
   * - 109 (control)
     - ``intra_known`` set instead of cleared at reset and promotion
     - The sequencer reads it only at the intra gate, after both candidates'
       first-step rounds have been issued. Candidate 0's last first-step
       round was issued three rounds earlier, and two whole rounds have run
       since, so it has always been costed by then.

Intra loop
----------

Two intra neighbor returns are closest when they belong to blocks 1 and 2 of
a macroblock in the left column. Only the 76-cycle step-2 round and the
single intra round of block 2, which has no left neighbor, lie between them.
This occurs in the ``clipping``, ``tables`` and ``workload`` runs. The probe build measured the loop on those runs and on
``mixed``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Limit
   * - Closest two intra block returns
     - 92 cycles apart
     -
   * - Mode choice at ``mde_intra`` to the last reconstructed row
     - 41 cycles at most
     - 44 cycles, back in the neighbor set

The edge registers of ``mde_intra`` take the last row one cycle later, so
the loop has 2 cycles of margin. The bench cannot check this figure, because
it is not seen at the ports.

After the reconstruction pipeline
---------------------------------

The pipelined ``mde_recon`` frees a patch bank later, so the next patches
came in only after the last round in flight had ended. On commit ``795c8eb``
a probe build found one stall start after a row read in the ``stalls`` run,
and the ``u_ref1`` enable mutant (mutant 18 of the current draw) survived.
The header reads of a start use the ``u_orig`` cycles between the round
reads, so the stall follows a row read only where ``u_orig`` is idle, at the
start of a round and at the turn between its strips. The run now releases
every third last beat 135 to 234 cycles after the sink takes a decision, each
delay on both banks, which spans the whole last round with about 20 cycles to
spare on each side. The two macroblocks between are released after 350
cycles, so the decision ahead is pushed before their stall and the next
patches are in before the swept release. The run repeats its 48 noise
macroblocks to 608, and the sink waits 400 cycles.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 40 s
   PASS  mutants      2 of 2 items passed, 362 s
   18,all,caught,test=stalls,rtl/mde_sram_64x256.sv:12: u_refbuf.u_ref1.ce stuck at 1 at pin ce_in of u_refbuf.u_ref1.u_macro

.. list-table::
   :header-rows: 1

   * - Check
     - ``795c8eb``
     - ``647ea19``
   * - stall starts after a row read, probe build (bank 0, bank 1)
     - 0, 1
     - 8, 8
   * - mutants, all
     - 27 of 30
     - 28 of 30
   * - mutants, control
     - 17 of 20
     - 17 of 20
   * - coverage, lines
     - 99.90% (2,043 of 2,045)
     - 99.90% (2,043 of 2,045)
   * - coverage, branches
     - 99.12% (897 of 905)
     - 99.12% (897 of 905)
   * - simulation of the 12 runs
     - 9.8 s
     - 13.3 s

With the enable held at 1 from the start, decision 143 is the first to
differ. With it held only after 130 us, decision 359 differs, at the turn of
the round. Survivors 5, 97 and 108 are mutants 4, 98 and 109 of the table
above. Survivor 91 also writes block 2's bottom row into the high half of
``bottom_row``, which block 3 writes again, as for mutant 91 above. Survivor
0 flips bit 8 of a carry in the first third-level compressor of quantizer 2.
A sweep of every ``qp`` and 12-bit coefficient changes a level at eight
``qp`` values only (1, 2, 5, 11, 17, 23, 29 and 35), and none of the 1,939
pairs of ``qp`` and vertical frequency 2 coefficient that the model gives in
the 12 runs is among them.

Not run here: gate-level simulation, equivalence and crossings, which need
the final netlist.
