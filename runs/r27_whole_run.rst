Run r27: the standard's reconstruction interpolation, laid out and run through sign-off
=======================================================================================

Inter and skip blocks 1 to 3 were reconstructed with the costing taps
(-1, 7, 3, -1) and their mirror, which agree with the luma interpolation of
GB/T 20090.2 at full and half samples and differ at every odd quarter
fraction. Those blocks become the intra neighbors of later macroblocks, so
a decoder's neighbors differed from the block's. Run r27 covers the mend and
the whole build of the mended RTL.

Reconstruction
--------------

``mde_recon`` now applies the standard's six-tap filters (full, half and the
two quarter filters, with the nearest integer sample added when both
fractions are odd) in a row pass and a column pass. The taps reach one
sample further on each side than the costing taps, so a block reads twelve
patch rows instead of eleven, and skip is no longer evaluated in a patch at
the 48 offsets (a component of -11 or 11 beside an even one) whose
prediction would need samples outside it.

A patch row reaches the interpolator at most every second cycle, so each row
is filtered in two halves of four columns. A full-width datapath was sized
first in a scratch synthesis of the interpolator alone (same ABC settings as
``make count``):

.. list-table::
   :header-rows: 1

   * - Interpolator
     - Cells
   * - Costing taps, eight columns a cycle (before)
     - 7,027
   * - Standard taps, eight columns a cycle, direct sums
     - 16,211
   * - Standard taps, eight columns, previous half sample kept
     - 12,329
   * - Standard taps, four columns a cycle
     - 6,736

The half-rate form keeps the row rate, and the whole design synthesizes to
145,131 logic cells (``size``), against 146,650 before. The first bench run
of the new RTL failed in 11 of 12 runs: the neighbor store still released the
patch bank after 33 rows (three blocks of eleven), before the last rows of
block 3 were read. It now releases after 36.

The background interval grows by two cycles at both lane counts (the bank
is released later). The specification's schedule table and the workload
run's limits follow.

.. list-table::
   :header-rows: 1

   * - Figure (``make throughput``)
     - Before (``a8e31d5``)
     - After (``80ed199``)
   * - Workload, 4 lanes, foreground and background
     - 908, 237
     - 908, 239
   * - Workload, 5 lanes, foreground and background
     - 692, 236
     - 692, 238
   * - Width 1 and 2, 4 lanes, background
     - 448, 448
     - 451, 451
   * - Width 1 and 2, 4 lanes, foreground
     - 1,118, 1,091
     - 1,121, 1,094
   * - Width 1 and 2, 5 lanes, background
     - 373, 396
     - 376, 402
   * - Width 1 and 2, 5 lanes, foreground
     - 938, 908
     - 941, 911

The width-2 foreground figures are the largest that ``make throughput``'s
frames reached. They are not the largest interval of such frames: a
macroblock that starts a row waits for the store write of its above-right
neighbor, which is the macroblock just before it, as in a frame one wide, so
frames two wide can reach the width-1 figures (1,121 and 941). The
specification's schedule table, the README and the ``throughput`` pending
row give those.

Tests
-----

The ``clipping`` run ends with two macroblocks of a frame two wide: the
first is decided inter with the vector (1, 0) and an original equal to its
costing prediction, and the second is intra. On the RTL before the mend the
second reports ``intra_cost`` 1922 against the model's 1538, because the
first one's right column is 64 and 94 instead of 70 and 99. The
``skip_edges`` run ends with six frames that put the skip offset at -11 and
11 beside even and odd components. With the new cases, the RTL before the
mend fails 10 of the 12 bench runs, each at its first inter or skip
neighbor with an odd fraction that an intra block reads. The model's checks
compare its sample values with the standard's sample formulas at every
allowed offset and guard every read to the patch.

``signoff run signoff/mde.toml --only lock,design,bench,mutants,coverage``
on ``80ed199`` (outside the project's usual place, so lock had nothing to
compare):

.. code-block:: text

   PASS  design       14 of 14 items passed, 6 s
   PASS  bench        16 of 16 items passed, 28 s
   PASS  coverage     3 of 3 items passed, 36 s
   PASS  mutants      2 of 2 items passed, 294 s
   figures: bench_fg_mb_cycles=908 bench_bg_mb_cycles=239 bench_lanes=4

