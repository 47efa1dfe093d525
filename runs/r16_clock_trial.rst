Run r16: clock tree changes for the clock slew limit (trial to global routing)
============================================================================

Run r16 asks whether four changes to the clock tree and the scan inputs
clear the clock slew and port buffer misses that the sign-off found on r13,
before a whole run is spent on them. It ran global placement, the tree and
global routing of ``b7ee99c`` on the synthesis and floorplan of run r15
(same RTL ``f1f28a6``, same inputs), on 2 and 3 threads beside r15's
detailed router and ECO, and stopped there.

Diagnosis
---------

The sign-off's ``clocks`` check on r13's final database:

.. code-block:: text

   slew/func/TT  fail  212.39 ps (at most 60), u_ring_reset/rst_out_n$_DFF_PN0_/CLK; 40 of 26210 pins over

A timing session on the sign-off's own typical-corner extraction of r13
listed the 40 pins and their drivers:

- ``u_ring_reset``'s two registers (212.4 and 96.5 ps) stand at the west
  edge beside ``ring_rst_n``, while the 264 ``ring_clk`` registers of
  ``u_ring`` stand at x = 285 to 328 um. The tree reached them through a leaf
  near ``u_ring`` and two repair buffers on the long wire (the last a
  BUFx16f at x = 135 um, 133 um from the registers).
- 24 ``u_recon`` registers (95 to 108 ps) behind ``clock_balance_771``, a
  BUFx4 balancing buffer that also drove ``u_rowabove``'s clock pin, 80 um
  away. The tree hangs each SRAM clock pin on the leaf net of the nearest
  register, and the balancing then put the SRAM and the leaf's registers
  behind one buffer.
- ten ``u_intra`` registers and ``u_nbr``'s clock pin (70 to 76 ps) on the
  leaf that ``u_nbr`` hung on, whose registers stood 30 um from the pin, and
  ``u_rowabove``'s pin itself (81 ps).
- registers behind BUFx4 balancing buffers with up to 25 loads (59 to
  67 ps).

Changes
-------

- The SRAM clock pins hang on a copy of the nearest register leaf's
  buffer, fed from that buffer's input and placed at the pin
  (``flow/cts_post.tcl``).
- The balancing buffers are BUFx8, the leaves' own cell, and a buffer in
  front of an SRAM stands at its clock pin rather than at the macro's origin
  (``flow/cts_balance.tcl``, ``MDE_BALANCE_BUFFER``). The first tree of this
  trial had placed the buffer in front of ``u_nbr`` at the macro's lower
  edge, 41 um from the pin, which then saw 92.7 ps.
- Before the tree, a ``ring_clk`` register more than 60 um from the median
  of its domain's registers moves to that median (``flow/cts_pre.tcl``,
  ``MDE_GATHER_CLOCKS``, ``MDE_GATHER_DISTANCE``). Both ``u_ring_reset``
  registers moved, 332 and 333 um. Their reset port is bounded to a whole
  ``ring_clk`` period by ``set_max_delay``.
- Each scan input drives a buffer of its own at the west edge
  (``flow/scan_stitch.tcl``), since ``scan_in[0]`` met its first flop
  directly, which the sign-off's ``port_buffers`` item failed.

An attempt to take placement repair buffers off the clock nets before the
tree found none there (the buffers on the ring reset's clock wire are added
later), and was replaced by the gathering above.

Results
-------

``make clock-slew`` (``scripts/clock_slew.tcl``) counts the register and
SRAM clock pins over 60 ps at the worse of the flow's two corners, so at the
slow corner, on the stage's own estimate. The sign-off judges the routed
design at the typical corner, where r13 had 40 pins over against the 7,942
that this count gives for the same tree at global routing, so the count is
a strict comparison between trees, not a forecast of the sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - r15 (tree as in r13)
     - r16
   * - Clock pins over 60 ps after the tree, placement estimate, slow corner
     - 3,328 of 26,220, worst 140.7 ps
     - 0 of 26,220, worst 51.0 ps
   * - Clock pins over 60 ps at global routing, slow corner
     - 7,942 of 26,220, worst 282.3 ps (``u_ring_reset``)
     - 13 of 26,220, worst 91.2 ps (``u_recon``)
   * - ``core_clk`` sinks after the balancing, placement estimate
     - 427.4 to 483.7 ps (four rounds)
     - 427.4 to 482.4 ps (four rounds)
   * - Setup WNS after the tree (slow), hold WNS (slow and fast)
     - -6.2 ps; +10.4 and -6.5 ps
     - -3.2 ps; -2.5 and -4.1 ps
   * - Hold buffers placed after the tree
     - 12,610
     - 12,686
   * - Setup WNS at SS at global routing, before and after the repair
     - -83.7 ps, -3.2 ps
     - -78.4 ps, -4.2 ps
   * - Hold WNS at global routing after the repair, slow and fast corner
     - +9.9 ps, +8.5 ps
     - +10.2 ps, +4.1 ps
   * - Global-route overflow
     - 0
     - 0
   * - Stage time, tree and global routing
     - 15 and 35 min on 12 threads (r13)
     - 13 and 51 min on 3 threads

The 13 pins over at global routing are ``u_recon`` registers (80 to
91 ps on the global-route estimate). Each scan input has its buffer
(``scan_in_buffer_0`` to ``_8``), and ``make floorplan-check`` passes on
r16's global placement.

What was not run
----------------

r16 stopped at global routing: it was not routed in detail, and the
sign-off has not judged its clock slew at the typical corner. Its synthesis
and floorplan are r15's, copied, not made again.
