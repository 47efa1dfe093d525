Run r24: first whole build with the fitted estimate, stopped at the gate
=======================================================================

Run r24 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` from a clean
checkout of ``ba2a210``, the first build with the clock wire estimate fitted
to the extraction (run r22), the scan chains stitched again in leaf order
(run r21), the tie cells that follow a gathered register, the further repair
rounds after global routing, a 20% slew margin there, and the gate in front
of detailed routing. It started at 03:57 and stopped at 05:10, when the gate
found the ``core_clk`` skew over its limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 7 min
     - 155,385 cells, 26,799.8 um2, as r19
   * - Floorplan and placement
     - 16 min
     - 54% starting utilization, SLVT 11.3% of 148,598 cells after placement
   * - Clock tree
     - 12 min
     - 3 tie cells moved with ``u_ring_reset``'s registers, scan hops on one
       leaf net 9,863 to 24,413 of 26,194, sinks 452.6 to 507.6 ps after
       five balancing rounds (placement estimate), setup -14.4 ps at SS and
       hold +6.6 ps at FF after the repair
   * - Global routing and repair
     - 38 min, 5.2 GB peak
     - before repair setup -68.9 ps, hold -10.0 ps; after the first round
       -0.1 ps and +8.6 ps; after one further round +20.0 ps and +10.0 ps,
       at the margins

``make hold-classes`` on r24's tree database counts the hold buffers by the
endpoints that they serve, against r19's tree (``r19_hold_classes.rst``):

.. list-table::
   :header-rows: 1

   * - Class (own buffers)
     - r19
     - r24
   * - Scan inputs
     - 10,112
     - 984
   * - SRAM inputs
     - 264
     - 452
   * - D across clock gates
     - 643
     - 1,114
   * - Others
     - 446
     - 398
   * - All hold buffers
     - 13,056
     - 3,199

No endpoint of any class was below 0 ps at the fast corner after the tree's
repair (worst 9.5 ps). The class of D pins across clock gates grew, as in
run r21, because in r19 many of its buffers also served a scan input and
were counted as shared.

The gate's own line:

.. code-block:: text

   Global route gate: fail, setup WNS 20.0 ps (at least -5), hold WNS 10.0 ps (at least -5), core_clk skew 89.0 ps over 26017 clock pins (at most 70)

The further repair round did what it was meant to: the first round ended at
its margins and legalization took setup back to -0.1 ps, and the second
round brought both slacks back to their margins.

Skew at the gate
----------------

The gate then read the skew on the global-route estimate. That estimate
takes clock wire at the platform's M5 capacitance rather than the fitted
value, so it is not the estimate that r22 fitted. On r24's tree database a
fresh global route read 71.2 ps on it, where the balancing had left 55.0 ps
on the fitted placement estimate. The latest sinks were the row-gated window
registers of ``g_lane[0]`` and ``g_lane[2]`` (960 sinks after 540 ps) and the
earliest were behind balancing buffers. The gate now takes the skew on the
placement estimate (``8141c28``). The gate failed before the database was
written, so the gate keeps it as ``5_1_grt_gate.odb`` since ``fbf53f1``.

Clock nets across the SRAMs
---------------------------

The tree database held 19 clock nets whose loads lay on both sides of
``u_rowabove`` or ``u_nbr``, such as ``clknet_leaf_367_core_clk_regs`` with
9 registers west of ``u_rowabove`` and 15 east. In run r23's sign-off of
r19 one such net, driven by a balancing buffer east of ``u_rowabove``, gave
11 ``u_recon`` clock pins 79.2 ps of slew at the typical corner against a
limit of 60, and a faster flavour of its driver took only 2.3 ps off. The
tree stage now splits such leaf nets before balancing
(``flow/clock_macro_split.tcl``). A first version that also split trunk nets
and split again after balancing left sinks 116.8 ps apart on the placement
estimate on r24's placement, and was changed before any build used it.

Not run
-------

Detailed routing, the routed ECO, the final stage, the views, the sign-off
run and ``make checks`` did not run on r24.
