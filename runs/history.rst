Run history
===========

Every layout run since RTL freeze built one design, the frozen RTL with
the changes below. Each run's record gives its figures and diagnosis. This
page follows the thread between the records and keeps the few figures that
no record holds.

RTL after freeze
----------------

The RTL was frozen at ``5462e57`` (run r07). Five changes followed, each
called for by a report:

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - Commit
     - Change
     - Reason
   * - ``795c8eb``
     - pipelined reconstruction unit
     - setup in ``mde_recon`` (run r08)
   * - ``a9a6702``
     - synthesis hook that keeps register names
     - the sign-off ``rtl`` check could not pair renamed registers
       (``r09_rtl_names.rst``)
   * - ``f1f28a6``
     - area reductions, merged from branch ``size``
     - the sign-off ceiling of 150,000 synthesized logic cells
   * - ``a8e31d5``
     - store writes held through the second load read, the lane window
       dropped at each macroblock start, the standard's intra predictors,
       dequantization and inverse transform, then area reductions in
       ``mde_recon``
     - three function faults against the interface and the requirements,
       then the same cell ceiling (``r26_standard_rtl.rst``)
   * - ``80ed199``
     - inter and skip blocks reconstructed with the standard's luma
       interpolation, in two half rows a cycle, and skip left out where
       that interpolation reads outside the patch
     - neighbors of later intra blocks differed from a decoder's at odd
       quarter fractions (``r27_whole_run.rst``)

The reductions changed the implementation only: registers held inverted,
loads through clock gates, and unused taps and flops removed. They took the
logic cells from 159,192 to 143,611. The bench, coverage and mutants passed
on the merged RTL, with 28 of 30 mutants caught (18 of 20 in control),
99.90% of lines and 99.20% of branches. These figures come from the merge
at ``f1f28a6``, which has no run record of its own. The function checks
passed again on ``93e7498``, the commit at which r11 built its tree.

Outline
-------

The first outline (die 468.288 x 118.260 um) was sized at RTL freeze from
run r07's synthesis (``c385003``). After the area reductions it gave the
laid-out netlist only 51.6% starting utilization (r11, r15), against 54%.
Runs r08 to r17 were all built in it. ``2955cc0`` sized the outline again
from r17's synthesis, to a die of 457.920 x 116.100 um (53,165 um2), and r18
is the first run built in it.

Layout runs
-----------

r08 was the first layout of the pipelined RTL. Setup repair after detailed
placement brought setup at SS in ``func`` to -1.09 ps, and detailed routing
was stopped in its second pass.

r09 (``6612962``, RTL ``795c8eb``) balanced the clock sinks and was the first
layout put through the whole sign-off run. Setup at SS read -8.6 ps after
the tree on placement parasitics, and -101.9 ps on 512 endpoints after
global routing, with hold at -42.9 ps at FF on 62 endpoints. r10 ran the
routed ECO on r09's database. Its repair reached -4.7 ps on estimates, but
its router stopped with DRT-1231 and no final database was made.

r11 to r13 built RTL ``f1f28a6``. r11 counted 144,887 logic cells with the
sign-off's ``size`` check and read setup -83.7 ps and hold -33.1 ps after
global routing. r12 built the same design again from a clean checkout,
repaired at global routing and routed clean after seven passes in
4 h 46 min. r13 repeated r12 on a faster machine with 12 flow threads and a
14-thread router on jemalloc (``8b95fc9``). It gave the same figures at every
stage and routed clean in 1 h 31 min. Its ECO router stopped with DRT-1231
in every try but the last, which left 2,212 routing faults and setup at
-68.1 ps. Its whole sign-off run ended ``SIGNOFF FAIL`` only on pending rows
left from r09.

r14 put the clock split ahead of the global-route repair (``19e0fb4``) on
r13's tree. The stage then ended at -3.2 ps setup at SS and +8.5 ps hold at
FF, against -31.2 and -15.8 ps with the repair first.

