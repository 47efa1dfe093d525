First placement of the full design
==================================

The flow of commit ``b8cbcca`` was run on the RTL of commit ``a9c5f46``
through detailed placement, in a separate work folder with 6 threads
(``make place FLOW_THREADS=6``).

.. image:: r02_placement.png
   :width: 100%

Colours: lanes blue, green, cyan and purple, ``mde_recon`` red, ``mde_cost``
orange, ``mde_intra`` olive, ``mde_refbuf`` and ``mde_origbuf`` pink,
``mde_out`` brown, ``mde_ring`` black, macros grey.

What happened
-------------

Synthesis gave 161,620 cells (21,308 um2 of standard cells). The floorplan
script sized the core at 460.67 x 115.02 um for 54% utilization, with the
scan growth included.

Timing-driven global placement stopped making progress. Its first resizer
pass sat at ``Remaining 150971`` nets for over 15 minutes, and the run was
stopped. With ``GPL_TIMING_DRIVEN=0`` global placement took about 10
minutes.

::

    [INFO RSZ-0034] Found 525 slew violations.
    [INFO RSZ-0038] Inserted 1562 buffers in 524 nets.

``scripts/timing_triage.tcl`` then timed the placed database at the slow
corner (estimated wires, ``scan_en`` held at 0 as in ``func``):

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - ``mde_recon``
     - 2,380
     - -355.7
   * - lane 1
     - 138
     - -251.1
   * - ``mde_intra``
     - 10
     - -138.6
   * - lane 3
     - 32
     - -108.6
   * - lane 0
     - 85
     - -106.6
   * - ``mde_refbuf``
     - 3
     - -19.4

Diagnosis
---------

Most of the failing paths begin with a select or pipeline-control register
that drives a long serial chain of synthesis buffers (``BUFx2`` and
``BUFx3``, ten loads each, six or more in a row) before any logic. In lane 1
the chain from ``next_up`` took 310 ps of the 1,138 ps path. The flow removes
synthesis buffers at the floorplan, yet these chains were still there after
it. The rest of the recon paths are the inverse column
stage into the work array and the quantizer's ``level_high`` products.

Without the flat ``scan_en`` net, the flow's own reports showed -2,467 ps:
``scan_en`` reaches all 23,508 scan inputs through a daisy chain of
``BUFx24`` that the resizer built for slew. ``scan_en`` is static in both
modes, so this does not reach sign-off, but it hides every real path in the
flow's reports. The triage script holds ``scan_en`` for that reason.

A trial ``repair_timing -setup`` on this database took the worst slack from
-355.7 to -105.6 ps in 2,120 passes (about 30 minutes), all of it left in
``mde_recon``, and was stopped there.

The placement picture shows the second problem: the lanes do not stand in
columns beside the hub, and ``mde_recon`` fills the west 40% of the core.

Fixes taken into the next run
-----------------------------

- Global placement without timing-driven mode, and without the flow's
  metric reports, which took minutes a stage.
- The reconstruction unit's transform and quantizer moved into modules of
  their own (commit ``0ff00d3``), which lets the flow's hierarchical
  synthesis keep their pipelines apart.

Not checked: clock tree, hold, routing. The numbers rest on placement
estimates of the wires.
