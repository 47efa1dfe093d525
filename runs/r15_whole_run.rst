Run r15: the whole flow and sign-off run from a clean checkout, SIGNOFF OPEN
============================================================================

Run r15 is the design of r11 to r13 (RTL ``f1f28a6``) built in a fresh
worktree whose ``build`` folder started empty, with the global-route step of
r14 (clock split ahead of the repair) and the routed ECO reworked after r13.
``make signoff SIGNOFF_RUN_FLAGS=--record`` made every stage and the whole
sign-off run in ``func`` and ``shift`` at every corner. Its verdict is
``SIGNOFF OPEN``: every miss stands in ``signoff/pending``.

Stages and commits
------------------

The worktree was checked out at ``92a093e``, and ``make`` ran synthesis to
global routing there. Before the detailed router started, the worktree moved
to ``e8c13f7`` and, before the ECO started, to ``82de2e2``. Both commits
changed only ``flow/eco.tcl``, ``flow/eco.mk``, tests and documents, none of
them an input of synthesis, placement, the tree or routing, so ``make``
carried on from the stages already made. The ECO, the final stage, the
hand-off views, the IR feed points and the sign-off run ran at ``82de2e2``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis to global routing (3 threads, beside r13's sign-off)
     - 5.5 min synthesis, 14.4 min tree, 49.4 min global routing
     - the figures of r14: after the global-route repair setup WNS -3.2 ps
       at SS and hold WNS +8.5 ps at FF; no overflow
   * - Detailed routing (14 threads, jemalloc)
     - 71.6 min, 46.0 GB peak
     - 0 violations after the ninth pass (26,460, 3,622, 2,585, 50, 15, 12,
       12, 0); 907,494 um of wire
   * - Routed ECO
     - 2 h 34 min in three tries (see below)
     - 669 cells added, 17 resized, 2 removed; 0 routing violations
   * - Final stage, GDS, views, IR feed points
     - 16 min
     - the committed feed points equal those of the final grid
   * - Sign-off run
     - 39 min
     - ``SIGNOFF OPEN``, 25 checks passed
   * - Project checks (``make checks``)
     - 25 min
     - see below

Routed ECO
----------

The ECO now runs its clock steps ahead of its repair (``82de2e2``): in r13
a clock split after the repair had left -68.1 ps that nothing repaired. It
also buffers an input port that meets logic directly, and repairs slew with
a 5% margin. On the flow's extraction of the routed block:

.. code-block:: text

   ECO before, slow corner: setup WNS -22.5 ps TNS -318.8 ps, hold WNS 5.0 ps TNS 0.0 ps
   ECO before, fast corner: setup WNS 113.4 ps TNS 0.0 ps, hold WNS -9.5 ps TNS -48.2 ps
   ECO before: 34 setup and 16 hold endpoints failing, 191 slew, 3 capacitance and 0 fanout violations
   Clock split: clkbuf_5_3_0_core_clk_regs lagged 32.0 ps, 5 of its 14 loads moved to eco_clock_split_0
   Clock split: clkbuf_1_0__f_u_ctrl\/seq_clk lagged 43.0 ps, 1 of its 8 loads moved to eco_clock_split_1
   ECO port scan_in[0] buffered by eco_port_buffer_0
   ECO after the clock steps, slow corner: setup WNS -41.1 ps TNS -336.6 ps, hold WNS 1.5 ps TNS 0.0 ps
   ECO after the clock steps, fast corner: setup WNS 113.7 ps TNS 0.0 ps, hold WNS -22.3 ps TNS -59.1 ps
   ECO after, slow corner: setup WNS -21.7 ps TNS -332.4 ps, hold WNS 4.3 ps TNS 0.0 ps
   ECO after, fast corner: setup WNS 129.9 ps TNS 0.0 ps, hold WNS -0.5 ps TNS -0.5 ps
   ECO after: 48 setup and 1 hold endpoints failing, 8 slew, 0 capacitance and 0 fanout violations

The repair reported setup met (+0.2 ps) and hold at its 10 ps margin (90
buffers for 633 endpoints), and found 61 slew misses where the extraction
had shown 191. Its own figures are on estimates: the resizer estimates the
nets again when it starts, so the extraction read before it does not reach
its judgement, and the routed and extracted result came out at -21.7 ps.
Repairing on the extraction, or a margin that covers the difference, is
left for the next ECO.

The router stopped twice with DRT-1231, each time in its third pass (the
first that rips up every net of a region), on pins of nets that the ECO had
not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin g_lane\[1\].u_lane/g_window\[0\].row_q\[144\]$_DFF_P_/SI does not have access point
   [ERROR DRT-1231] Pin u_recon/work_n\[2\]\[46\]$_DFFE_PP_/SE does not have access point

Each try started in a new session with the stopped pins' nets routed again
from the start (``net5500``, then ``scan_enable_2_98``), and the third ran
through: 3,945, 1,156, 1,101, 1, 1 and 0 violations. A session that repeated
the ECO's edits without routing placed the nearest new or resized cell 1.2
to 7.6 um from each of the five pins that have stopped the router in r13 and
r15, all hold buffers, so a new neighbour does not explain the stops. The
flow now ends a third stopped try with one that routes every signal net
again from its guides (``07cf192``).

Sign-off run
------------

``signoff run signoff/mde.toml --out build/signoff-full --record`` started
at about 02:50 and ended at 03:29 (sign-off version 1.6d). Its verdict:

.. code-block:: text

   SIGNOFF OPEN mde (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Main figure
   * - lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl,
       structure, crossings, placement, macros, grid, routing, power, ir,
       drc, lvs, corners, parasitics, sdc, constrained, exceptions, goals
     - pass
     - equiv and rtl compare with ``scan_en`` at 0
   * - slack
     - open
     - setup -20.8 ps at SS in ``func``, 16 of 53,178 endpoints (-108.3 ps
       in all); hold -0.5 ps at FF in ``func`` and ``shift`` on one endpoint
   * - electrical
     - open
     - slew over 320 ps on 4 pins at SS (worst 321.5 ps), 1 at TT (321.0 ps)
       and 4 at FF (worst 328.1 ps), all in ``u_recon``; ``port_buffers``
       passes
   * - clocks
     - open
     - clock slew at TT over 60 ps on 40 of 26,210 clock pins, worst
       206.6 ps at ``u_ring_reset/rst_out_n``'s clock pin; skew and port
       skew pass

``runs/signoff.csv`` holds its 18 figures (setup -0.020816 ns, hold
-0.000467 ns, cell area 25,340.5 um2, wire 908,238 um, 84.9 mW).

The worst setup path runs from ``u_ctrl/g_intra_position[3].half_q`` to
``u_refbuf/lane_row_pix_n[120]``. Its launch clock arrives at 451.5 ps
through ``eco_clock_split_1`` (81.8 ps for the long wire to it) and two
balancing buffers that the ECO added, while the capture clock arrives at
355.5 ps; the data path then crosses an INVx1 with 14 loads and a NAND2x1
with 23 that the repair, on its estimates, had not sized up. The ECO's clock
split of ``u_ctrl``'s gated clock thus cost the path about 100 ps of skew.

The clock slew misses are those of r13 (the same tree), and r16 shows a tree
that clears them at global routing (``r16_clock_trial.rst``). The slew misses
in ``u_recon`` are within 2.5% of the limit.

Project checks
--------------

``make checks`` ran after the sign-off command, from 03:29 to 03:54:

.. code-block:: text

   PASS  four_state  ref_ready known in all 199 samples after reset, known from 943 ps (limit 0 unknown)
   PASS  scan_shift  chain 0 on core_clk shifts through 3250 flops to scan_out[0] with 3250 inversions (expected 3250)
   PASS  scan_shift  chain 8 on ring_clk shifts through 196 flops to scan_out[8] with 196 inversions (expected 196)
   FAIL  layout_figures  floorplan utilization 51.6% (standard cells and macros over the core, taps and fill left out) (limit 54.0% within 1.0 point)
   PASS  layout_figures  SLVT share 10.4% (17426 of 167620 standard cells, taps and fill left out) (limit 35.0%)
   FAIL  layout_figures  core_clk skew 87.1 ps at the slow corner over 26012 registers and 5 SRAMs, earliest u_recon/inverse_columns_stage[2]$_SDFF_PN0_/CLK, latest u_ctrl/walk_jobs[43]$_DFFE_PP_/CLK (limit 80.0 ps)
   INFO  layout_figures  core_clk insertion delay at the slow corner, mean 427.2 ps, max 469.2 ps, min 382.1 ps
   INFO  layout_figures  core_clk skew 53.0 ps at the fast corner over 26012 registers and 5 SRAMs, earliest u_intra/above_row[38]$_DFF_P_/CLK, latest u_recon/work_n[1][49]$_DFFE_PP_/CLK

Every control output is known after reset, and all nine chains shift
(3,250 or 3,251 flops on each ``core_clk`` chain, 196 on the ``ring_clk``
chain). The two misses, skew and utilization, stand in ``signoff/pending``;
insertion delay has no limit, so its row, written before any final database
had been measured, is removed. The earliest sink,
``u_recon/inverse_columns_stage[2]``, is clocked through
``eco_clock_split_0``, the copy that the ECO's split of
``clkbuf_5_3_0_core_clk_regs`` added, so the ECO's clock steps widened the
skew at both its ends.

What is open
------------

Setup (-20.8 ps), one hold endpoint (-0.5 ps), clock slew (40 pins),
slew (4 pins at SS, 4 at FF), ``core_clk`` skew (87.1 ps) and the starting
utilization (51.6%) are open. The next run takes r16's tree from
the start; the ECO's clock split on gated clocks and its repair on estimates
are the causes to work on for setup.
