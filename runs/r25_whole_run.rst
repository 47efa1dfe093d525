Run r25: whole build of the current outline with the swap ECO
==============================================================

Run r25 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` in a clean checkout,
started at 05:35 at ``8141c28``. During global placement the checkout was
moved to ``0676fae``, which changes only the tree stage's macro split
(``flow/clock_macro_split.tcl`` and its call in ``flow/cts_post.tcl``), a
stage that the build had not reached, so every result comes from
``0676fae``. It differs from r24 in the macro split, the gate's skew on the
fitted placement estimate, the chain file that the tree stage reads, and the
gate's kept database.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 6 min
     - 155,385 cells, 26,799.8 um2
   * - Floorplan and placement
     - 15 min
     - 54% starting utilization, SLVT 11.3% of 148,598 cells after placement
   * - Clock tree
     - 11.5 min, 3.9 GB
     - 11 leaf nets split at ``u_rowabove``, ``u_nbr`` and ``u_ref1``;
       sinks 452.6 to 507.6 ps after five balancing rounds (placement
       estimate); scan hops on one leaf net 24,417 of 26,194; 3,191 hold
       buffers; setup -16.4 ps at SS and hold +6.6 ps at FF after the repair
   * - Global routing and repair
     - 41.3 min, 5.2 GB
     - before repair setup -75.6 ps, hold -6.4 ps; after the first round
       -1.4 ps and +9.6 ps; after one further round +19.8 ps and +10.0 ps
   * - Gate
     - 
     - pass: setup +19.8 ps, hold +10.0 ps, ``core_clk`` skew 58.5 ps on the
       fitted placement estimate
   * - Detailed routing (14 threads, jemalloc)
     - 70.5 min, 46.9 GB peak
     - 0 violations after the seventh pass (47,100, 5,407, 3,363, 53, 4, 4,
       0); 904,037 um of wire, 1,663,700 vias
   * - Routed ECO (swaps only)
     - 8 min with its extraction
     - 26 cells swapped, no wire changed (see below)
   * - Final stage, GDS and views
     - 20 min
     - views of mde written to ``build/views``

.. code-block:: text

   Global route after repair round 1, slow corner: setup WNS 19.8 ps, hold WNS 16.9 ps
   Global route after repair round 1, fast corner: setup WNS 199.6 ps, hold WNS 10.0 ps
   Global route gate: pass, setup WNS 19.8 ps (at least -5), hold WNS 10.0 ps (at least -5), core_clk skew 58.5 ps over 26017 clock pins (at most 70)

The first setup repair after global routing ended at +10.2 ps with one
endpoint under its 20 ps margin, the enable of ``g_lane[3]``'s lane clock
gate (RSZ-0062). That gate stands at the top of the lane's clock subtree,
so its clock arrives well before the registers that launch its enable and
its check has the least time of any path. The hold repair's 608 buffers and
their legalization then took setup to -1.4 ps, and the further round
brought it back to +19.8 ps.

Routed ECO
----------

The extraction of the routed database read setup met and one hold endpoint
and three slew misses, all within the swaps' reach:

.. code-block:: text

   ECO before, slow corner: setup WNS 17.8 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   ECO before, fast corner: setup WNS 200.3 ps TNS 0.0 ps, hold WNS -2.2 ps TNS -2.2 ps
   ECO before: 0 setup and 1 hold endpoints failing, 3 slew, 0 capacitance and 0 fanout violations
   ECO wires before: 158047 nets, 16751766 wire entries, 7423250 shapes
   ECO pass 1, hold round 1: 21 endpoints under the margin, 24 cells swapped
   ECO pass 1, slew: 2 drivers swapped
   ECO swaps: 26 cells (22 L to R, 2 SL to L, 2 L to SL)
   ECO SLVT share: 11.1% (17499 of 157995 standard cells)
   ECO wires after: 158047 nets, 16751766 wire entries, 7423250 shapes
   ECO after, slow corner: setup WNS 17.8 ps TNS 0.0 ps, hold WNS 9.0 ps TNS 0.0 ps
   ECO after, fast corner: setup WNS 200.3 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps
   ECO after: 0 setup and 0 hold endpoints failing, 0 slew, 0 capacitance and 0 fanout violations

No router ran after detailed routing, so DRT-1231 could not occur. The cause
of the earlier routed ECOs' stops on untouched scan pins is still unknown,
and the routing ECO (``ECO_MODE=route``) keeps its retries for the case that
it is needed.

Clock tree on the extraction
----------------------------

The project's layout check on the final database and its SPEF:

.. code-block:: text

   FAIL  layout_figures  core_clk skew 88.3 ps at the slow corner over 26012 registers and 5 SRAMs, earliest g_lane[2].u_lane/e1_sum23[3]$_DFF_P_/CLK, latest g_lane[2].u_lane/g_window[1].row_q[26]$_DFF_P_/CLK (limit 80.0 ps)
   INFO  layout_figures  core_clk insertion delay at the slow corner, mean 467.4 ps, max 522.0 ps, min 433.7 ps
   INFO  layout_figures  core_clk skew 52.8 ps at the fast corner over 26012 registers and 5 SRAMs, earliest u_cost/cur[236]$_DFF_P_/CLK, latest u_recon/work_n[1][31]$_DFFE_PP_/CLK
   INFO  layout_figures  core_clk insertion delay at the fast corner, mean 280.6 ps, max 309.5 ps, min 256.7 ps
   PASS  layout_figures  SLVT share 11.1% (17499 of 158211 standard cells, taps and fill left out) (limit 35.0%)

.. list-table::
   :header-rows: 1

   * - ``core_clk`` on the extraction
     - r19
     - r25
   * - Skew at SS
     - 118.0 ps
     - 88.3 ps
   * - Skew at FF
     - 94.9 ps
     - 52.8 ps
   * - Insertion delay at SS, mean (range)
     - 481.8 ps (443.2 to 561.3)
     - 467.4 ps (433.7 to 522.0)
   * - Tree hold buffers
     - 13,056
     - 3,191
   * - Clock pins over 60 ps at TT
     - 11 (79.2 ps), in r23's sign-off
     - 0 (40.7 ps at most)

The fitted estimate and the macro split took 29.7 ps off the spread at SS,
but the latest sinks are still ``g_lane[2]``'s row-gated window registers,
as on r19's estimate. The balancing delays the sinks that arrive more than
40 ps before the latest one and leaves 55.0 ps of spread on the placement
estimate, and with the sinks' deviation from that estimate (10.6 ps in r22)
the extracted spread exceeds the limit. A narrower balancing window, or
bringing the row-gated subtrees earlier, is the next step, and has not
run.

The clock slew at TT was read with the typical Liberty and the final SPEF
in a session of its own, before the sign-off run, to decide the pending
rows. It gave 0 of the register clock pins over 60 ps, against 11 in r23's
sign-off of r19.

Sign-off, release run and project checks
----------------------------------------

The sign-off run of ``make signoff`` (08:27 to 09:08) and
``signoff run signoff/mde.toml --release --out build/signoff-release`` on the
same build (09:08 to about 10:00) ended:

.. code-block:: text

   SIGNOFF PASS mde: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS mde: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Its figures: setup +17.8 ps at SS, hold +3.1 ps at FF, ``shift`` setup
+624.7 ps, clock slew 40.7 ps at TT, port registers within 16.8 ps of the
mean arrival, IR drop 17.5 mV (2.50%) on VDD and 18.4 mV (2.63%) on VSS at
``u_orig``, power 87.2 mW, die 53,165 um2, 904,037 um of wire, 0 DRC
violations. The lock check was not applicable in the build's checkout, and
passes in the project's own.

``make checks`` passed the four-state simulation, the shift through all
nine chains on the final netlist, the floorplan utilization (53.7%) and the
SLVT share (11.1%), and failed the skew (88.3 ps, above). ``make
views-check`` passed the ports, directions and LEF size and failed the setup
comparison at 376 of 483 budgeted ports, by up to +64.4 ps. ``make
port-slack PORT_SLACK_RUN=r25`` wrote the block's own port slack into the
integration notes (worst FF hold 3.9 ps at ``scan_in[5]``, 5.8 ps at
``ref_data[90]``). ``make signoff`` therefore ended with the checks' error.
