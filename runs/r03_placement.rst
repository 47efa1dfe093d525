Placement with the split reconstruction unit
============================================

The flow of commit ``b87e047`` was run on its own RTL through global
placement and the resizer's design repair, with ``GPL_TIMING_DRIVEN=0`` and
``SKIP_REPORT_METRICS=1`` on the command line and 7 threads (``make place
FLOW_THREADS=7``). The RTL then still had the variable-offset slice write in
``mde_intra`` that commit ``9e4c383`` replaced. That change does not alter
the function.

.. image:: r03_placement.png
   :width: 100%

The picture is drawn from ``3_4_place_resized.odb`` with
``scripts/layout_boxes.py`` and ``scripts/layout_picture.py``, in the colours
of run r02 (ring black, output brown).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis (flow, hierarchical)
     - 167,239, of which 11,628 buffers
   * - Standard-cell area after synthesis
     - 20,899 um2, plus 1,728 um2 of expected scan growth
   * - Core
     - 456.25 x 114.48 um at 54% starting utilization
   * - Global placement
     - 310 s
   * - Design repair
     - 2,065 s, 5,606 buffers in 1,223 nets, 737 cells resized
   * - SLVT share of the standard cells
     - 11.6% (18,568 of 160,704)
   * - Worst setup slack, slow corner, ``func``
     - -486.5 ps (3,399 failing endpoints)

The same RTL synthesized flat with the flow's ABC script (``SYNTH_HIERARCHICAL=0``)
gave 153,073 cells, 142,487 of them logic cells, against 155,606 logic cells
for the hierarchical netlist. The sign-off ceiling is 150,000.

The flow's own placement report, in which the flow's constraints leave
``scan_en`` free so that repair also sees the shift paths, gave -2,466.2 ps
at the slow corner, set by the ``scan_en`` buffer chain, and -12.9 ps of
hold at the fast corner with ideal clocks. The floorplan check
(``scripts/check_floorplan.py``) passed on this database: macros in place
and turned as planned, a 20.03 um reference channel, every port on its edge,
and 9 scan chains (8 of 2,904 or 2,905 flops on ``core_clk``, 1 on
``ring_clk``) covering all 23,433 scan flops.

The sign-off command's early run on this database (``signoff run
signoff/mde.toml --early``) passed lock, taps, sdc (21 of 21), constrained
and exceptions over 95,578 timed endpoints.

Failing endpoints by unit, from ``scripts/timing_triage.tcl`` on the resized
database (estimated wires, ``scan_en`` held at 0):

.. list-table::
   :header-rows: 1

   * - Unit
     - Failing endpoints
     - Worst slack (ps)
   * - ``mde_out``
     - 987
     - -486.5
   * - lane 0
     - 131
     - -389.1
   * - lane 2
     - 112
     - -374.4
   * - ``mde_refbuf``
     - 58
     - -355.7
   * - ``mde_recon``
     - 1,662
     - -331.2
   * - lane 3
     - 91
     - -301.4
   * - ``mde_cost``
     - 85
     - -253.5
   * - ``mde_intra``
     - 85
     - -196.2
   * - lane 1
     - 58
     - -167.8
   * - ``mde_in``
     - 129
     - -142.2
   * - ``mde_ctrl``
     - 1
     - -9.5

Diagnosis
---------

The worst path runs from ``u_ctrl/hold`` through the push term in
``mde_cost`` to the write enables of the 1,024 FIFO flops in ``mde_out``. The
resizer drove that net through a daisy chain of eleven ``BUFx4f`` and
``BUFx6f`` buffers (about 360 ps), because the enable's loads are spread over
the south half of the core. The lanes' and the reconstruction unit's paths
are the select-register fanouts of run r02. No timing repair ran: the flow
repairs timing only after the clock tree.

The picture shows that the floorplan is not the planned one yet. The lanes
mix in the east half instead of standing in columns either side of the hub,
the reconstruction unit fills the west half, and ``mde_ring`` sits in the
middle of the south edge rather than at the west edge beside its pins.

Next
----

- Register the FIFO push in ``mde_out`` and give the lanes' and the
  reconstruction unit's select registers a copy for each group of loads.
- Hold the lanes in columns and ``mde_ring`` at the west edge with placement
  regions, and move ``u_rowabove`` under the hub.
- Run ``repair_timing`` after placement, so that placed slack is judged
  after repair.
- Bring the flow's synthesis under the 150,000 logic-cell ceiling.

Not checked: clock tree, hold, shift mode, routing and congestion.
