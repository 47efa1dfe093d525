Run r26: the standard's arithmetic, its size and a trial to global routing
==========================================================================

Run r26 covers the RTL changes after release 1.0 (run r25, RTL
``f1f28a6``) and what they cost. Three function faults were mended: a store
write that took the port of the second neighbor load read, a lane window
kept across a macroblock start after a discarded patch burst, and intra
predictors and a reconstruction that were not the standard's. The third
mend put GB/T 20090.2's 8x8 luma intra predictors, dequantization and
inverse transform into the specification, the model and the RTL, with a
forward quantization of the project's own that pairs with them, and ``qp``
0 to 63. No layout was routed. The flow ran to global routing as a trial.

Tests against the faults
------------------------

Each mend has a bench test that fails on the RTL before it and passes
after it. ``99fbdea`` holds the first two mends and its parent the faults,
and the first two rows were shown on the vectors of the model before the
standard's arithmetic (``0458e27``), where the rest of each run still
agreed. On today's vectors the RTL of ``99fbdea`` fails all twelve runs,
from the first intra decision on, because its arithmetic differs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - Before the mend
   * - Neighbor store write takes the second load read
     - ``skip_edges``: frames 3 to 6 wide, 16 release delays each, in which
       the decision of (w-1, 0) meets the load of (0, 1), for the neighbor
       word write and for the row-above write
     - 12 decisions differ (delays 178 to 181 and 364 to 366), for example
       ``skip_tested expected 1, got 0`` and ``skip_cost expected 8304, got
       1048575`` at macroblock 63
   * - Lane window kept after a discarded patch burst
     - ``core_reset``: a decided macroblock, a patch burst that no
       macroblock carries, then a macroblock whose original is job 2 of its
       own patch 0
     - ``partition expected 0, got 3``, ``best_cost expected 25, got 690``
   * - Predictors and reconstruction not the standard's
     - ``clipping``: the worked DC example with only left neighbors, a 2x2
       frame decided with modes 3, 2, 2 and 3 over known neighbors (block 0
       uses the left macroblock's rows 8 to 15), and macroblocks at ``qp``
       52 to 63
     - ``intra_mode[1] expected 2, got 1`` and every ``qp`` 52 to 63
       macroblock differs

Size
----

The sign-off ``size`` check allows 150,000 synthesized logic cells. The
flow's synthesis gave:

.. list-table::
   :header-rows: 1

   * - RTL
     - Logic cells
     - Change
   * - ``f1f28a6`` (r25)
     - 144,887
     -
   * - ``367ce70``
     - 159,730
     - the standard's arithmetic, first version: a 17-bit quantizer factor
       of each ``qp``, pre-shifted 24-bit and 23-bit multiplicands, radix-4
       digits
   * - ``dd21927``
     - 153,700
     - quantizer factor by ``qp % 8`` at 12 bits, radix-8 digits with the
       block's triples
   * - ``374df81``
     - 151,909
     - 14-bit work array, inverse sums modulo 2^19, one ``DM`` lookup
   * - ``a8e31d5``
     - 146,650
     - clock gates in place of hold multiplexers in ``mde_recon``, two
       ``DM`` copies, factor copies held inverted

Per module, the predictor work added about 3,500 cells to ``mde_recon``'s
own logic and 1,600 to ``mde_intra``, and the quantizer work about 3,400 to
``mde_recon``'s own logic and 1,120 to each of the eight quantizer lanes.
The gates took ``mde_recon``'s own logic from 31,326 to 24,372 cells.

The forward quantization factor by ``qp % 8`` is the spec's definition
now. The standard's step does not double exactly every eight ``qp`` (by up
to 0.5%), so the levels can differ from those of an exact inverse by that
much of a step. The dequantization and the inverse transform, which set the
reconstructed pixels, are unchanged by it.

Function checks on ``a8e31d5``
------------------------------

