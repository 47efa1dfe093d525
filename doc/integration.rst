Cliffrose-MDE integration notes
===============================

Cliffrose-MDE is placed once for each encoder core, in a 4:1 outline between
the motion estimator on its north edge and the transform and entropy stage on
its south edge. It is a flat ASAP7 block with five SRAM macros, clocked by
``core_clk`` at 943 ps and by the register ring's ``ring_clk`` at 10 ns. Its
ports, beats and resets are specified in the Cliffrose-MDE interface
document, and these notes give what you need to place, route, time and feed
it.

Release 1.1 is the build of run r27 (RTL ``80ed199``, flow inputs of
``adeb165``), and the figures below come from it unless a figure names
another run. It replaces release 1.0 (run r25), whose RTL predates the
mends that the README lists. Its ``core_clk`` skew is over the
specification's limit by the project's own check. Every measured figure
below names its run.

The reconstruction uses the standard's dequantization and inverse
transform with a forward quantization of the project's own (Cliffrose-MDE
specification, section Reconstruction). Your transform and entropy stage
must quantize with the same formula and tables, or the levels that it codes
differ from those reconstructed here, and the intra neighbors of a decoder
differ from the block's.

Outline
-------

The flow settings now hold a smaller outline, sized again from run r17's
synthesis of the frozen RTL. Its derivation is in the Cliffrose-MDE
specification, section Clocking and floorplan.

.. list-table::
   :header-rows: 1

   * - Outline
     - Die (um)
     - Core (um)
     - Die area (um2)
     - Built by
   * - Current
     - 457.920 x 116.100
     - (1.080, 1.080) to (456.840, 115.020)
     - 53,165
     - runs r19, r25 and r27
   * - First
     - 468.288 x 118.260
     - (1.080, 1.080) to (467.208, 117.180)
     - 55,380
     - run r15

The core is inset 1.08 um from the die on every side. Strap counts, feed
points, IR drop and insertion delay depend on the outline and the build.

Pins
----

The block has 488 signal pins, 332 on the north edge, 131 on the south edge
and 25 on the west edge. The east edge has none. The pins are fixed at the
floorplan and do not move in the later stages. The table gives them group by
group as they lie in runs r19, r25 and r27, with offsets from the west end of the north and
south edges and from the south end of the west edge.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
     - Offset in r19, r25 and r27 (um)
   * - North
     - M5
     - ``ref_data[127:0]``
     - 128
     - 190.428 to 214.812
   * - North
     - M5
     - ``ref_data[255:128]``, ``ref_first``, ``ref_ready``,
       ``ref_tag[3:0]``, ``ref_valid``
     - 135
     - 246.300 to 272.028
   * - North
     - M5
     - ``core_clk``, ``core_rst_n``
     - 2
     - 295.068, 295.260
   * - North
     - M5
     - ``mb_*``
     - 67
     - 300.060 to 312.732
   * - South
     - M5
     - ``dec_*``
     - 131
     - 208.092 to 233.052
   * - West
     - M4
     - ``scan_out[8:0]``
     - 9
     - 0.732 to 2.268
   * - West
     - M4
     - ``cfg_*``, ``ring_clk``, ``ring_rst_n``, ``scan_en``
     - 7
     - 57.564 to 58.716
   * - West
     - M4
     - ``scan_in[8:0]``
     - 9
     - 113.820 to 115.356

``flow/floorplan.py`` places the pins from the placed macros, at least four
routing tracks apart. The low half of ``ref_data`` lies over ``u_ref0`` and
the high half with the other ``ref_*`` pins over ``u_ref1``, both 4 um clear
of the reference channel. ``core_clk`` and ``core_rst_n`` stand 4 um east of
``u_orig``, followed by the ``mb_*`` pins. The ``dec_*`` pins lie between
``u_rowabove`` and ``u_nbr``. The pin placer chooses the west positions.

``make views`` writes the pin order of the final database to
``build/views/mde_top_pin_order.csv``, as described under Hand-off views.
The offsets above are those of ``build/views/mde_top_pin_order.csv`` of
run r27, which equal those of r19's floorplan database.

Layers
------

Signals are routed on M2 to M7, and the block's supply pins are its M7
straps. The LEF obstructs M1 to M7 and the threshold implant layers over
the block. M8 and M9 are empty over the whole block and are left for your
power grid. In r27's LEF the obstruction ends at x = 456.952 um, just east
of the core's edge (456.840 um), which leaves about 1 um along the die's
east edge open on M1 to M7. Nothing of the block lies in that strip.

