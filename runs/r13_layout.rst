Run r13: the whole flow from a clean checkout on a faster machine
=================================================================

Run r13 is the design of r11 and r12 (RTL ``f1f28a6``) built again from
nothing by ``make signoff SIGNOFF_RUN_FLAGS=--record``. The machine that held
r12's databases was replaced before r12's ECO had run, so every stage ran
again from the committed files, in a fresh worktree whose ``build`` folder
started empty. It differs from r12 only in thread counts: the flow's stages
ran on 12 threads in place of 8, and the detailed router on 14 in place of
10 (``8b95fc9``).

Stages and commits
------------------

``make signoff`` was started at ``8b95fc9``. It was stopped once while the
clock tree step had just begun, and started again at ``9fe4f67``, so that
the hand-off views would be written by the new recipe; that commit changed
no input of any stage. The stages up to placement were kept, and the tree
step ran from its start.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time in r13
     - Time in r12
     - Figures
   * - Synthesis
     - 7.6 min
     - 13 min
     - 155,385 cells with the synthesis buffers, as in r12
   * - Floorplan and global placement
     - 3 min
     - 26 min with placement
     - 
   * - Placement (repair and legalization)
     - 12 min
     -
     -
   * - Clock tree, balancing and repair
     - 15 min
     - 25 min
     - skew 56.3 ps on placement estimates (427.4 to 483.7 ps), setup WNS
       -6.2 ps at SS, hold WNS -6.5 ps at FF, 12,610 hold buffers: the same
       as r12
   * - Global routing, repair and clock split
     - 35 min
     - 73 min
     - 1,201,709 um, no overflow; after the repair setup WNS -10.6 ps and
       hold WNS +9.4 ps at FF; after the split and the constraints read
       again setup WNS -31.2 ps and hold WNS -15.8 ps, as in r12

The same figures at every stage show that the flow repeats exactly from the
committed files. Most of the shorter times come from the machine: synthesis,
which ran on one thread in both runs, took 7.6 minutes in place of 13.

Detailed routing
----------------

The router ran on 14 threads with jemalloc (``LD_PRELOAD``) from 16:08 to
17:40, 1 h 31 min with its pin access, against 4 h 46 min for r12 on 10
threads with glibc's allocator on the machine before. Each pass left the
same count as in r12, down to none after the seventh:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - r13 time (CPU)
     - r12 time
   * - 0
     - 45,900
     - 21.5 min (4 h 26 min)
     - 79 min (11 h 25 min)
   * - 1
     - 5,340
     - 27.2 min (5 h 43 min)
     - 83 min
   * - 2
     - 3,452
     - 20.4 min (4 h 15 min)
     - 60 min
   * - 3
     - 57
     - 9.4 min
     - 26 min
   * - 4 to 6
     - 13, 13, 0
     - 5.8 min
     - under 5 min

.. code-block:: text

   [INFO DRT-0267] cpu time = 17:20:41, elapsed time = 01:24:25, memory = 4898.46 (MB), peak = 46182.00 (MB)
   Elapsed time: 1:31:10[h:]min:sec. CPU time: user 64591.97 sys 2257.43 (1222%). Peak memory: 47290372KB.

The router kept 12.2 of its 14 threads busy. Its memory swung between 3 and
46 GB within each pass (jemalloc hands freed pages back), with at most 4 GB
in swap, so the 48 GB machine held 14 threads. The first pass's CPU time fell
from 11 h 25 min to 4 h 26 min for the same work, so the new machine and
the allocator account for most of the gain, and the threads for the rest;
the two were not measured apart.

Routed ECO
----------

The ECO read the flow's extraction of the routed block. Before it, timing
on the routed and extracted wires was already better than on the global
routes:

.. code-block:: text

   ECO before, slow corner: setup WNS -14.6 ps TNS -266.7 ps, hold WNS 6.1 ps TNS 0.0 ps
   ECO before, fast corner: setup WNS 120.0 ps TNS 0.0 ps, hold WNS -10.2 ps TNS -66.0 ps
   ECO before: 35 setup and 16 hold endpoints failing, 192 slew, 3 capacitance and 0 fanout violations

