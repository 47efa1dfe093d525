Run r10: routed ECO on r09
==========================

Run r10 was meant to be the whole run that ``make signoff`` makes from a clean
checkout: a worktree at ``24ab31c``, with r09's databases up to ``5_route.odb``
copied in, since the RTL and the flow up to routing were the same as r09's
(only a comment in ``flow/config.mk`` differed). Make then started at the
routed ECO, the first stage that r09 did not have. The ECO stopped in its
detailed routing, so the run reached no final database and no sign-off
verdict.

Repair
------

The ECO read r09's routed database and its own extraction of it. Its timing
before repair matched r09's sign-off run to the tenth of a picosecond:

.. code-block:: text

   ECO before, slow corner: setup WNS -102.8 ps TNS -7486.7 ps, hold WNS -22.3 ps TNS -83.4 ps
   ECO before, fast corner: setup WNS 68.5 ps TNS 0.0 ps, hold WNS -42.7 ps TNS -1001.7 ps
   ECO before: 280 setup and 84 hold endpoints failing, 1329 slew, 5 capacitance and 0 fanout violations

Design repair took 2 minutes (118 slew and 5 capacitance violations on
nets, 156 buffers and 25 resized cells), setup repair 3.4 minutes and hold
repair 1.5 minutes:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - Before
     - -102.8
     - -42.7
     -
   * - After setup repair (estimate)
     - -4.7, 10 endpoints
     - -42.7
     - 61 resized, 10 buffers, 5 clones
   * - After hold repair (estimate)
     - -4.2
     - +10.0 (margin met)
     - 295 buffers

In all, 934 cells were added, 71 resized and 4 removed. Legalization moved
no unchanged cell, and 2,009 nets were to be routed again.

Routing stop
------------

The detailed router's first pass went over the whole die, as it does on a
routed block, at 47 GB with 10 threads (partly in swap). 26 minutes in it
stopped:

.. code-block:: text

   Completing 40% with 2187 violations.
   elapsed time = 00:26:08, memory = 45304.15 (MB).
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane/g_half\[1\].g_bank\[0\].g_line\[1\].line_q\[7\]$_DFF_P_/SE does not have access point

The flop itself was not among the ECO's new cells. The likely cause is a new
or resized cell legalized against it, which leaves the router no access to
its pin. The ECO now keeps a free site on each side of every new or resized
cell (``flow/eco.tcl``), which has been run on ORFS's gcd but not yet on
this block. The fallback, routing every net again from its guides
(``MDE_ECO_REROUTE_ALL=1``), would cost about as much as r09's whole
detailed routing.

What was not run
----------------

The ECO was not run again on r09, because the design has since moved on
(branch ``size`` and the synthesis naming hook, merged as ``f1f28a6`` and
``a9a6702``), and the machine holds one detailed router at a time. So this
run gives no routed figure, no GDS, no views and no sign-off verdict.