``signoff run signoff/mde.toml --only lock,design,bench,mutants,coverage``
passed: bench 16 of 16 (908 and 237 cycles), 99.90% of lines and 99.17% of
branches, 28 of 30 mutants (93.3%) and 17 of 20 in control (85.0%).
``make check-loop`` passed 12 of 12 runs. A probe bound into the bench (not
committed) counted 41 cycles from the mode choice to the edge beat in all
492 intra blocks of the ``clipping``, ``tables``, ``workload`` and
``mixed`` runs, so the loop stays at 44 cycles.

Five mutants survived. Three are the changes argued in
``r20_function.rst`` under new numbers: 7 (``orig_wr_mask[1]`` stuck at 1),
96 (``intra_pair`` counting every cycle) and 107 (``intra_known`` reset to
1). The two new ones cannot change an output either:

- 8, ``code[2] & code[1]`` stuck at 0 in a quantizer lane's dequantizer
  digit decode. It changes only digit code ``1111``, whose multiple is 0.
  The original adds the row bias ``2^(25+3j)``, and the mutant adds
  ``(2^25 - 1) * 2^(3j)`` and sets the sign bit ``2^(3j)`` of the ones row,
  which is the same total, and no other term overlaps those bits. A sweep
  of the dequantizer's text over every 12-bit level at every ``qp``
  (262,144 pairs) found no difference, and the same sweep found 76,368 for a
  mutant that does change the product.
- 94, the dequantizer's ``qp`` register loading every cycle. It is read
  only when the factor registers load, at the end of a job's fill, and the
  job port's ``qp`` changes only with a new job offer. A probe over the 12
  runs counted 7,640 jobs, 2,181 changes of ``qp`` between jobs and no job
  whose port ``qp`` differed from the held one before its fill ended.

Both arguments rest on reasoning and exhaustive or probed simulation, not
on a proof. The sign-off's own prover did not decide them.

Throughput
----------

``make throughput`` on ``a8e31d5`` repeats the specification's figures:
908 and 237 cycles at 4 lanes, 692 and 236 at 5 lanes, and the misses of
frames one and two macroblocks wide (1,118 and 448 cycles at 4 lanes,
938 and 396 at 5). The output FIFO holds two decisions under a held sink at
4 lanes, and two or three at 5.

Trial to global routing
-----------------------

``make grt FLOW_THREADS=8`` from a clean build of ``a8e31d5``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 6 min
     - 157,678 cells (146,650 logic cells), 27,244.7 um2 with macros
   * - Floorplan and placement
     - 16 min
     - starting utilization 54.7% by ``make floorplan-check`` (55.0% by the
       outline script, which counts the scan growth), SLVT 10.1% of 150,343
       cells, setup -0.5 ps at SS and hold +23.5 ps at SS after repair
   * - Clock tree
     - 11 min
     - 7 leaf nets split at a macro, sinks 472.9 to 527.9 ps after four
       balancing rounds (r25: 452.6 to 507.6), scan hops on one leaf net
       24,914 of 27,006, setup -1.9 ps at SS and hold -1.4 ps at FF after
       the repair
   * - Global routing and repair
     - 41 min, 5.4 GB peak
     - no overflow, 1,212,082 um of global routes, before repair setup -92.0
       ps and hold -27.2 ps, after one round +20.0 ps and +10.0 ps, at the
       margins. The gate passed with 63.5 ps of ``core_clk`` skew on the
       fitted estimate (r25: 58.5 ps)

.. image:: r26_global_route.png
   :width: 100%

The picture is drawn from ``5_1_grt.odb`` with ``scripts/layout_boxes.py``
and ``scripts/layout_picture.py``, in the colours of the README. The units
lie as in r25. After the repair the worst setup endpoint lies in a lane's interpolator
taps and the worst hold endpoint in ``mde_cost``, so the new reconstruction
arithmetic does not set the slack at this stage. Before the last hold
repair the worst hold endpoint was a gated original pixel register of
``mde_recon`` (+1.3 ps), one of the registers that the area work put
behind clock gates.

Not run: detailed routing, the ECO, the final stage, the sign-off run on a
layout, ``make checks`` and the views. Run r27 is the whole build.
