Run r22: wire estimates fitted to r19's extraction
==================================================

The tree stage, the sink balancing and the repair after the tree judge wire
delay on the placement estimate of ``flow/rc.tcl``, and the repair after
global routing on the global-route estimate. Run r22 compares both estimates
with the extraction of r19's routed database, fits the clock wire estimate to
it, and derives the repair margins from what is left. No layout was built.

The inputs were r19's ``base/5_route.odb`` with ``base/5_route.sdc``, its
``base/5_1_grt.odb`` for the global-route estimate, and the ECO's extraction
of the routed database (``eco/5_eco_input.spef``, OpenRCX with the
platform's rules). You repeat the comparison with::

    make rc-compare COMPARE_RESULTS=<r19 results> COMPARE_RC="<estimate files>"

Measured wire
-------------

Each net's total capacitance and resistance were read from the SPEF and set
against its Steiner length on the placement estimate and against its routed
length per layer (``make rc-fit``, which runs ``scripts/rc_fit.py``). The
global-route estimate counts vias by their platform resistance, so the
per-layer fit took the via counts as separate terms. It gave via
resistances close to the platform's, 17.5 to 17.7 ohm for V1 to V3 (17.2),
12.2 ohm for V4 and V5 (11.8) and 8.6 ohm for V6 (8.2), which confirms the
split.

.. list-table::
   :header-rows: 1

   * - Nets
     - Count
     - Routed over Steiner length
     - C per Steiner um (fF)
     - Wire R per Steiner um (ohm)
     - R with vias per Steiner um (ohm)
   * - Clock
     - 3,351
     - 1.018
     - 0.159
     - 25.3
     - 55.1
   * - Signal
     - 125,744
     - 1.037
     - 0.173
     - 25.1
     - 56.9

The clock wire runs on M2 (22%), M3 (32%), M4 (30%), M5 (13%) and M6 (3%),
not mostly on M5. The placement estimate knew it as M5, 0.172 fF/um and
19.3 ohm/um, so it held 8% too much capacitance on clock wire.

.. list-table:: Per-layer fit against the platform's values
   :header-rows: 1

   * - Layer
     - R fitted (ohm/um)
     - R platform (ohm/um)
     - C fitted (fF/um)
     - C platform (fF/um)
   * - M2
     - 29.7
     - 46.2
     - 0.163
     - 0.185
   * - M3
     - 31.3
     - 36.3
     - 0.156
     - 0.154
   * - M4
     - 18.0
     - 20.3
     - 0.171
     - 0.189
   * - M5
     - 19.0
     - 19.3
     - 0.154
     - 0.172
   * - M6
     - 11.9
     - 11.9
     - 0.188
     - 0.176
   * - M7
     - 12.5
     - 12.5
     - 0.171
     - 0.147

The resistance fit is tight, since the SPEF's resistors follow the rules
exactly. The capacitance fit has a residual of 16% a net, from coupling,
which depends on the neighbours.

Clock wire
----------

The stage delays do not follow the measured values. With the measured
clock wire (0.159 fF/um, 25.3 ohm/um) the trunk and branch stages stayed 0.6
to 1.4 ps slower on the estimate than extracted, so the values were fitted on
the stage delays themselves. Both values move every stage class, and the
resistance moves the long trunk nets (BUFx12f) several times as much as the
branches (BUFx8). ``scripts/clock_compare.tcl`` was run on these settings
(C in fF/um, R in ohm/um, mean stage change in ps, extraction less
estimate):

.. list-table::
   :header-rows: 1

   * - Setting
     - Trunk
     - Branch
     - Leaf
     - Sinks' mean, estimate less extraction
     - Sinks' deviation
   * - M5 (0.172, 19.3), before
     - -1.5
     - -1.1
     - -0.0
     - +19.8
     - 9.5
   * - Measured (0.159, 25.3)
     - -1.4
     - -0.6
     - +0.1
     - +14.9
     - 9.4
   * - 0.158, 19.3
     - +0.6
     - -0.2
     - +0.2
     - +4.5
     - 10.3
   * - **0.152, 19.3, adopted**
     - +1.0
     - +0.1
     - +0.3
     - +0.4
     - 10.6
   * - 0.145, 22
     - +0.8
     - +0.2
     - +0.3
     - -0.3
     - 10.4
   * - 0.145, 19.3
     - +1.6
     - +0.3
     - +0.3
     - -4.5
     - 11.0
   * - 0.145, 16
     - +2.6
     - +0.5
     - +0.4
     - -9.6
     - 11.9
   * - 0.138, 19.3
     - +2.2
     - +0.6
     - +0.4
     - -9.4
     - 11.4
   * - 0.158, 12
     - +2.8
     - +0.3
     - +0.3
     - -7.1
     - 12.6
   * - Platform clock value (0.145, 51.4)
     - -8.5
     - -1.5
     - -0.1
     - +46.2
     - 17.3

``flow/rc.tcl`` now estimates clock wire at M5's resistance and
0.152 fF/um, 4% under the measured capacitance. Every stage class then
agrees within 1 ps on average, and the sinks' mean within 0.4 ps.

No setting cut the sinks' spread by more than 0.1 ps. The deviation of the sinks' difference
(estimate less extraction) rose from 9.5 to 10.6 ps, and its 1st to 99th
percentile went from -3.7 to +39.9 ps before to -25.1 to +18.9 ps after. The spread comes from groups of
sinks, not from wire per length. The largest are ``u_ctrl``'s 308 registers
behind ``u_seq_gate``, which arrive 23 ps later extracted than on the fitted
estimate (1.2 ps earlier before), the 12,416 sinks behind six of the root's
delay buffers (5.0 ps later) and the 5,894 behind three (7.5 ps earlier).
The tree is still balanced on an estimate, and that spread will show in
the extraction.

An estimate taken in the same session after ``set_wire_rc -clock -layer M5``
reads differently from one taken in a session of its own. The adopted
setting read a sinks' mean of +6.0 ps (trunk +0.1, branch -0.4) after the
old one, in three sessions, and +0.4 ps without it, in seven. The extracted
arrivals were the same to 0.1 ps in every session, and the old setting read
+19.8 ps wherever it came. The flow sources ``flow/rc.tcl`` once in each
session, so the figures above are all from sessions without a setting by
layer before them. Both comparison scripts now refuse a list in which such
a setting comes before another.

Signal wire
-----------

On the placement estimate the platform's signal value (0.173 fF/um,
32.3 ohm/um) matches the measured capacitance, and its resistance lies
between the wire alone (25.1 ohm/um) and the wire with its vias
(56.9 ohm/um). It stays. The 3,664 worst setup paths at the slow corner
were compared on three values:

