Function checks on the RTL
==========================

The sign-off command's function checks were run on commit ``ca5733f``:
``make function`` (lock, design, bench, mutants) and ``signoff run
signoff/mde.toml --only coverage``.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design
     - pass
   * - bench
     - pass, 11 runs, every decision beat equal to the model
   * - ``fg_mb_cycles``, ``bg_mb_cycles``, ``lanes``
     - 908, 233, 4
   * - coverage
     - 100% of lines (1,933), 99.66% of branches (877 of 880)
   * - mutants, all
     - 26 of 30 caught (2 set aside by the tool's RAM rule)
   * - mutants, control
     - 17 of 20 caught (2 proved equivalent)

Before this run, the check failed with no mutant on. The RTL as Yosys writes
it back wrote zeros for rows 1 to 7 of ``mde_intra``'s left column, because
Verilator read a part-select with a negative start offset as offset 0.
Commit ``9e4c383`` merges the edge pixels under a byte mask instead, and the
same bench then passes on both readings. The first mutant run after that
caught 23 of 30. The ``core_reset`` run then gained a reset at which the
macroblock stream is three bursts ahead of the patches, and a ``clipping``
run was added, whose intra blocks drive 145 edge pixels below 0 and 147
above 255 before clipping. Those caught the tag pairing at a gap of two and
both clip mutants.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Mutant
     - Change
     - Why no run shows it
   * - 4
     - ``u_origbuf.orig_wr_mask[1]`` stuck at 1
     - The extra write to the high half is overwritten by the high-half
       write that follows. Not traced further.
   * - 8
     - ``pair_late[1]`` inverted in the row 5 bias of the even inverse unit
     - It changes row 5 of the even columns only. Only row 7 and column 7 of
       a reconstructed block reach an output, so no input can show it. This
       is reasoning, not a proof.
   * - 10
     - bit 6 of the negative-coefficient term in quantizer 1 stuck at 1
     - Adds 64 before the shift. A sweep of every ``qp`` and magnitude found
       a changed level only at ``qp`` 2 for magnitudes of 1,832 and more,
       and quantizer 1's coefficients reach at most 1,721. Reasoning, not a
       proof.
   * - 18
     - ``u_ref1.ce`` stuck at 1
     - Shows only when the output stall starts in the cycle after a bank 1
       row read. No run makes that timing yet.
   * - 91, 98, 109 (control)
     - ``bottom_row`` write of block 2, ``intra_go`` on the pair count,
       ``intra_known`` reset
     - Not analysed yet.

Not run here: gate-level simulation, equivalence and crossings, which need the
final netlist.