Clocks and resets
-----------------

``core_clk`` enters on the north edge beside ``u_orig``, clear of the
reference channel, and ``core_rst_n`` enters beside it. ``ring_clk`` and
``ring_rst_n`` enter on the west edge with the ``cfg_*`` ports. The two
clocks are asynchronous to each other. The only paths between them are the
ring handshake and the holding register, bounded inside the block by
``set_max_delay``, so the block needs no phase relation between them.

The ``core_clk`` tree of r27's final database, measured by the project's
layout check on the flow's extraction with the functional constraints:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean
     - Earliest sink
     - Latest sink
     - Skew
   * - SS
     - 468.2 ps
     - 441.8 ps
     - 531.7 ps
     - 89.9 ps
   * - FF
     - 283.6 ps
     - 262.9 ps
     - 340.5 ps
     - 77.7 ps

These are the late arrivals at all 27,199 registers and 5 SRAM clock pins,
from a BUFx4 at the port and with the 5% late derate. The skew at SS is over
the specification's 80 ps limit and stands open. The latest sink is the
inverse pass select of ``u_recon`` and the earliest are control registers
of ``g_lane[2]``. The Liberty views carry the
tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs without the
port's driver:

.. list-table::
   :header-rows: 1

   * - Clock, rising edge
     - SS view
     - FF view
   * - ``core_clk``
     - 386.3 to 489.8 ps
     - 236.5 to 317.7 ps
   * - ``ring_clk``
     - 192.0 to 208.0 ps
     - 136.3 to 148.7 ps

Use the views' arcs when you balance the clocks against the neighbours
(run r27).

Both resets are active low, asserted asynchronously and released through a
two-stage synchronizer in their own domain. You can therefore drive them
from any domain. Everything behind the synchronizer resets synchronously, so
keep the clock running while its reset is low. The testbench holds
``core_rst_n`` for 8 ``core_clk`` cycles and ``ring_rst_n`` for 4
``ring_clk`` cycles. Each reset alone does the following, as specified in
the Cliffrose-MDE interface document, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset
     - Effect and what you must do
   * - ``core_rst_n``
     - ``ref_ready``, ``mb_ready`` and ``dec_valid`` fall in the cycle in
       which the reset is asserted, so no transfer takes place while it is
       low. The pipeline and the output FIFO are cleared, the active table
       returns to its defaults and the pending table is emptied. After
       ``core_rst_n`` rises, ``ref_ready`` and ``mb_ready`` stay 0 at the
       first three rising edges of ``core_clk`` and are 1 after the third,
       so a beat that you offer from the first cycle after the release is
       taken at the fourth edge. A release within the setup and hold window
       of an edge can add one edge. The block then drops beats up to the
       next ``ref_first`` or ``mb_first`` and restarts its output with a
       ``dec_first`` beat. The transform stage must therefore start a
       decision at every ``dec_first`` beat and drop a half decision that
       the reset cut. Until the next ``frame_start`` every macroblock is
       decided without neighbours. The ring keeps its content, so a single ``cfg_update``
       pulse before the next ``frame_start`` restores your table.
   * - ``ring_rst_n``
     - The ring's shift register, staging register, wanted update and
       handshake are cleared. The holding register and the core's tables
       keep their values, so the block goes on coding with its current
       table. After ``ring_rst_n`` rises, the first two rising edges of
       ``ring_clk`` ignore ``cfg_shift`` and ``cfg_update`` and leave the
       cleared ring as it is, and the third edge is the first to shift. A
       release within the setup and hold window of an edge can add one
       ignored edge. The ring then holds zeros, so shift the whole table in
       again before the next ``cfg_update``.

Port budgets
------------

Each budget is the input and output delay that the block leaves outside
itself. The budgets count from the mean clock arrival at the block's
registers, not from the clock pin. In r27's sign-off that mean was
438.4 ps at SS and 266.1 ps at FF for ``core_clk``, and 219.8 ps and
150.5 ps for ``ring_clk``. Every port register of r27 lay within 36.8 ps of
the mean. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Driver and load assumed
   * - ``ref_*``, ``mb_*``
     - ``core_clk``
     - 377 ps
     - 377 ps
     - BUFx2, 5 fF
   * - ``dec_*``
     - ``core_clk``
     - 424 ps
     - 424 ps
     - BUFx2, 5 fF
   * - ``cfg_*``
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - BUFx2, 10 fF
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``core_clk``
     - 471 ps
     - 5 ns
     - BUFx2, 5 fF
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - 5 ns
     - 5 ns
     - BUFx2, 5 fF
   * - ``scan_en``
     - none
     - held at 0
     - held at 1
     - BUFx2
   * - ``core_rst_n``
     - none
     - 943 ps to the synchronizer, no hold check
     - as ``func``
     - BUFx2
   * - ``ring_rst_n``
     - none
     - 10 ns to the synchronizer, no hold check
     - as ``func``
     - BUFx2
   * - ``core_clk``, ``ring_clk``
     -
     -
     -
     - BUFx4

