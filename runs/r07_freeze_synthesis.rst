Synthesis at RTL freeze
=======================

The frozen RTL of commit ``5462e57`` was synthesized by the flow of commit
``ee82a03`` (hierarchical, ``-noabc`` with the flow's ABC script, LVT and
SLVT) and placed twice on 6 and 10 threads. Neither placement was finished:
the first had the turned ``u_rowabove`` that run r05 could not route, and the
second was stopped after an hour in design repair. The run fixed the outline,
and its design repair led to the scan enable buffers of run r08.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, hierarchical
     - 172,785, of which 12,275 buffers and ties, so 160,510 logic cells
   * - Flops
     - 25,200
   * - Standard-cell area
     - 21,805 um2, plus 1,837 um2 of expected scan growth
   * - Outline at 54% and 4:1
     - core 466.13 x 116.10 um, die 468.288 x 118.260 um
   * - Same RTL, flat synthesis (``SYNTH_HIERARCHICAL=0``)
     - 157,589 cells, 146,657 logic cells, 24,753 flops

The outline was written into the flow settings at RTL freeze (commit
``c385003``).

The logic cells are over the sign-off ceiling of 150,000 in the hierarchical
netlist. The flat netlist is under it, but it merges 447 registers, among them
copies that the RTL keeps to split fanouts, and it names every register by a
number (``_286505_``), which leaves the scan chains, the reports and the
equivalence proof without register names. The flow therefore keeps the
hierarchy, and the size stays an open item.

Pin access of the upright store
-------------------------------

A pin access trial on this run's floorplan (commit ``3436a2c``), with every
standard cell removed, gave:

.. code-block:: text

   #macroGenAp            = 1586
   #macroValidPlanarAp    = 1586
   #macroNoAp             = 0
   [INFO DRT-0166] Complete pin access.

Design repair
-------------

The second placement's design repair had run for an hour and still had
17,125 of about 161,000 nets to visit, at about 1,000 nets in five minutes. A
stack sample showed it in the Steiner tree builder inside ``repairNet``. The
largest net after global placement was the scan enable, with 25,028 pins.
Commit ``9e5317e`` gives each run of 32 chained flops a scan enable buffer of
its own, which leaves 884 pins on the scan enable's trunk, and the design
repair of run r08 then took 9 minutes.
