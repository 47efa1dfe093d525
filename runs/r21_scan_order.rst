Run r21: scan chains in clock leaf order
========================================

The chains are stitched after global placement, by location and before the
tree exists, so in run r19 only 9,842 of the 26,194 scan hops had both
flops on one leaf net. The tree's hold repair then placed 13,056 buffers,
10,112 of them on scan inputs alone (``r19_hold_classes.rst``). Run r21
stitches the chains again once the tree is built and balanced, and repeats
r19's tree stage on r19's own placement to measure the effect.

Method
------

``flow/scan_order.tcl`` runs in ``flow/cts_post.tcl`` after the SRAM clock
pins are hung and the sinks are balanced, and before timing repair. It reads
the chain file that the stitcher wrote, checks it against the database and
traces every chain from its ``scan_in_buffer`` to its ``scan_out`` port.
Each clock domain's flops are then grouped by leaf net, where a flop behind
balancing buffers counts under the leaf above them. The leaves are sorted
from south to north and cut into one band a chain, with each chain keeping
its length. A chain walks east along the southern leaves of its band and
back west along the northern ones. Within a leaf, the flops behind more
balancing buffers come first and each next flop is the nearest one left.
The stitcher's chain end rule keeps a synchronizer's first stage off the
end.

The SI pins are then moved to their new nets in odb. Repair buffers that
are left without loads are removed, and every chain is traced again and
must match the new order before the chain file is rewritten in the same
format. The scan ports of each chain, its clock and the scan enable
connections are not changed.

The step stops on a chain file that cannot be read, names a flop that is
not in the design, puts one flop on two chains or a flop of another clock
on a chain, or leaves a scan flop off every chain. It also stops when a
chain traced in the database holds other flops than the file lists, and
when a chain traced after the edit is not in the new order. ``check-bad-inputs`` runs it on a small
stitched netlist (``tests/cases/checks/scan_order_tiny.v``) with the good
chain file, shifts the result with ``scripts/checks/scan_shift.py``, and
requires FLW-0946 for a chain file that names a missing flop and FLW-0947
for one whose first flops of chains 0 and 8 are swapped.

The tree stage ran from r19's ``3_place.odb``, ``3_place.sdc`` and chain
file, with this branch's flow settings and ``NUM_CORES=4``
(``make -f $FLOW_HOME/Makefile ... do-cts``). It took 13 minutes and 3.1 GB,
as r19's did. The tree and its balancing came out as in r19 (sinks from
484.7 to 539.6 ps at the slow corner after six rounds), so the two runs
differ in the chain order alone.

Result
------

The step's own lines:

.. code-block:: text

   Scan order before: 26194 hops, 9842 on one leaf net, 11754 parting at a clock gate, 43152.2 um from flop to flop
   Scan order: chain 0 on core_clk, 3250 flops on 266 leaf nets
   Scan order: chain 8 on ring_clk, 196 flops on 16 leaf nets
   Scan order: 3 buffers without loads removed
   Scan order after: 26194 hops, 24379 on one leaf net, 1201 parting at a clock gate, 67429.7 um from flop to flop

The repair that follows:

.. code-block:: text

   [INFO RSZ-0046] Found 4200 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -57.475 | -25311.262 | g_lane[2].u_lane/g_window[0].row_q[150]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 3625 hold buffers.
   Corner slow after the tree: setup WNS -2.4 ps, hold WNS 11.4 ps
   Corner fast after the tree: setup WNS 163.0 ps, hold WNS 5.7 ps

``make hold-classes`` on the new ``4_cts.odb`` sorts the buffers by the
endpoints they feed, with the slack after repair at the fast corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - r19
     - r21
   * - Hops on one leaf net
     - 9,842
     - 24,379
   * - Hops whose clocks part at a clock gate
     - 11,754
     - 1,201
   * - Chain length, flop to flop
     - 43.2 mm
     - 67.4 mm
   * - Hold violations before repair
     - 14,783 endpoints, TNS -78,381 ps
     - 4,200 endpoints, TNS -25,311 ps
   * - Hold buffers
     - 13,056
     - 3,625
   * - Own buffers of scan inputs
     - 10,112 (11,576 endpoints)
     - 983 (1,099 endpoints)
   * - Own buffers of SRAM inputs
     - 264
     - 344
   * - Own buffers of D across clock gates
     - 643
     - 1,448
   * - Own buffers of other endpoints
     - 446
     - 565
   * - Shared buffers
     - 1,591
     - 285
   * - Slow corner, setup and hold WNS
     - -4.0 ps, 10.3 ps
     - -2.4 ps, 11.4 ps
   * - Fast corner, setup and hold WNS
     - 163.4 ps, -2.2 ps
     - 163.0 ps, 5.7 ps
   * - ``core_clk`` skew, slow and fast corner (``layout_figures.tcl``)
     - 61.0 ps, 35.9 ps
     - 61.0 ps, 35.9 ps
   * - ``report_clock_skew``, ``core_clk`` and ``ring_clk``
     - 325.62 ps, 43.81 ps
     - 325.62 ps, 43.82 ps

The repair now ends within its 10 ps margin, without RSZ-0064, and no
endpoint of any class is below 0 at the fast corner. Every one of the 1,092
scan inputs that a hold buffer drives directly follows a flop on another
leaf net. No hop within a leaf net needed one. The clock gate class grows
from 643 to 1,448 own buffers while its own and shared buffers together
fall from 2,011 to 1,706. The likely reason, not measured, is that in r19
many buffers served a scan input and a D pin at once and counted as shared.
The tree is untouched by the step, so its skew is the same on both runs.
``report_clock_skew`` pairs the reset synchronizer with a clock gate's
input and does not measure the registers' spread.

The shift simulation (``make check-scan-shift`` with ``CHECKS_SCAN_ODB``
set to the new database and ``CHECKS_SCAN_CHAINS`` to the rewritten chain
file) wrote the database's netlist and passed through all nine chains in
17 minutes of Icarus:

.. code-block:: text

   PASS  scan_shift  chain 0 on core_clk shifts through 3250 flops to scan_out[0] with 3250 inversions (expected 3250)
   PASS  scan_shift  chain 8 on ring_clk shifts through 196 flops to scan_out[8] with 196 inversions (expected 196)
   scan_shift: PASS

Open
----

- The chains are 24.3 mm longer, because the flops of neighbouring leaves
  interleave. The effect on routing was not measured, since this run
  stopped after the tree.
- Hops between leaves still run in either direction of clock arrival, and
  1,092 of the 1,815 such hops have a hold buffer. A second tree run on the
  same placement ordered the leaves of each pass by arrival as well, taking
  among the next four leaves the latest one clocked no later than the
  current one. It left 3,499 hold buffers (878 for scan inputs alone) by
  ``make hold-classes``, against 3,625, for chains of 78.2 mm, so it was
  not kept. Its repair reported ``Inserted 210 hold buffers`` (RSZ-0032)
  for those 3,499, so that line cannot be taken as the count.
- r21 ran on r19's placement only. Global routing, detailed routing and the
  extracted hold at the fast corner were not run with the new order.
- No chain ended on a synchronizer's first stage, so the chain end rule did
  not act in this run.
