Layout of the pipelined RTL
===========================

The RTL of commit ``795c8eb`` (the frozen RTL of ``5462e57`` plus the
pipelined reconstruction unit) was taken through the flow of commit
``9e5317e`` with ``make place FLOW_THREADS=5`` and then ``make final
FLOW_THREADS=12``, on the frozen outline. It is the first run that repairs
setup after detailed placement, drives the scan enables through a buffer for
each run of 32 chained flops, and stands ``u_rowabove`` upright.

.. image:: r08_placement.png
   :width: 100%

The picture shows ``3_place.odb`` in the colours of run r03: lanes blue,
green, cyan and purple, reconstruction red, cost orange, intra olive, stores
pink, output brown, ring black, macros grey.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Synthesis (13 min)
     - 171,399 cells, of which 12,207 buffers and ties, so 159,192 logic
       cells and 27,079 flops
   * - Starting utilization in the frozen core
     - 54.7% (22,064 um2 of cells, 1,974 um2 of scan growth, 5,580 um2 of
       macros)
   * - Global placement
     - 9 min on 5 threads
   * - Design repair
     - 9 min, 1,305 slew violations, 4,117 buffers in 1,304 nets
   * - Setup repair after detailed placement
     - 567 failing endpoints, WNS -243.2 ps before and -0.6 ps after, 205
       cells resized (148 to SLVT), 12 buffers
   * - Placement, slow corner, flow constraints
     - setup WNS -1.1 ps, TNS -6 ps, hold WNS 25.2 ps
   * - Placement, slow corner, ``func`` (``scripts/timing_triage.tcl``)
     - setup WNS -1.09 ps, TNS -5.6 ps, 7 failing endpoints, all in
       ``mde_in``
   * - SLVT share after placement
     - 10.8% (17,417 of 161,584 cells)
   * - Floorplan check on ``3_3_place_gp.odb``
     - pass, placed utilization 54.4%

The seven failing endpoints are bits of the patch skid buffer's second entry
(``u_in/ref_entry``), whose load enable reaches 256 flops:

.. code-block:: text

   u_in/ref_entry[301]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  886.98  888.07   -1.09 (VIOLATED)
   u_in/ref_entry[265]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  887.08  888.07   -1.00 (VIOLATED)
   u_intra/u_rowabove/u_macro/ce_in (fakeram_256x128)  865.00  864.44    0.56 (MET)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r08
   * - Worst setup slack after placement, slow corner (ps)
     - -461.9 (no setup repair)
     - -1.1
   * - Design repair
     - 29 min
     - 9 min
   * - Worst unit before setup repair
     - ``mde_recon`` forward stage
     - ``mde_cost`` decision FIFO
   * - Logic cells after synthesis
     - 155,456
     - 159,192

With the pipelined reconstruction unit, the worst placed path before repair
moved from ``mde_recon`` (-461.9 ps) to ``mde_cost`` (-243.2 ps), and the
setup repair after placement did the rest. The design repair fell from 29 to 9 minutes once the 25,028 scan enable
pins no longer hung on one net: the resizer had spent most of its time on
Steiner estimates of that net.

Clock tree
----------

The tree was built with level balancing above the clock gates (commit
``a68d3c5``), then setup was repaired, then hold with a bound of 9,000
iterations.

.. code-block:: text

   [INFO RSZ-0094] Found 187 endpoints with setup violations.
   [INFO RSZ-0046] Found 11653 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 1303 hold buffers.
   Corner slow after the tree: setup WNS -9.2 ps, hold WNS -37.6 ps
   Corner fast after the tree: setup WNS 159.6 ps, hold WNS -37.4 ps

.. list-table::
   :header-rows: 1

   * - Figure (``make check-layout`` on ``4_cts.odb``, placement parasitics)
     - r05
     - r08
   * - ``core_clk`` skew, slow corner (limit 80 ps)
     - 116.6 ps
     - 200.9 ps
   * - ``core_clk`` skew, fast corner
     - 69.1 ps
     - 119.2 ps
   * - Insertion delay, slow corner, mean and max
     - 373.6 and 422.7 ps
     - 425.5 and 473.3 ps
   * - Buffer levels
     - 5 to 9
     - 4 to 11
   * - Hold buffers
     - 12,040
     - 1,303

The level balancing did not help. The same placement with the settings of
r05, without level balancing, gave 205.9 ps at the slow corner in a tree-only
trial, so the skew comes from this design's gated branches, not from that
setting. The earliest sink is
``u_nbr``'s clock pin, hung on an ungated leaf, and the latest a register
behind ``mde_cost``'s clock gate, whose gate adds about 60 ps at the slow
corner and sits two buffer levels deeper than ``mde_ctrl``'s gate. The
worst hold path after the tree is a scan hop from ``u_ctrl/phase_slot[1]``
to ``u_cost/fifo[0][32]``, whose clocks arrive 80 ps apart. In ``func`` 523
endpoints fail hold at the fast corner, almost all of them scan inputs,
whose hold check stands whether ``scan_en`` is 0 or 1. The hold repair
stopped on these endpoints: it kept adding buffers elsewhere without
changing their slack, and its bound then ended it with 1,303 buffers.

Global routing
--------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1216084        510364           41.97%             0 /  0 /  0
   M3             1714188        583699           34.05%             0 /  0 /  0
   M4             1322579        322958           24.42%             0 /  0 /  0
   Total          7381586       1644247           22.27%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1256957 um

Pin access took 15 minutes and found every macro pin, the upright
``u_rowabove`` included. With global-route parasitics, ``func`` gives setup
WNS -114.0 ps (436 endpoints, TNS -11.1 ns) at the slow corner and hold WNS
-88.5 ps (470 endpoints) at the fast corner. The worst setup paths end in
``mde_recon``'s forward unit, and the worst hold path runs between two
``mde_recon`` registers whose clocks arrive 239 and 413 ps after the edge.
Both come from the clock tree's skew rather than from the logic.

Detailed routing
----------------

The detailed router took 18 GB at the start of its first pass and 47 GB at
80% of it, on 12 threads. The machine has 48 GB, so a swap file outside the
project was added while it ran. The first pass ended after 65 minutes:

.. code-block:: text

   Completing 100% with 35957 violations.
   [INFO DRT-0199]   Number of violations = 57328.
   [INFO DRT-0267] cpu time = 11:36:31, elapsed time = 01:04:53, memory = 46264.69 (MB), peak = 47730.96 (MB)

The first optimization pass brought the count to 42,597 at 30% of its
area after 20 minutes, with the machine 14 GB into swap. At that rate the
passes would have run past the end of the working session, so the run was
stopped there. There is no routed database, final report or GDS from it.

Next
----

- Bring the skew under 80 ps. Of the register clock pins, 98% arrive
  between 358 and 468 ps at the slow corner, and the SRAM pins at about 272
  ps. The early leaves (ungated lane and ``mde_ctrl`` leaves, and the leaves
  that carry the SRAM pins) need delay in front of their sinks after the
  tree is built, and the SRAM pins belong on leaves near the median arrival.
  A tree-only trial on this run's ``4_cts.odb``, with a script that was not
  kept, put clock buffers in front of whole early leaf nets: 621 buffers in
  front of 464 of 1,472 leaves gave 237.2 ps, because some of those nets also
  feed clock gates, whose branches were then delayed too. The delay has to
  go in front of the register and SRAM pins alone.
- Give scan hops between clock gate domains a delay cell at stitching, so
  that hold repair is left with the few hops it can fix.
- Run the detailed router with fewer threads or on a machine with more
  memory.
- Bring the hierarchical synthesis under 150,000 logic cells.
