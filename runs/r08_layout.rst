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