.. list-table::
   :header-rows: 1

   * - Signal R (ohm/um)
     - Data stage mean (ps)
     - Data stage deviation (ps)
     - Endpoint slack change, mean (ps)
   * - 25
     - +0.71
     - 3.75
     - -12.5
   * - 32.3, platform
     - +0.31
     - 3.93
     - +3.6
   * - 45
     - -0.32
     - 5.14
     - +30.0

The per-layer fit was judged on the global-route estimate in two ways: on
r19's routed database, where the global router routes no net and the
estimate follows the detailed wires with each layer's values, and on a new
global route of
``5_1_grt.odb`` (M2 to M7 for signals, M4 to M7 for clocks, 25% layer
adjustment). At the slow corner:

.. list-table::
   :header-rows: 1

   * - Estimate
     - Layer values
     - Clock stage mean (ps)
     - Data stage mean (ps)
     - Data slew ratio, 95th percentile
     - Endpoint slack change, mean and 5th percentile (ps)
   * - Routed wires
     - platform
     - -2.91
     - -1.21
     - 1.020
     - +19.4, -5.4
   * - Routed wires
     - fitted
     - -1.46
     - -0.42
     - 1.082
     - +1.6, -29.7
   * - New global route
     - platform
     - -2.91
     - -1.24
     - 1.019
     - +28.4, -15.4
   * - New global route
     - fitted
     - -1.45
     - -0.38
     - 1.080
     - +4.1, -37.3

