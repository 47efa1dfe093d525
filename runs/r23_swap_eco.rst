Run r23: a routed ECO that changes no wire
==========================================

Every routed ECO from r10 to r19 added cells, sent their nets back to the
detailed router and then waited on it: r15's took 2 h 34 min in three tries,
r19's ran the machine out of memory twice and stopped with DRT-1231 on pins
of cells that it had not touched. On r19's routed database the extraction
read only 3 setup, 31 hold and 16 slew misses, all within a few ps, so run
r23 tries to close them without moving a wire.

Method
------

``flow/eco_swap.tcl`` (``ECO_MODE=swap``, the default since ``487cbba``)
reads the routed database and the flow's extraction of it at both corners.
ASAP7's RVT, LVT and SLVT variants of a cell share its outline and pins, so a
cell can change flavour with ``swapMaster`` and nothing is placed or routed
again. The RVT libraries join the flow's two for this stage.

- Setup: the cells of each endpoint under the setup margin go one flavour
  faster, the slowest stage first, while hold through the cell's output keeps
  its margin. SLVT stays under 34% of the standard cells.
- Hold: the cells of each endpoint under the hold margin go one flavour
  slower, hold buffers first, while setup through the cell's output keeps its
  margin.
- Slew: the driver of each pin over its limit, less the slew margin, goes
  one flavour faster while hold through its output keeps its margin.

Each swap is judged on the timer's incremental update and undone when its
test fails. At the end of a pass the extraction is read again, which times
the design afresh, and the next pass starts from those figures. Before any
swap the script compares the two masters' size and every pin shape and stops
on a difference, and at the end it counts the routed nets, wire entries and
shapes and stops if they changed. ``make eco-swap-test`` (in CI) runs the
stage on ORFS's gcd with a tight clock and shows the footprint check
refusing a BUFx2-to-BUFx4 swap.

Two faults were found on gcd before the stage ran on mde. Reading a pin's
slack property between swaps left the timer's later results wrong (setup
WNS -826.6 ps after the second swap, against -83.0 ps timed afresh), so the
tests use path searches. Masters added by ``read_lef`` after the Liberty
files had no timing, so the extra flavours' LEFs are now read before them.

Result on r19
-------------

The stage ran on r19's ``base/5_route.odb`` with the ECO's extraction of it
(margins 5 ps setup, 3 ps hold, 3% slew, 4 threads) in 9 min 43 s, 3 passes
of which the second and third found nothing to do:

.. code-block:: text

   ECO before, slow corner: setup WNS -6.2 ps TNS -11.7 ps, hold WNS -1.1 ps TNS -1.8 ps
   ECO before, fast corner: setup WNS 206.5 ps TNS 0.0 ps, hold WNS -3.2 ps TNS -44.4 ps
   ECO before: 3 setup and 31 hold endpoints failing, 16 slew, 0 capacitance and 0 fanout violations
   ECO wires before: 168419 nets, 17059147 wire entries, 7539959 shapes
   ECO pass 1, setup round 1: 3 endpoints under the margin, 2 cells swapped
   ECO pass 1, hold round 1: 78 endpoints under the margin, 99 cells swapped
   ECO pass 1, slew: 7 drivers swapped
   ECO swaps: 108 cells (9 L to SL, 21 SL to L, 78 L to R)
   ECO SLVT share: 10.4% (17461 of 168367 standard cells)
   ECO wires after: 168419 nets, 17059147 wire entries, 7539959 shapes
   ECO after, slow corner: setup WNS 5.9 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
   ECO after, fast corner: setup WNS 206.5 ps TNS 0.0 ps, hold WNS 3.0 ps TNS 0.0 ps
   ECO after: 0 setup and 0 hold endpoints failing, 3 slew, 0 capacitance and 0 fanout violations

.. list-table::
   :header-rows: 1

   * - On the flow's extraction
     - Before
     - After
   * - Setup WNS at SS (ps)
     - -6.2 (3 endpoints)
     - +5.9
   * - Hold WNS at FF (ps)
     - -3.2 (31 endpoints)
     - +3.0
   * - Slew misses
     - 16
     - 3
   * - Cells swapped
     - 
     - 108, 30 of them hold buffers (HB4xp67 LVT to RVT)
   * - Routed nets, wire entries, shapes
     - 168,419, 17,059,147, 7,539,959
     - unchanged

The three slew misses left are the set and data pins of ``u_ring_reset``'s
two registers (472.8, 353.3 and 350.4 ps against 320). Their tie cells stayed
at the west edge when the registers were gathered to ``u_ring`` before the
tree and drive about 280 um of wire, which no flavour changes. The gathering
now moves a register's own tie cells with it (``b547875``). A first pass,
which checked hold through the slow pin rather than through its driver's
output, left hold at -7.9 ps on two endpoints once timed afresh, which is
why every pass now ends with a fresh timing.

Sign-off of the swapped database
--------------------------------

The flow's final stage then ran on the swapped database (``make
do-eco-finish``, 6 threads), and the sign-off command judged it with its
build folders given as ``-D final=... -D synthesis=...`` and its own
``--out``, without ``--record``. It took 53 minutes:

.. code-block:: text

   SIGNOFF FAIL mde (not signed off): 24 passed; failed: slack, goals, record; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

- ``slack`` passed every timing item (setup +5.9 ps and hold +3.0 ps, the
  flow's own figures to 0.1 ps) and failed only because the pending row
  ``mde:slack`` no longer covers a miss.
- ``goals`` failed only on the pending row ``mde:goals:die_area_um2``: the
  die of the current outline, 53,165 um2, meets the goal.
- ``electrical`` failed on the three ``u_ring_reset`` tie-cell slews
  (470.6 ps at SS), which the tie move removes from later builds.
- ``clocks`` failed on clock slew at TT: 11 ``u_recon`` clock pins on the
  net of ``clock_balance_1026`` reached 79.2 ps against 60. Its driver
  stands east of ``u_rowabove`` and 24 of its loads lie on both sides, so
  the wire goes round the SRAM's end. An SLVT driver took 2.3 ps off.
- ``record`` compared the figures with the recorded ones of r15, in the
  first outline.

The swap alone therefore closes timing on this outline. What is left is the
tree's geometry at the SRAM, which a swap cannot change.