r15 is the last whole run, with global routing at ``92a093e`` and the ECO,
final stage and sign-off run at ``82de2e2``. Its verdict is
``SIGNOFF OPEN``. On the flow's extraction, its ``core_clk`` sinks at SS
spread from 339.0 to 467.3 ps before the ECO's balancing and from 386.2 to
467.3 ps after it.

r16 tried a new clock tree (``b7ee99c``) to global routing on r15's
synthesis and floorplan. Clock pins over 60 ps at the slow corner fell from
7,942 to 13.

r17 built ``be87387`` with r16's tree through detailed routing and into the
routed ECO, and was stopped in the ECO's third try. Its synthesis sized the
new outline, and the 27 ps between its global-route estimate and its
extraction set the margins of the global-route repair (``2955cc0``).

r18 built ``6c41564`` in the new outline from a clean checkout and routed
clean, with setup -6.2 ps at SS and hold -3.2 ps at FF on the extraction.
Its ECO balanced the sinks with 897 buffers, which made setup and hold
worse, and routed 107,105 nets again under the row rule, until the kernel
killed the router for memory. ``e838753`` leaves both out.

r19 built ``e838753`` from a clean checkout and gave r18's figures at every
stage to the routed database. Its ECO router ran out of memory twice beside
the ECO's timer, so ``75b4b1c`` gives the router a session of its own,
which then held. Its first try stopped with DRT-1231 on two scan pins of
untouched flops. r19 also counted the tree's hold buffers by class and
traced the extracted tree's spread stage by stage.

r21 to r23 worked on r19's databases without a new build. r21 stitched the
chains again in leaf order on r19's placement, r22 fitted the clock wire
estimate to r19's extraction, and r23 closed r19's extracted setup, hold
and most slew misses by threshold swaps alone, then put the result through
the sign-off run. That run failed only on clock slew at TT, on 11 pins of a
net that crosses ``u_rowabove``, on the three tie-cell slews that the
gathering fix removes, and on pending rows that its figures made stale.

r24 built ``ba2a210`` with r21's order, r22's fit and r23's ECO from a
clean checkout, and was stopped by its own global-route gate on 89.0 ps of
skew read on the unfitted global-route estimate. The gate now reads the
fitted placement estimate, and clock leaf nets that cross a macro are split
before balancing.

Problems across runs
--------------------

The routed ECO's router has stopped with DRT-1231 on pins of nets that the
ECO did not touch in r10, r13, r15, r17 and r19. The flow now starts each try in
a new session (``6ba1504``), ends a third stopped try with one that routes
every signal net again (``07cf192``), and routes again the nets of unchanged
cells within 10 um along the row of a changed cell (``6c41564``). In r15
the nearest new cell stood 1.2 to 7.6 um from each stopped pin. r17's
record traces the stops to pin access, which chooses the access points of a
whole row of cells together. The row rule took 105,472 nets into r18's
ECO, and ``e838753`` leaves it out. r19's first try, without it, stopped on
an SE and an SI pin.

The ECO's repair judges on estimates. In r15 it found 61 slew misses where
the extraction showed 191, and reported setup met (+0.2 ps) where the
routed result was -21.7 ps. ``be87387`` leaves the clock split out of the
ECO and repairs with margins of 10% on slew, 25 ps on setup and 15 ps on
hold. r17 was its first use, and its router stopped before any extraction
after the repair.

The tree's hold repair places about 12,600 buffers (12,610 in r11 and r12,
12,686 in r16), about 6,700 of them after its progress has stalled. Its
``-max_iterations`` bound does not act on that. Most of them served scan inputs alone
(10,112 of 13,056 in r19). With the chains stitched again in the tree's
leaf order, r21's repair of r19's placement placed 3,625 and ended within
its margin.

Electrical repair strings load buffers into chains on high-fanout nets,
five in a row on a lane step register in r11 and eight on one ``u_intra``
net in r12. Each costs about 300 ps on its paths.