In ``shift`` both clocks run at 10 ns and the functional ports keep their
functional budgets. ``dec_ready`` is the one input that is not registered
at the boundary, because it acts in the cycle in which it is presented. Its
budget is still 424 ps.

Port slack
----------

The block's own setup and hold slack at every port with a budget is
placed in this section, at SS and at FF. Each figure is the slack of the
worst path inside the block from the input or to the output, in ps, when
the outside takes exactly its budget. Your slack on a path through the
port is this figure plus what your side leaves of the budget, counted from
the block's mean clock arrival. For hold, that is the amount by which your
earliest delay exceeds the budget's minimum of 0.

Use these hold figures at the top in place of the hold that the Liberty
views give. The views' check arcs carry none of the 5% derates, and each
output keeps only its latest clock-to-output delay, so the views make hold
at the boundary look easier than it is, as described under Views check.
The setup figures are given for completeness, because the views check
already holds the SS view's setup to them.

The table is written by ``make port-slack PORT_SLACK_RUN=rNN`` on the
final database and parasitics of the release build, after ``make views``
has written the views of that build. It times the block in one OpenROAD
session at SS and one at FF, each with only its own corner's Liberty
loaded, and reads the ``func`` constraints of the views with the clock
tree taken as built. The target writes two files:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``build/port_slack.rst``
     - The table for this section. A bus whose neighbouring bits share a
       budget is one row, and each column names the bit with the worst
       slack.
   * - ``build/port_slack.csv``
     - One row for each port bit, with the columns ``port``,
       ``direction``, ``ss_setup_ps``, ``ss_hold_ps``, ``ff_setup_ps`` and
       ``ff_hold_ps``

The target fails and writes no table when a file is missing, when a port
delay of the constraints names no port that it can read, or when a port
with a budget has no setup path or no hold path at either corner.
``make views-test`` writes the table for gcd, where its SS columns equal
the block slacks of the views check at all 52 ports, and ``make
check-bad-inputs`` shows the two failures on the small layout.

The table of the release build, run r27:

Generated by ``scripts/port_slack.py`` from the final database of run r27.
A bus row gives the worst bit of each column, with its index.

.. list-table:: Port slack in ps, run r27
   :header-rows: 1

   * - Ports
     - Direction
     - SS setup
     - SS hold
     - FF setup
     - FF hold
   * - ``cfg_in``
     - input
     - 4650.1
     - 198.3
     - 4773.1
     - 116.7
   * - ``cfg_out``
     - output
     - 4626.5
     - 284.0
     - 4730.2
     - 203.9
   * - ``cfg_shift``
     - input
     - 4399.9
     - 244.7
     - 4592.3
     - 142.8
   * - ``cfg_update``
     - input
     - 4345.3
     - 270.2
     - 4530.3
     - 160.2
   * - ``dec_data[127:0]``
     - output
     - 245.1 (bit 49)
     - 133.6 (bit 17)
     - 339.2 (bit 52)
     - 73.7 (bit 17)
   * - ``dec_first``
     - output
     - 251.2
     - 183.4
     - 362.8
     - 101.6
   * - ``dec_ready``
     - input
     - 44.0
     - 44.1
     - 224.0
     - 8.3
   * - ``dec_valid``
     - output
     - 299.9
     - 142.4
     - 387.9
     - 77.6
   * - ``mb_data[63:0]``
     - input
     - 295.4 (bit 49)
     - 50.3 (bit 14)
     - 413.9 (bit 49)
     - 7.3 (bit 14)
   * - ``mb_first``
     - input
     - 307.6
     - 60.8
     - 421.2
     - 12.9
   * - ``mb_ready``
     - output
     - 397.2
     - 105.3
     - 459.1
     - 59.6
   * - ``mb_valid``
     - input
     - 79.1
     - 41.3
     - 263.3
     - 8.3
   * - ``ref_data[255:0]``
     - input
     - 112.2 (bit 61)
     - 14.2 (bit 81)
     - 326.2 (bit 61)
     - 3.5 (bit 106)
   * - ``ref_first``
     - input
     - 273.8
     - 89.0
     - 397.0
     - 34.2
   * - ``ref_ready``
     - output
     - 366.5
     - 130.0
     - 450.0
     - 68.3
   * - ``ref_tag[3:0]``
     - input
     - 273.9 (bit 3)
     - 72.4 (bit 0)
     - 399.2 (bit 3)
     - 22.9 (bit 0)
   * - ``ref_valid``
     - input
     - 41.5
     - 25.4
     - 217.2
     - 5.3
   * - ``scan_in[7:0]``
     - input
     - 153.6 (bit 4)
     - 16.7 (bit 0)
     - 300.7 (bit 7)
     - 3.6 (bit 2)
   * - ``scan_in[8]``
     - input
     - 4714.2
     - 130.1
     - 4801.7
     - 87.7
   * - ``scan_out[7:0]``
     - output
     - 165.1 (bit 4)
     - 142.5 (bit 1)
     - 278.2 (bit 4)
     - 81.2 (bit 1)
   * - ``scan_out[8]``
     - output
     - 4661.1
     - 254.4
     - 4766.2
     - 173.7

