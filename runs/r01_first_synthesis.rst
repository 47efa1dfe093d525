First synthesis and the lane count
==================================

The full RTL was synthesized flat at commit ``39fa2bc`` with
``scripts/count_cells.sh`` (Yosys, ``abc -D 943`` on the slow-corner LVT
libraries, macros as black boxes) at both lane counts that the schedule
allows.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Area with macros (um2)
     - Flops
   * - 4
     - 115,207
     - 18,478
     - 22,362
   * - 5
     - 124,310
     - 20,263
     - 25,164

Four lanes come nearer the planned 50,000 cells, so ``LANES`` stays at 4.
Neither count is near the plan. A lane takes about 9,100 cells, close to the
planned 7,000, but the reconstruction unit and the hub take about 78,000
against the planned 26,000. The flops alone are about 22,000: the lane
windows and Hadamard accumulators (about 2,800 a lane), the reconstruction
pipeline (about 3,900), the cost unit (1,700), the neighbor sets (1,400) and
the decision FIFO (1,100). The planned size is therefore corrected to about
115,000 cells at 4 lanes, below the sign-off ceiling of 150,000 synthesized
logic cells. No unit was padded or cut to move the count.

The flow's own synthesis (hierarchical, ``-noabc`` with the flow's ABC
script, LVT and SLVT) gave 161,620 cells and 21,308 um2 of standard cells on
the same RTL, of which about 12,000 are synthesis buffers that the floorplan
removes.
