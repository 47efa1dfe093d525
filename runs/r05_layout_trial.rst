Layout trial through the clock tree
===================================

The RTL of commit ``eb9c3ea`` (before the fanout and pipeline work of
``5462e57``) was taken through the flow of commit ``9e08d32`` on 8 threads as
a trial of every stage after placement. Setup was not repaired, so that the
trial reached the router quickly: ``MDE_HOLD_REPAIR_ONLY=1`` and
``SKIP_INCREMENTAL_REPAIR=1`` were given on the command line, and the clock
tree step used the hold repair of commit ``6f5d7f0``. The trial stopped at the
router's pin access.

.. image:: r05_placement.png
   :width: 100%

The picture shows ``3_place.odb`` in the colours of run r03.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis (12 min)
     - 167,041 cells, of which 11,585 buffers and ties, so 155,456 logic cells
   * - Core
     - 457.81 x 113.94 um at 54% starting utilization
   * - Global placement
     - 4 min
   * - Design repair
     - 29 min, 1,146 slew violations, 5,378 buffers in 1,144 nets
   * - Placement, slow corner
     - setup WNS -461.9 ps, TNS -358,425 ps
   * - SLVT share after placement
     - 12.0% (19,261 of 160,319 cells)
   * - Clock tree
     - 23,443 sinks, 5 to 9 buffers deep, built in 102 s
   * - Hold repair after the tree
     - 13,106 failing endpoints, 12,040 hold buffers, 10.8 ps left at the
       fast corner
   * - After the tree, slow corner
     - setup WNS -515.9 ps, hold WNS 9.2 ps
   * - ``core_clk`` skew (``make check-layout`` on ``4_cts.odb``)
     - 116.6 ps at the slow corner and 69.1 ps at the fast corner, over
       23,240 registers and 5 SRAMs (limit 80 ps)
   * - ``core_clk`` insertion delay
     - mean 373.6 ps, max 422.7 ps at the slow corner
   * - Four-state check on the synthesized netlist
     - pass, every control output known 943 ps after reset (``cfg_out``
       after 5,658 ps)
   * - Floorplan check on ``3_3_place_gp.odb``
     - pass

The worst placed path runs from ``u_recon/fill_kind[1]`` through a select
that the resizer buffered eleven times (about 600 ps) into a ripple carry
chain of ``mde_recon_forward`` (arrival 1,349 ps against 887 ps required).

Global routing stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_intra/u_rowabove/u_macro/rd_out[0] (fakeram_256x128).
   Error: global_route.tcl, 121 DRT-0073

Diagnosis and fixes
-------------------

The turned ``u_rowabove`` has its M4 pins standing north to south, and the
router found no access point on them. The plan turned the store because the
core was to be 79 um tall, lower than the store's 84 um. The core is 116 um
tall at this size, so the store now stands upright at the hub's west edge
with its pins facing the hub, and its own turned grid is gone (commit
``3436a2c``). A pin access trial on the floorplan of run r07, with every
standard cell removed, found an access point for all 1,586 macro pins. The
same trial on this run's floorplan stops at the same error.

The first hold repair used ``BUFx2`` alone, because the platform bars every
``*xp*`` cell and so the HB delay cells. It had placed 12,000 buffers and
still stood at -40.8 ps on a scan input when it was stopped. With the HB cells
freed (commit ``9e9c795``) it fell to -75.6 ps of TNS in about 7,000
buffers, then kept adding buffers without a change, so its repair is now
bounded at 9,000 iterations. Almost all failing endpoints are scan inputs,
which the flow's constraints time with ``scan_en`` free.

The skew is over the 80 ps limit. The tree builder put the clock gates on a
separate tree of 100 sinks, and the earliest register sits on a lane's
ungated branch while the latest sits behind a lane's row clock gate.

Run r05b: lane regions
----------------------

The same synthesized netlist was placed globally with inclusive placement
regions that held each lane in a column either side of the hub and
``mde_ring`` at the middle of the west edge (commit ``f8bd045``). The global
placer ignored them. The floorplan check counted 0.0% of lanes 0 and 1, 26.0%
of lane 2, 27.7% of lane 3 and 0.6% of the ring inside their regions.
Exclusive fences would push the resizer's buffers, which join no region, out
of the columns, and end columns would stand about 200 um from the reference
channel. The regions were removed again (commit ``d386602``).

Not reached
-----------

Global and detailed routing, the final report, GDS, the whole sign-off run,
the scan shift simulation on a final netlist, and IR analysis.