Two blocks on one register ring
-------------------------------

The register ring of each block is 64 bits long, as given in the
Cliffrose-MDE interface document, section Register ring. To load both
blocks from one ring, connect them as follows:

- drive ``cfg_in`` of the first block from the ring master
- connect ``cfg_out`` of the first block to ``cfg_in`` of the second
- return ``cfg_out`` of the second block to the master for read-back
- drive ``cfg_shift`` and ``cfg_update`` of both blocks from one source
- give both blocks the same ``ring_clk``, balanced between their west
  edges

Shift 128 bits with ``cfg_shift`` at 1, the second block's table first and
each table bit 0 first, then pulse ``cfg_update`` once. ``cfg_in`` and
``cfg_shift`` drive the shift register directly, so the two rings shift in
step.

The link from ``cfg_out`` to ``cfg_in`` goes from a register of the first
block straight to a register of the second, and the two 5 ns budgets
together take the whole ``ring_clk`` period. Time this link with the
blocks' Liberty views rather than with the budgets. In r15's fast view
``cfg_out`` changes at least 287.5 ps after ``ring_clk`` reaches the pin, and
``cfg_in`` needs 11.8 ps of hold, so the link meets hold unless ``ring_clk``
reaches the second block a comparable time after the first.

Scan
----

The block has nine scan chains. Chains 0 to 7 hold the ``core_clk``
registers and chain 8 the ``ring_clk`` registers. Each chain shifts from
``scan_in[i]`` to ``scan_out[i]`` while ``scan_en`` is 1, with both clocks at
10 ns and every clock gate passing its clock. The two reset synchronizers
and the three flops that drive ``ref_ready``, ``mb_ready`` and ``dec_valid``
keep their asynchronous clear and are on no chain.

In r27 chains 3 and 7 hold 3,400 flops, the other core chains 3,399 each
and chain 8 holds 196. The chains are stitched again in the tree's leaf
order after the clock tree, so 25,349 of the 27,381 hops join flops on one
leaf net. The shift simulation of ``make checks`` runs through all nine
chains on r27's
final netlist. Every scan hop goes from QN to SI, so a
chain of odd length delivers its input inverted at ``scan_out``. The flow writes the order, length and inversions of every
chain to ``build/flow/scan_chains.txt``, and your patterns must be generated
from that file of the same build.

``scan_en`` is static in each mode. The block's own paths from the pin take
at most half of a 10 ns shift period, and in r15's slow view ``scan_en``
needs up to 1,145 ps of setup before a ``core_clk`` edge, more than a
functional cycle. The block has no hold check on ``scan_en``. Change it
only while both clocks are stopped, or time its path at the top against the
10 ns shift clock with the views' setup arcs and your own hold analysis.

Power grid and IR drop
----------------------

The block's grid has M1 and M2 rails, M5 and M6 straps and M7 straps, as
given in the specification, section Clocking and floorplan. The M7 straps
run north to south over the whole core, 0.544 um wide, with a strap of each
net every 10.8 um, and they are the block's ``VDD`` and ``VSS`` pins. In r15
there were 43 straps of each net, with VSS centres at x = 3.08 + 10.8k um and
VDD centres at x = 4.04 + 10.8k um (k = 0 to 42). You feed them from your
M8 straps.

