Run r14: the clock split ahead of the global-route repair (trial to global routing)
===================================================================================

Run r14 asks whether the global-route repair should come after the clock
split. It ran the global-routing stage of ``19e0fb4`` on the tree database
of run r13 (same RTL ``f1f28a6`` and the same tree), on 3 threads beside
r13's detailed router, and stopped there.

Diagnosis
---------

In r12 and r13 the stage repaired first and split after, because a repair
after the split had stopped with:

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state

The split then moved four of the eight loads of ``u_cost``'s clock to a copy
of their driver, and the constraints read again left setup at -31.2 ps (seven
``u_intra`` endpoints launched by ``u_cost``, whose clock now arrived 87 ps
after theirs) and hold at -15.8 ps at SS (``u_cost`` scan inputs fed from
``u_out``). The routed ECO was left to repair both.

The split edits the database directly. On ORFS's gcd with the split forced
to act, a global-route estimate after the split did not clear the state, and
both ``repair_design`` and ``repair_timing`` stopped with EST-0104; an
estimate on placement followed by the global-route estimate let both run
(``split_then_repair`` trial, variants ``grt`` and ``placement_then_grt``).
The stage now splits, reads the constraints again, estimates twice and then
repairs.

Results
-------

The split acted on the same net as in r13:

.. code-block:: text

   Clock split: clkbuf_0_u_cost\/cost_clk lagged 31.6 ps, 4 of its 8 loads moved to clock_split_0
   Clock split: 1 of the clock nets split

.. list-table::
   :header-rows: 1

   * - Figure, global-route parasitics
     - r13 (repair, then split)
     - r14 (split, then repair)
   * - Setup WNS at SS before the repair
     - -83.7 ps
     - -83.7 ps
   * - Hold WNS at SS and FF before the repair
     - -9.4 and -27.2 ps
     - -19.2 and -27.2 ps
   * - Repair
     - 263 buffers for slew (145 nets); for setup 441 resized, 54 buffers,
       11 clones; 4 hold buffers (1,115 endpoints inside the margin)
     - 263 buffers for slew (145 nets); for setup 392 resized, 49 buffers,
       13 clones; 4 hold buffers (1,151 endpoints inside the margin)
   * - Setup WNS at SS at the end of the stage
     - -31.2 ps
     - -3.2 ps
   * - Hold WNS at the end of the stage (margin 10 ps)
     - -15.8 ps at SS
     - +8.5 ps at FF, +9.9 ps at SS
   * - Stage time
     - 35 min on 12 threads
     - 62 min on 3 threads

What was not run
----------------

r14 stopped at global routing: it was not routed in detail, so its effect on
the router and on the ECO is not known. Hold repair again left endpoints
inside its 10 ps margin (RSZ-0064), none below zero.