The fitted layers take the stage means within 1.5 ps, but the endpoints'
5th percentile then lies 30 to 37 ps below zero, where the platform's layers
keep it within 5 to 15 ps. The platform's layers are pessimistic by about
1 ps a stage, and that pessimism acts as part of the repair's margin. The
fitted layers are left out of ``flow/rc.tcl`` until the repair at global
routing is given the larger setup margin that they need (see the
specification, section "Wire estimates and repair margins").

Before and after
----------------

Placement estimate, before (platform values, clock as M5) and after (clock
at 0.152 fF/um), on the same database. Stage changes are extraction less
estimate, in ps.

.. list-table::
   :header-rows: 1

   * - Class
     - Before, mean
     - Before, deviation
     - After, mean
     - After, deviation
   * - Clock trunk stages (BUFx12f, 727)
     - -1.5
     - 3.2
     - +1.0
     - 3.0
   * - Clock branch stages (BUFx8, 4,103)
     - -1.1
     - 1.6
     - +0.1
     - 1.3
   * - Clock leaf stages (26,017)
     - -0.0
     - 1.0
     - +0.3
     - 0.9
   * - Sinks, estimate less extraction
     - +19.8
     - 9.5
     - +0.4
     - 10.6
   * - Setup paths, clock stages (slow)
     - -0.78
     - 2.24
     - +0.48
     - 2.02
   * - Setup paths, data stages (slow)
     - +0.31
     - 3.93
     - +0.32
     - 3.93
   * - Setup endpoint slack change (slow)
     - +3.6
     - 20.9
     - +2.2
     - 21.0
   * - Hold paths, clock stages (fast)
     - -0.02
     - 1.12
     - +0.46
     - 1.03
   * - Hold paths, data stages (fast)
     - +0.12
     - 3.26
     - +0.01
     - 3.15
   * - Hold endpoint slack change (fast)
     - +0.5
     - 6.5
     - +0.5
     - 6.1

``make rc-compare`` compares both settings on the paths that the first of
its list picks. Its summary, with the fitted setting first (``rc``) and the
old one as ``rc_r19`` (columns: count, mean, deviation, then the 1st, 5th,
95th and 99th percentiles)::

    stages_slow_rc.txt     | clock stage change (ps)    |  906 | +0.48 |  2.02 |  -4.17 |  -1.91 | +3.48 |  +6.72
    stages_slow_rc_r19.txt | clock stage change (ps)    |  906 | -0.77 |  2.24 |  -7.73 |  -5.10 | +1.44 |  +4.49
    stages_fast_rc.txt     | clock stage change (ps)    | 5332 | +0.46 |  1.03 |  -1.67 |  -0.49 | +2.01 |  +3.75
    stages_fast_rc_r19.txt | clock stage change (ps)    | 5332 | -0.03 |  1.12 |  -3.79 |  -1.55 | +1.33 |  +2.48
    stages_fast_rc.txt     | endpoint slack change (ps) | 3398 | +0.49 |  6.05 | -10.12 |  -3.34 | +7.21 | +19.49
    stages_fast_rc_r19.txt | endpoint slack change (ps) | 3398 | +0.59 |  5.85 |  -8.26 |  -3.09 | +6.53 | +18.09

On the paths that each estimate picks itself, the hold endpoints' 5th
percentile moved from -5.4 to -3.3 ps and their 1st
percentile from -11.9 to -10.1 ps. The setup endpoints' 5th percentile
stayed near -29 ps, because the setup slack change is set by the tree's
spread above.

Repair margins
--------------