The IR analysis assumes that your M8 straps run east to west, one pair every
50 um, with VDD 12.5 um and VSS 37.5 um above the core's lower edge. A feed
point lies at every crossing of such an M8 strap with an M7 strap of the
same net. In both outlines that gives three VDD rows (12.5, 62.5 and
112.5 um) and two VSS rows (37.5 and 87.5 um). In r15 this made 129 VDD and
86 VSS feed points. ``scripts/ir_sources.py`` computes them from the final
grid, with the pitch and offsets as its first settings. If your M8 straps
run elsewhere, compute the feed points again from your own offsets and
measure the drop again.

The limit is 3% of the supply on each rail, and it is shared between the
block and your grid because their drops add. Static drop at TT (0.70 V) on
the ``workload`` activity, run r27's sign-off, with 126 VDD and 86 VSS feed
points:

.. list-table::
   :header-rows: 1

   * - Rail
     - Block drop
     - Share of the 3% limit
     - Left for the chip's grid
   * - VDD
     - 17.7 mV (2.53%)
     - 84%
     - 3.3 mV (0.47%)
   * - VSS
     - 18.7 mV (2.67%)
     - 89%
     - 2.3 mV (0.33%)

The worst point of each rail lies on ``u_orig`` near the north edge, at
about (282.5, 104.2) um. The block leaves your grid well under the half of
the limit that its grid was designed to leave, so feed the M7 straps over
``u_orig`` as densely as your grid allows.

Hand-off views
--------------

``make views`` writes the views into ``build/views`` from the final database
of the routed ECO (``build/flow/results/asap7/mde/eco/6_final.odb``) and
from the parasitics, constraints, layout and netlist written beside it.
``make signoff`` runs it too. None of these files is kept in the repository.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Written from
   * - ``mde_top.gds``
     - Layout. The five SRAM cells are empty, because the fakeram macros
       have no layout.
     - ``6_final.gds``
   * - ``mde_top.lef``
     - Abstract with pins, M7 supply straps and obstructions
     - ``write_abstract_lef`` on the final database
   * - ``mde_top_slow.lib``
     - Timing model at SS, 0.63 V, 100 C
     - ``write_timing_model`` with the SS libraries alone
   * - ``mde_top_fast.lib``
     - Timing model at FF, 0.77 V, 0 C
     - ``write_timing_model`` with the FF libraries alone
   * - ``mde_top.v``
     - Netlist of the final database
     - ``6_final.v``
   * - ``mde_top.spef``
     - Parasitics. ASAP7 has one set of RC rules, so it serves both corners.
     - ``6_final.spef``
   * - ``mde_top_func.sdc``, ``mde_top_shift.sdc``
     - The block's constraints in each mode
     - ``write_sdc`` after the mode's constraints are read on the final
       database
   * - ``mde_top_pin_order.csv``
     - Pin order
     - the ``pin-order`` step of ``flow/floorplan.py`` on the final database
   * - ``mde_top_scan_chains.txt``
     - Order, length and inversions of every scan chain
     - ``build/flow/scan_chains.txt``

Each Liberty view is written in a session with only its corner loaded, so
the fast view keeps the fast clock-to-output times. The views are timed
without the constraints' ``set_driving_cell`` lines, because the timing
model would otherwise add the clock port's BUFx4 to every clock-to-output
arc and make hold at the top look easier than it is. Drive the ports with
your own cells. Both Liberty views list ``VDD`` and ``VSS`` as inputs
without arcs, while the LEF gives them as the block's power and ground pins.

The two SDC files source no script. Each port budget counts
from the clock pin of the register that lies nearest the mean clock arrival
of its clock (``-reference_pin``), so the budget stays tied to the block's
own tree when you read the file with the netlist and SPEF.

Pin order table
~~~~~~~~~~~~~~~

The table has a header row and one row for each signal port bit. The supply
pins are not in it, since they are the M7 straps of the LEF.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``pin``
     - Port bit, for example ``ref_data[17]``
   * - ``edge``
     - ``north``, ``south``, ``west`` or ``east``
   * - ``offset``
     - Distance in um from the start of the edge to the pin's centre.
       North and south count from the west end, west and east from the
       south end.
   * - ``layer``
     - Pin layer
   * - ``direction``
     - ``input`` or ``output``
   * - ``bus``
     - Port name, for example ``ref_data``
   * - ``bit``
     - Bit index within the port, empty for a single-bit port

