Run r11: layout of the reduced RTL
==================================

Run r11 is the first layout after the two post-freeze changes that the
sign-off reports called for: the area reductions for the cell limit (branch
``size``, merged as ``f1f28a6``) and the synthesis hook that keeps register
names for the RTL check (``a9a6702``). It ran from a clean worktree, with
synthesis and placement at ``a9a6702`` and the tree and global routing at
``93e7498``, whose changes touch no stage before the tree. Detailed routing
followed at ``93e7498`` and is not part of this record.

Changes since r09
-----------------

- RTL: clock gates for registers that load now and then in ``mde_out``,
  ``mde_ctrl``, ``mde_cost`` and ``mde_intra`` (26 more gates), and the
  branch's earlier trims in ``mde_recon`` and the lanes.
- Synthesis maps every array to flops word by word and keeps state
  encodings (``flow/synth_canonicalize.tcl``).
- Clock balancing takes a round out again when it makes the latest sink
  later by more than half a step. In r11's fourth round one BUFx4 had taken
  the latest sink from 483.7 to 510.4 ps:

  .. code-block:: text

     Clock balancing round 4: 1 buffers, sinks from 428.8 to 510.4 ps
     Clock balancing round 4: 1 buffers taken out again, sinks from 427.4 to 483.7 ps

- After global routing, clock nets whose far loads lag their driver by more
  than 30 ps are split (``flow/clock_split.tcl``). Tried on r09's global
  route first, it split six nets and took the latest core_clk sink from
  563.4 to 506.8 ps. In r11 it split three:

  .. code-block:: text

     Clock split: clkbuf_leaf_261_core_clk_regs lagged 33.4 ps, 1 of its 13 loads moved to clock_split_0
     Clock split: clkbuf_1_0__f_u_ctrl\/seq_clk lagged 35.6 ps, 1 of its 8 loads moved to clock_split_1
     Clock split: clkbuf_0_u_cost\/cost_clk lagged 31.6 ps, 4 of its 8 loads moved to clock_split_2

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r09
     - r11
   * - Synthesized logic cells (sign-off ``size``)
     - 159,192
     - 144,887
   * - Starting utilization in the frozen outline
     - 53.9%
     - 51.6%
   * - Hold buffers after the tree
     - 10,699
     - 12,610 (hold WNS -6.5 ps against the 10 ps margin)
   * - Skew after the tree, slow corner, placement estimates
     - 50.1 ps
     - 56.3 ps (427.4 to 483.7 ps)
   * - SLVT share after the tree
     - 10.1%
     - 10.4%
   * - Global-route overflow
     - 0
     - 0
   * - Global-route wire length
     - 1,261,022 um
     - 1,201,709 um
   * - M2 demand
     - 400k
     - 372k
   * - Setup WNS at SS after global routing
     - -101.9 ps
     - -83.7 ps
   * - Hold WNS after global routing
     - -42.9 ps
     - -33.1 ps
   * - core_clk sinks on global-route parasitics, p1 to p99
     - 427.6 to 485.3 ps
     - 443.5 to 498.3 ps
   * - Latest core_clk sink on global-route parasitics
     - 563.4 ps
     - 511.6 ps

On global-route parasitics the earliest core_clk sinks are fifteen
registers of ``u_ctrl``'s intra positions at 413 ps, and the latest are
``u_cost`` and ``u_recon`` registers at 506 to 512 ps, so the spread is
still about 98 ps against the 80 ps limit. The early registers hang below
``clock_split_1``, the copy that the split gave ``u_ctrl``'s gated clock,
whose registers were early already. A core_clk split now goes ahead only
where the sinks below the far group arrive after the median (``50f834d``);
on r09's global route it still splits the same six nets. The global router's estimate ran
40 to 50 ps later than the routed extraction in r09, so the routed figure
will decide.

The worst setup path after global routing starts at a lane's step
register and spends a third of its 962 ps in the buffer chain that
distributes it, before the adder of ``e1_sum23``:

.. code-block:: text

   82  76.8  46.6  39.6  550.3 v g_lane[3].u_lane/load_slew3209/Y (BUFx24_ASAP7_75t_L)
   89  84.7  48.8 106.7  657.0 v g_lane[3].u_lane/load_slew3206/Y (BUFx24_ASAP7_75t_SL)
   30  27.8  35.2 110.5  767.5 v g_lane[3].u_lane/load_slew3202/Y (BUFx16f_ASAP7_75t_SL)
   ...
   -83.7   slack (VIOLATED)

``active[4]`` drives its loads through five buffers in a row, with 106 and
110 ps stages where a BUFx24 drives 89 loads over long wires. Of the 375
failing endpoints, 89 are in ``u_recon``, 111 in the lanes, 67 in ``u_in``
and 52 in ``u_refbuf``; the setup TNS is -8.1 ns. The routed ECO repaired
the same kind of miss on r09 on estimates (r10), and a copy of the step
register for each group of loads is the RTL remedy if it does not.

Hold repair after the tree stalled for its second half. After about 6,000
iterations it had placed 5,852 buffers and brought the hold TNS within the
margin to -271 ps. It then added about 6,700 more while that TNS only went
to -209 ps, and it ended with 12,610 buffers and the warning RSZ-0064. Most
of the second half's buffers are area spent on a few picoseconds.

Detailed routing
----------------

The router started at ``93e7498`` on 10 threads, bounded to ten passes. Its
first pass left fewer violations than r09's, in about the same time:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 45826.
   [INFO DRT-0267] cpu time = 11:30:23, elapsed time = 01:17:39, memory = 45306.62 (MB), peak = 47614.98 (MB)

r09's first pass ended at 48,182 violations after 72 minutes. The second
pass took r11 to 5,223 (5,781 in r09) in 94 minutes, and the third to 3,410
(3,824 in r09) in 55. The later passes were still running when this record
was written.

Open
----

The routed figures, the ECO and the sign-off run of this layout are still
to come. The starting utilization misses the 54% figure, because the
outline was fixed before the cell reductions, and stands in
``signoff/pending``.