It repaired 26 slew and 3 capacitance misses (27 buffers), setup (19 cells
resized, one cloned) and hold (107 buffers for 622 endpoints inside the
10 ps margin), split two clock nets and balanced seven early sinks. The
``core_clk`` sinks spread from 339.7 to 468.7 ps on the extracted wires
before the balancing, and from 385.9 to 468.7 ps after it; the balancing
only acts on sinks more than 70 ps before the latest one.

.. code-block:: text

   ECO cells: 623 added, 17 resized, 2 removed
   ECO cells moved by legalization: 0
   ECO nets to route again: 1277

Its router then stopped three times:

1. At ``9fe4f67``, 40 minutes in, after two
   passes (3,621 and 1,156 violations):

   .. code-block:: text

      [ERROR DRT-1231] Pin u_ctrl/lane_jobs_n\[1\]$_DFF_P_/SE does not have access point
      Error: eco.tcl, 237 ECO routing stopped on u_ctrl/lane_jobs_n\[1\]$_DFF_P_/SE, whose cell is not in the design: DRT-1231

   The retry had taken the backslashes out of the cell's name, but the
   database holds the name with them (a lookup on the routed database found
   the escaped name and not the plain one). Fixed in ``c300905``.
2. At ``cf0a494``, which named the pin for routing again from the start,
   the ECO stopped at once: the pin's cell name holds ``$``, which a shell
   on the way expanded (``u_ctrl/lane_jobs_n[1]/usr/bin/setsidDFF_P_/SE``).
   ``0052640`` names the pin's net, ``scan_enable_4_85``, instead.
3. At ``0052640`` the ECO routed that net again from the start, and its
   router met no trouble there, but stopped on two other pins after two
   passes (3,647 and 1,161 violations, 20 minutes each):

   .. code-block:: text

      [ERROR DRT-1231] Pin u_cost/round_now\[26\]$_DFFE_PP_/D does not have access point
      [ERROR DRT-1231] Pin g_lane\[2\].u_lane/cache_q\[74\]$_DFF_P_/SI does not have access point
      ECO routing stopped on u_cost/round_now\[26\]$_DFFE_PP_/D without access point; routing u_cost/_02513_ again (attempt 1)

   The retry took only the first pin, so a second try started with only
   ``u_cost/_02513_`` routed again. ``ce7b298`` takes every pin that a
   stop names and lists all three nets for routing again from the start.

Each try routes the whole block again (about 45 minutes here), since the
router's first passes cover every tile whatever the size of the change.

How the ECO ended
-----------------

The second try (``u_cost/_02513_`` routed again) stopped the same way on the
other pin, and the third (``g_lane\[2\].u_lane/_02341_`` too) ran through,
44 minutes, but its router left 2,212 violations. Each try began with more
violations than the one before, and the last stalled from its fifth pass on:

.. list-table::
   :header-rows: 1

   * - Try
     - Pass 0
     - Pass 1
     - End
   * - 1 (at ``0052640``, ``scan_enable_4_85`` listed)
     - 3,647
     - 1,161
     - DRT-1231 on two pins
   * - 2 (``u_cost/_02513_`` too)
     - 4,753
     - 2,267
     - DRT-1231 on ``g_lane[2]``'s pin
   * - 3 (``g_lane\[2\].u_lane/_02341_`` too)
     - 5,870
     - 3,373
     - 3,300, 2,228, then 2,212 in each of passes 4 to 9

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     M5     V5     M6
   CutSpcTbl            0      0      0      4      0      0     12      0
   EOL                  0      2      4      0      0      0      0      0
   Metal Spacing      646   1426     20      0     20      2      0      4
   Recheck              0      8      4      0      0      0      0      0
   Short                0     10      4      0      8      0      0      2
   eolKeepOut           0     12     10      0      8      0      0      6
   ECO routing violations: 2212
   ECO after, slow corner: setup WNS -68.1 ps TNS -95.0 ps, hold WNS 5.7 ps TNS 0.0 ps
   ECO after, fast corner: setup WNS 169.7 ps TNS 0.0 ps, hold WNS 3.1 ps TNS 0.0 ps
   ECO after: 10 setup and 0 hold endpoints failing, 8 slew, 0 capacitance and 0 fanout violations