The specification derives the margins in its section "Wire estimates and
repair margins" from these tails of the change from estimate to extraction
(placement estimate with the fitted clock, global route with the
platform's layers):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Corner
     - Slack change, 5th and 1st percentile (ps)
     - Data slew ratio, 95th and 99th percentile
   * - Placement
     - fast (hold)
     - -3.3, -10.1
     - 1.062, 1.232
   * - Global route
     - fast (hold)
     - -4.2, -9.4
     - 1.042, 1.173
   * - Global route
     - slow (setup)
     - -15.4, -56.3
     - 1.019, 1.125
   * - Global route, fitted layers
     - slow (setup)
     - -37.3, -69.4
     - 1.080, 1.226

These paths are the worst on each estimate, as the repair sees them.

They give 10 ps of hold margin (4.2 ps and 6 ps for flat timing at the top,
as now), 15 ps of setup margin after global routing (20 ps now) and 13% of
slew margin after global routing (10% now). ``flow/config.mk`` still holds
the old values. In r19 the repair after global routing ended at -3.7 ps of
setup and -3.6 ps of hold, and the extraction then read -6.2 and -3.2 ps,
inside these tails.

The u_recon detours
-------------------

Both slow ``u_recon`` stages cross ``u_intra/u_rowabove/u_macro``. The
SRAM stands at x = 72.10 to 88.82 um and y = 1.10 to 85.10 um with a 2 um
halo and blocks M1 to M4.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver and loads
     - Steiner length (um)
     - Routed length (um)
     - Routed layers (um)
   * - ``clknet_5_3_0_core_clk_regs``
     - ``clkbuf_5_3_0_core_clk_regs`` at (60.5, 47.3), west of the SRAM,
       to 13 leaf buffers and ``clkload4``, ``clkbuf_leaf_48_core_clk_regs``
       among them at (90.9, 54.0), east of it
     - 98.5
     - 150.2
     - M4 56.3, M5 90.9, M3 2.1
   * - ``clknet_leaf_48_core_clk_regs``
     - ``clkbuf_leaf_48_core_clk_regs`` and ``clkload28`` at x = 90.9,
       ``clock_balance_1004`` at (93.6, 52.4), ``clock_balance_1584`` at
       (67.4, 55.9), west of the SRAM
     - 29.9
     - 93.6
     - M5 66.3, M4 17.9, M6 8.3

The leaf cluster straddles the SRAM. ``clock_balance_1584`` drives seven
``u_recon`` registers at x = 65.8 to 68.6 um, west of the SRAM, but hangs on
a leaf buffer east of it. The global router's guides already take both nets
north on M5 to y = 86 to 88 um, at the edge of the halo, across on M4 and
M6, and back south. The detailed route follows them. The placement
estimate draws the Steiner tree straight across the SRAM. The leaf net is
3.1 times its estimate, which gives the +22.8 and +25.6 ps stages. The tree
builder clusters sinks by distance alone (``-sink_clustering_max_diameter
20``), so a cluster that spans an SRAM edge is possible wherever registers
lie on both sides. Why neither route crosses the SRAM on M6 was not found.

.. figure:: r22_detour.png
   :width: 60%

   The two nets and ``clock_balance_net_1584`` around the SRAM (grey, its
   halo outlined): M2 blue, M3 green, M4 orange, M5 red, M6 purple. The
   window is x = 55 to 100 um and y = 40 to 95 um.

The picture was drawn from the DEF that ``make rc-fit`` writes::

    scripts/route_picture.py build/compare/routed.def runs/r22_detour.png \
      --nets clknet_5_3_0_core_clk_regs clknet_leaf_48_core_clk_regs clock_balance_net_1584 \
      --window 55 40 100 95 --lef $FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef

What failed or was not checked
------------------------------

- ``route.guide`` was written before the repair at global routing and
  lacks the nets that it changed (EST-0026), so it was not used. A global
  route of the routed database routes no net, and the estimator then takes
  the detailed wires, which gave the "routed wires" rows. The "new global
  route" rows route ``5_1_grt.odb`` again with settings close to the
  flow's but without its pin access and incremental steps, so their
  endpoint figures are an approximation.
- Two nets of the cloned ``u_intra`` clock gate
  (``clonenet_1_u_intra/above_right_clk`` and ``clonenet_1_u_intra/above_clk``)
  are not found by the SPEF reader, because their names hold a ``/``, so
  their extracted figures do not come from the SPEF.
- Slew was compared on the pins of the worst paths only, not on the nets
  that are closest to the slew limit.
- The setup and hold paths are the worst 3,000 of each path group. The
  before and after table chose them on each estimate, and ``make
  rc-compare`` on the first estimate of its list.
- The signal values of 25 and 45 ohm/um were taken after the old clock
  setting in the same session. The platform's signal value read the same
  data stages there (+0.31 ps) as in a session without it (+0.32 ps), so
  the signal figures are taken as unaffected, but that was not checked for
  the other two values.