The rows come edge by edge in the order north, south, west and east, and
along each edge in order of increasing offset, so the rows of one edge give
the order of the pins along it. You rebuild a bus from the rows that share a
``bus`` value.

Views check
~~~~~~~~~~~

``make views-check`` holds the views to each other and to the final
database. ``make signoff`` runs it after ``make views`` and before the
project's other checks, and ``make checks`` lists its misses with theirs.
It reads the files that the last ``make views`` left and fails on a missing
file, a line that it cannot parse and a timing session that stops. It holds
the following:

- The netlist's ports, the LEF's signal pins, the pins of both Liberty views
  and the pin order name the same port bits, with the same directions and
  bus widths.
- The LEF's ``SIZE`` equals the die area of the final database and the
  ``DIE_AREA`` of ``flow/config.mk`` within 0.001 um, and every pin order
  offset lies within its edge.
- The SS view, timed in OpenSTA with the ``func`` constraints of the views,
  gives every port with a budget a setup slack within 8 ps of the block's
  own on the final database with its SPEF. The model has no register to
  count from, so each reference pin is replaced by that register's clock
  arrival in the block (late for maximum delays, early for minimum delays).

The hold slacks of both timings are printed but not held, because the
Liberty views cannot carry them. ``write_timing_model`` keeps only the
latest clock-to-output delay of each output, and the setup and hold arcs of
the inputs are written without the 5% derates of the constraints. Time hold
at the block's boundary with the netlist and SPEF, or take it from the
table under Port slack, not from the Liberty views. Without the derates, the SS view's setup slack at an input is also
better than the block's, by about 5% of the capture clock's insertion delay
and of the path inside the block. A block whose tree is deep enough to make
this more than 8 ps fails the check. A clock-to-output arc also leaves out
the wire from the last cell to the pin, which came to 8.5 ps on an SRAM
output of the small layout below.

``make views-test`` builds ORFS's gcd with the project's corners and port
budgets on 4 threads, writes its views with the same target and runs the
check on them, on the four bad inputs below and without the final database.
On gcd, whose tree is about 60 ps
deep, the SS view's setup slacks were 4.1 to 7.0 ps better than the
block's at all 52 ports with a budget. Its hold slacks were 8 to 10 ps
better at the inputs and up to 430 ps better at the outputs. ``make
check-bad-inputs`` runs the same check on views of a small layout, once on
the good views and once on each bad copy.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Miss that the check reports
   * - Pin order with one row left out
     - The port bit is missing from the pin order
   * - LEF one placement site wider than the die
     - LEF size against the final database
   * - SS view with an input turned into an output
     - Direction in the SS Liberty against the netlist
   * - FF view given in place of the SS view
     - Setup slack of the model against the block's

Run r27 wrote the view set of the current outline from its final database,
and ``make views-check`` on it passes the port, direction and size checks
but fails the setup comparison at 365 of the 483 budgeted ports. The SS
model reads up to 58.0 ps more setup slack than the block (at ``cfg_update``,
and at the ``ref_data``, ``mb_data``, ``dec_data``, scan and ring ports),
so the model is optimistic there. The constraints derate cells and nets by
5%, and the differences grow with the length of the paths behind the port,
so the model most likely lacks the derates, but this is not yet shown. Until
it is mended, time the block's ports at the top with the port slack table
above rather than with the model's setup arcs.

Estimates
---------

The fakeram SRAM models have a typical Liberty view only and no layout. The
figures that rest on them are estimates:

- Setup and hold of every path into or out of an SRAM, at SS and at FF.
  The constraints give the SRAMs' own delays a 10% derate, twice the cells'
  derate. No port arc of the Liberty views passes through an SRAM, since
  every output comes straight from a register and every input path ends at
  a register.
- The ``core_clk`` insertion delay and skew, which include the five SRAM
  clock pins with their typical pin loads.
- The power of 82.0 mW at TT on the ``workload`` run (r27). The macros'
  30.0 mW of it comes only from their typical Liberty and the 3 mW for each
  macro that the IR analysis assumes, so the IR drops above are estimates
  too.
- DRC and LVS, which took the SRAMs as their LEF pins.

The strap counts under Power grid and IR drop and the fast view's ``cfg_out``
and ``cfg_in`` figures under Two blocks on one register ring are still
r15's, from the first outline, and are named so.