Hold is met at both corners with the ECO's 107 buffers, and slew and
capacitance nearly so, but setup fell from -14.6 to -68.1 ps (10 endpoints)
and the block is no longer clean. M1 is not a routing layer here, so its 646
spacing faults lie between pins and wires at cells; the router spent passes 5
to 9 without touching them. Not yet diagnosed: the growth from try to try
suggests that a stopped router leaves something in the database that the
next try inherits, and the setup loss may come from the ECO's clock split
and balancing, which follow its repair, or from detours around the faults.
The worst paths after the ECO were not read in this session.

Sign-off run on the final database
----------------------------------

``make`` went on from the final stage to ``make ir-sources`` (the committed
feed points equal those of the final grid: 129 on VDD, 86 on VSS), the
hand-off views and ``signoff run signoff/mde.toml --out build/signoff-full
--record``, which started at about 21:52 at ``0052640`` and ended at 22:26
(2,262 s for its longest check, ``routing``). It judged ``func`` and
``shift`` at every corner and wrote ``runs/signoff.csv``, committed with
this record. Its verdict:

.. code-block:: text

   SIGNOFF FAIL mde (not signed off): 22 passed; failed: rtl, routing, lvs, record; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

The four failed checks passed on the design and failed only because their
pending rows, written for r09, said they were still open ("nothing fails
under the pending row ...: remove the row"); those rows are now removed.
``routing`` passed although the ECO's router had counted 2,212 faults; the
two counts are not yet reconciled.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Main figure
   * - lock, design, bench, coverage, mutants, size, placement, structure,
       crossings, equiv, grid, parasitics, corners, power, gatesim, drc, ir,
       macros, sdc, constrained, exceptions
     - pass
     - crossings pass with the four entries added after r09; the ``drc``
       deck ran on 113 of the die's 564 windows; equiv and rtl compare with
       ``scan_en`` at 0
   * - routing, record
     - fail (row)
     - routing passes on the design; record wrote 18 figures, not compared
   * - lvs
     - fail (row)
     - passes on the design, 2,212 routing faults notwithstanding (none is
       a short between nets that the tracing sees); the SRAMs are black boxes
   * - rtl
     - fail (row)
     - passes; 363 of 80,102 compare points rest on 20,000 random cycles
   * - slack
     - open
     - setup -68.1 ps at SS in ``func``, 12 of 53,178 endpoints (-99.3 ps in
       all), worst from ``u_core_reset/rst_out_n`` to
       ``u_recon/inverse_columns_stage[2]``; every hold item passes
   * - electrical
     - open
     - 8 pins over the 320 ps slew limit at SS in both modes (worst
       326.5 ps at ``u_recon/u_inverse_even/_13202_/B2``), and
       ``scan_in[0]`` meets logic with no buffer between
   * - clocks
     - open
     - clock slew at TT over 60 ps on 40 of 26,210 clock pins, worst
       212.4 ps at ``u_ring_reset/rst_out_n``'s clock pin; the other clock
       items, skew among them, pass

The run took 34 minutes, against over two hours for r09's on the machine
before.

State at the time of this record
--------------------------------

The flow went on from the ECO's database to the final stage, which wrote
``6_final.odb``, its SPEF and its GDS by 21:45, and to the sign-off run
above. ``make checks`` was running when this record was written, so the
project's own figures of r13 (skew, insertion delay, SLVT share) are not in
it. The router's 2,212 faults need explaining before the final database can be
trusted. Since the tries inside one session inherited
the stopped router's state, the ECO now starts each new try in a new
session, with the nets of all earlier stops routed again from the start
(tried on gcd with a simulated stop only). Routing every net again from its
guides (``MDE_ECO_REROUTE_ALL=1``) remains the fallback, and what leaves
untouched pins without access is not yet known. The next run starts from the
split-first global route of r14, which leaves the ECO less to do.