Coverage is 99.90% of lines and 99.32% of branches, and 27 of 30 mutants
(90.0%) and 16 of 20 in control (80.0%) are caught. ``make check-loop``
passes 12 of 12 runs and ``make check-bad-inputs`` passes all 35 of its
lines.

Seven mutants survive. Five are the ones argued in ``r20_function.rst`` and
``r26_standard_rtl.rst`` under new numbers: 7 (``orig_wr_mask[1]`` stuck at
1), 8 (a dequantizer digit decode that changes only a zero multiple), 92
(the dequantizer's ``qp`` register loading every cycle), 94 (``intra_pair``
counting every cycle) and 105 (``intra_known`` reset to 1). The two new ones are:

- 30, bit 5 of the column pass's integer term stuck at 1 where the row pass
  is a quarter filter and the column pass is full. The prediction is then
  ``(8*r + 512) >> 10``, that is ``(r + 64) >> 7``, and bits 0 to 5 of
  ``r`` never carry into bit 7, because 64 adds to bit 6 and above.
- 109, the patch read port's grant to the reconstruction stuck at 1 while
  a round reads the same bank. A round read wins the bank's address, so
  the reconstruction then takes the round's rows. A probe bound into the
  bench (not committed) found such collisions only in ``back_to_back``,
  right after early skips, but no later decision depended on the skipped
  macroblocks' right columns. The run now ends with a frame of two early
  skips at the offset (-2, 1) beside intra neighbors, with candidate 1's
  patch much brighter than candidate 0's. With the fault the neighbor at
  (1, 1) is decided with ``intra_cost`` 713 against 41, so the test catches
  it, and the unchanged RTL passes.

The arguments for 7, 8, 30, 92, 94 and 105 rest on reasoning, not on a
proof. The same checks on ``83b46d2``, with the new frame, pass again
(bench 16 of 16 in 32 s, coverage unchanged), and the mutants check then
catches 109: 27 of 30 (90.0%) and 17 of 20 in control (85.0%), with the six
survivors above.

Layout
------

Run r27 is ``make signoff SIGNOFF_RUN_FLAGS=--record`` in a clean checkout
of ``c9db732``, started at 02:09. The checkout was moved forward while the
flow ran, through commits that change only documents, tests and the run
records, and then to ``adeb165``, which raises the global-route clock split's
lag (below), before global routing was run again. Every flow input of the
results is that of ``adeb165``. The RTL is that of ``80ed199``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis
     - 6 min
     - 155,950 cells, 27,161.2 um2
   * - Floorplan and placement
     - 31 min
     - starting utilization 54.9% by the outline script, SLVT 9.5% of
       148,869 cells after placement
   * - Clock tree
     - 13 min, 3.3 GB
     - 9 clock nets split at macros; sinks 458.3 to 513.3 ps after four
       balancing rounds (placement estimate); 1,083 hold buffers; setup
       -3.7 ps at SS and hold +6.0 ps at FF after the repair
   * - Global routing and repair, first try
     - 52 min, 5.4 GB
     - no overflow, 1,205,817 um; after repair +13.4 ps and +10.0 ps; gate
       failed on 90.7 ps of skew
   * - Global routing and repair, second try
     - 51 min, 5.3 GB
     - no overflow, 1,205,817 um; before repair setup -71.6 ps and hold
       -27.7 ps, after one further round +19.2 ps and +10.0 ps; gate passed
       with 55.9 ps of skew

.. code-block:: text

   Global route gate: fail, setup WNS 13.4 ps (at least -5), hold WNS 10.0 ps (at least -5), core_clk skew 90.7 ps over 27204 clock pins (at most 70)
   Global route gate: pass, setup WNS 19.2 ps (at least -5), hold WNS 10.0 ps (at least -5), core_clk skew 55.9 ps over 27204 clock pins (at most 70)

The first gate stopped the run before detailed routing. A probe of the
gate's database on the fitted placement estimate put the earliest 40 sinks
at 422.5 ps, all below ``u_intra``'s choice clock gate, against 458.3 ps
for the earliest sink after the tree. The global-route stage had split that
clock's buffer, because its far loads lagged by 30.9 ps on the global-route
estimate:

.. code-block:: text

   Clock split: clkbuf_1_1__f_u_intra\/choice_clk lagged 30.9 ps, 2 of its 5 loads moved to clock_split_0

The global-route estimate keeps the platform's clock wire capacitance, so it
reads lags that the fitted estimate and the extraction do not. The detours
that the split is for lagged 80 to 120 ps (r09). The split's lag went from
30 to 35 ps, and the run went on from the tree's database. The second try
split no net, and its three candidates, lagging 35.2 to 40.6 ps, were left
alone because their far sinks were early.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Detailed routing (14 threads, jemalloc)
     - 123 min, 47.4 GB peak
     - 0 violations after the fifth pass (49,671, 6,585, 4,186, 102, 2,
       0); 918,812 um of wire, 1,696,478 vias
   * - Routed ECO (swaps only)
     - 10 min with its extraction
     - 32 cells swapped (30 for hold), no wire changed
   * - Final stage, GDS and views
     - 20 min
     - views of mde written to ``build/views``

.. code-block:: text

   ECO before, slow corner: setup WNS 10.2 ps TNS 0.0 ps, hold WNS 2.8 ps TNS 0.0 ps
   ECO before, fast corner: setup WNS 217.1 ps TNS 0.0 ps, hold WNS -3.7 ps TNS -11.2 ps
   ECO after, fast corner: setup WNS 217.1 ps TNS 0.0 ps, hold WNS 3.2 ps TNS 0.0 ps
   ECO swaps: 32 cells (30 L to R, 1 SL to L, 1 L to SL)

The picture ``r27_final.png`` is drawn from ``6_final.odb`` with
``scripts/layout_boxes.py`` and ``scripts/layout_picture.py``, in the
colours of the README.

Sign-off
--------

The sign-off run of ``make signoff`` ended:

.. code-block:: text

   SIGNOFF FAIL mde (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
           fail registers: 83 of 27860 registers' next states differ from the RTL: u_recon.g_quantizer[0].u_quant.product_carry[14], ...
           note: 27 registers of the RTL have no partner: u_recon.block_triple[68], u_recon.g_quantizer[0].u_quant.scaled_sum[0], ...

The 27 registers are bit 12 of one quantizer factor triple (the same for
every ``qp``), bit 13 of two class triples, and the two low product bits
and the low scaled bit of each quantizer lane, which the shifted factors
leave zero. Each always loads one constant, so synthesis replaces it by its
value, and the products that they feed then differ from free start values.
They are now listed as retimed in ``signoff/mde.toml`` with that reason
(``7f0e70d``), and ``signoff run signoff/mde.toml --only rtl`` on the same
build passes, 7 of 7 items, with 950 of 83,789 compare points resting on
the random cycles. A whole sign-off run on the same build with that configuration
(``signoff run signoff/mde.toml --out build/signoff-final --record``, 49.5
min) then ended:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2048 s
   PASS  routing      6 of 6 items passed, 2965 s
   SIGNOFF PASS mde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are those of the first run and are in ``signoff.csv``. The
release check (``--release``) was not run.

.. list-table::
   :header-rows: 1

   * - Figure
     - r25
     - r27
   * - Setup at SS, TT, FF (ps)
     - +17.8, +142.3, +200.8
     - +10.2, +162.6, +216.7
   * - Hold at FF (ps)
     - +3.1
     - +3.2
   * - ``core_clk`` skew, project's check at SS (ps)
     - 88.3
     - 89.9
   * - Static IR drop, VDD and VSS
     - 2.50%, 2.63%
     - 2.53%, 2.67%
   * - Power at TT, ``workload`` (mW)
     - 87.2
     - 82.0
   * - Wire (um)
     - 904,037
     - 918,812

``make checks`` passes the four-state simulation, the shift through all
nine chains, the floorplan utilization (54.6%) and the SLVT share (9.7%),
and misses the skew (89.9 ps at SS, 77.7 ps at FF; latest sink
``u_recon/inverse_row_pair[2]``). ``make views-check`` misses the setup
comparison at 365 of 483 ports, by up to 58.0 ps at ``cfg_update``, against
r25's 376 ports and 64.4 ps. Both stay in ``signoff/pending``, and with
them release 1.1 is not signed off.
``make port-slack PORT_SLACK_RUN=r27`` wrote the table of the integration
notes.
