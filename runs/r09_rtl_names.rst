Register names for the rtl check
================================

The sign-off ``rtl`` check failed on r09's routed netlist, although the RTL
had not changed since that run was synthesized:

.. code-block:: text

   fail registers: 3221 of 24975 registers' next states differ from the RTL: u_recon.centre[1][0], ... and 3216 more
   fail macros: 15 of 818 macro inputs differ from the RTL: u_refbuf.u_ref1.u_macro/addr_in[0..5], ce_in, ...
   note: 1594 registers of the RTL have no partner: u_recon.centre[4][6], ...
   note: 1514 registers of the final netlist have no partner: u_cost._24064_, u_ctrl.d1_row_write[0], ...

The failure came from synthesis, which renamed registers, and not from a
change of function. The fix is a synthesis hook. It was tried on the RTL of
branch ``size`` (``80d4ac5``), on which the next run starts. Both netlists
below were synthesized from that RTL, and the check was run on each
synthesized database.

Cause
-----

The slang frontend reads every unpacked array as a memory, and r09's
netlist held 98 of them. The coarse synthesis widens a memory whose ports
all reach several words at once. ``centre`` (8 words of 8 bits in
``mde_recon``) became 2 words of 32 bits, so its flops were named
``centre[0][0]`` to ``centre[1][31]``. The check reads the RTL with the
words of the source, in which ``centre[1][0]`` is word 1 bit 0. That bit is
the synthesized flop ``centre[0][8]``, so the flop named ``centre[1][0]`` held
another bit, and the check reported it as a difference. Bits past the RTL's
width (``centre[0][8]`` to ``[15]``) had no partner.

Two more renames came with it:

- The memory passes folded registered read addresses into the read ports,
  and the flops that they wrote back had only numbers. In r09 these were
  ``u_out._10342_`` to ``_10349_``, copies of ``g_read[*].slot_q``, as well as
  ``u_recon._55786_`` to ``_55788_`` and ``u_cost._24064_``.
- The state machine pass recoded ``u_ctrl.phase`` from 3 bits to 5 bits one-hot
  (``phase[0]`` to ``phase[4]``).

Every other difference is downstream of these registers. Registers with
matching names, such as ``u_ctrl.d1_row_write`` and ``u_out.dec_data``, were
left unmatched because their inputs came from unpaired registers. The 15
SRAM inputs are fed from ``u_recon.patch_req_row``, ``request_next``,
``fill_first_row`` and ``patch_req_valid``, which were unmatched in the same
way. The two low bits of each ``g_quantizer[*].u_quant.product_sum`` are
removed by synthesis. They have no partner, and the check does not fail on
them.

Fix
---

``flow/synth_canonicalize.tcl`` runs as ``SYNTH_CANONICALIZE_TCL``, right
after the sources are read. It maps every array to flip-flops word by word,
so that the words keep the source's width and index. It also sets
``fsm_encoding`` to ``none`` on each register's output, so that state
registers keep their RTL encoding. No RTL and no sign-off setting changed,
and no ``[[retimed]]`` entry was needed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, RTL ``80d4ac5``
     - Stock synthesis
     - With the hook
   * - Memories left for the coarse synthesis
     - 93
     - 0
   * - Flops with a numbered name
     - 12
     - 0
   * - ``u_ctrl.phase``
     - 5 bits
     - 3 bits
   * - ``rtl`` check on ``1_synth.odb``
     - fail, 3,352 of 25,647 registers, 15 macro inputs
     - pass, 26,236 of 26,593 registers proved, 357 on random cycles
   * - Registers without a partner, RTL and netlist
     - 756 and 706
     - 16 and 0
   * - Synthesized cells
     - 161,413
     - 161,317
   * - ``logic_cells`` (``size`` check, at most 150,000)
     - 150,280
     - 150,190
   * - Chip area, five SRAMs included
     - 27,431.2 um2
     - 27,389.1 um2

The check's lines with the hook:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1524 s
           note: compared only with scan_en = 0
           note: not a full proof: 357 of 80102 compare points rest on 20000 random cycles (u_intra.sum_above_q[10], ...)

All 818 macro inputs, 133 outputs and every register's clock and reset were
proved, and the 64 random runs of 20,000 cycles found no difference. The
points left to the random runs are in ``u_out.slot``, ``u_recon``'s inverse
transform and ``vertical_low``, and ``u_intra``'s sums.

What failed or went unchecked
-----------------------------

- The check was run on the synthesized database and not on a routed one.
  The layout flow keeps instance names (the scan swap creates each scan flop
  under the name of the flop that it replaces),
  and r09's ``equiv`` check between its synthesized and final netlists
  passed, so the routed netlist is expected to pass too. The next run will
  show it, and the ``rtl`` row of the pending list stays until then.
- The ``size`` check still fails, by 190 cells.
- ``make function`` was not run, since no RTL changed.
- Timing after synthesis was not compared.
