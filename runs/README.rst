Runs
====

One row a run that decided something. Slack is at the slow corner in
``func``, in ps, from placement estimates unless the stage says otherwise.
Area is standard-cell area after synthesis. ``history.rst`` follows the
runs after RTL freeze from one to the next, and ``ci_timing.rst`` gives the
time of CI.

.. list-table::
   :header-rows: 1
   :widths: 6 10 16 9 11 8 9 8 12 20

   * - Run
     - RTL
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01
     - ``39fa2bc``
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 13,036 (4 lanes), 14,821 (5 lanes)
     - ``r01_first_synthesis.rst``
   * - r02
     - ``a9c5f46``
     - detailed placement
     - -355.7
     - -350,737
     - not timed
     - not routed
     - not routed
     - 21,308
     - ``r02_trial_placement.rst``
   * - r03
     - ``b87e047``
     - design repair after global placement
     - -486.5
     - -503,853
     - not timed
     - not routed
     - not routed
     - 20,899
     - ``r03_placement.rst``
   * - r04
     - ``ca5733f``
     - RTL function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r04_function.rst``
   * - r05
     - ``eb9c3ea``
     - clock tree, stopped at the router's pin access
     - -515.9 (tree)
     - n/a
     - 9.2 (slow), -10.8 (fast)
     - not routed
     - not routed
     - 21,607
     - ``r05_layout_trial.rst``
   * - r05b
     - ``eb9c3ea``
     - global placement with lane regions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,607
     - ``r05_layout_trial.rst``
   * - r06
     - ``3e98e50``
     - RTL function checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r06_function.rst``
   * - r07
     - ``5462e57``
     - synthesis and two unfinished placements, outline frozen
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 21,805
     - ``r07_freeze_synthesis.rst``
   * - r08
     - ``795c8eb``
     - detailed routing, stopped in its second pass (placement: WNS -1.1, TNS -6)
     - -114.0 (global route)
     - -11,149
     - -88.5 (fast)
     - 0
     - 42,597 (stopped)
     - 22,064
     - ``r08_layout.rst``
   * - r09
     - ``795c8eb``
     - detailed routing bounded to four passes, GDS and whole sign-off run (see record)
     - -101.9 (global route)
     - -13,577
     - -42.9 (fast)
     - 0
     - 48,182 after the first pass
     - 22,064
     - ``r09_whole_run.rst``
   * - r10
     - ``795c8eb``
     - routed ECO on r09's database, stopped in detailed routing (DRT-1231)
     - -4.7 (ECO estimate, from -102.8 routed)
     - n/a
     - +10.0 (ECO estimate, from -42.7)
     - 0
     - 2,187 at 40% of the first pass (stopped)
     - 22,064
     - ``r10_eco.rst``
   * - r11
     - ``f1f28a6``
     - global routing, detailed routing started (see record)
     - -83.7 (global route)
     - n/a
     - -33.1
     - 0
     - 45,826 after the first pass
     - 26,800
     - ``r11_layout.rst``
   * - r12
     - ``f1f28a6``
     - r11 again from a clean checkout, with repair at global routing;
       detailed routing started (see record)
     - -31.2 (global route, after repair and split)
     - n/a
     - -15.8 (slow), +1.0 (fast)
     - 0
     - 0 after the seventh pass (router)
     - 26,800
     - ``r12_layout.rst``
   * - r13
     - ``f1f28a6``
     - r12 again from a clean checkout on a faster machine; detailed routing
       clean, routed ECO stopped by DRT-1231 (see record)
     - -14.6 (routed, flow's extraction, before the ECO)
     - -266.7
     - -10.2 (fast, routed, before the ECO)
     - 0
     - 0 after the seventh pass (router)
     - 26,800
     - ``r13_layout.rst``
   * - r14
     - ``f1f28a6``
     - global routing only, the clock split ahead of the repair
     - -3.2 (global route)
     - n/a
     - +8.5 (fast), +9.9 (slow)
     - 0
     - not routed
     - 26,800
     - ``r14_grt_trial.rst``
   * - r15
     - ``f1f28a6``
     - whole flow from a clean checkout (global routing at ``92a093e``,
       ECO and sign-off at ``82de2e2``): detailed routing clean, ECO clean in
       its third try, whole sign-off run ``SIGNOFF OPEN``
     - -20.8 (sign-off, SS)
     - -108.3 (sign-off)
     - -0.5 (FF, sign-off)
     - 0
     - 0 (router and sign-off)
     - 26,800
     - ``r15_whole_run.rst``
   * - r16
     - ``f1f28a6``
     - global routing only, on r15's synthesis and floorplan: SRAM clock
       pins on leaf buffers of their own, BUFx8 balancing, the ring reset
       synchronizer gathered to its domain, buffered scan inputs
     - -4.2 (global route)
     - n/a
     - +4.1 (fast), +10.2 (slow)
     - 0
     - not routed
     - 26,800
     - ``r16_clock_trial.rst``
   * - r17
     - ``f1f28a6``
     - whole flow at ``be87387`` (first outline) to the routed ECO, stopped
       in its third try after two DRT-1231 stops
     - -31.5 (extracted, routed)
     - n/a
     - -9.6 (fast, routed, before the ECO)
     - 0
     - 0 (router), ECO not finished
     - 20,562 (synthesis report, without macros)
     - ``r17_routed_eco.rst``
   * - r18
     - ``f1f28a6``
     - whole flow at ``6c41564`` (new outline) to the routed database; the
       first ECO ran out of memory, the second stopped with the machine
     - -6.2 (extracted, routed, before the ECO)
     - -11.7
     - -3.2 (fast, routed, before the ECO)
     - 0
     - 0 (router), no ECO
     - 26,799.8 (synthesis report's chip area)
     - ``r18_whole_run.rst``
   * - r19
     - ``f1f28a6``
     - whole flow at ``e838753`` (current outline) to the routed database;
       ECO split into two sessions at ``75b4b1c``, first try stopped with
       DRT-1231
     - -6.2 (extracted, routed, before the ECO)
     - -11.7
     - -3.2 (fast, routed, before the ECO)
     - 0
     - 0 (router), ECO not finished
     - 26,799.8 (synthesis report's chip area)
     - ``r19_whole_run.rst``, ``r19_hold_classes.rst``,
       ``r19_clock_skew.rst``
   * - r20
     - ``f1f28a6``
     - RTL function checks, with the loop stall check and the reset
       release checks
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r20_function.rst``
   * - r21
     - ``f1f28a6``
     - tree stage on r19's placement, with the scan chains stitched again
       in leaf order
     - -2.4
     - n/a
     - 5.7 (fast, placement estimate, 3,625 hold buffers)
     - not routed
     - not routed
     - 26,799.8 (synthesis report's chip area)
     - ``r21_scan_order.rst``
   * - r22
     - ``f1f28a6``
     - wire estimates of r19's databases against its extraction, clock
       wire estimate fitted (no layout built)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ``r22_rc_fit.rst``
   * - r23
     - ``f1f28a6``
     - threshold-swap ECO and sign-off run on r19's routed database
     - +5.9 (flow's extraction)
     - 0.0
     - +3.0 (fast, flow's extraction)
     - none
     - unchanged (no wire moved)
     - 26,799.8 (synthesis report's chip area)
     - ``r23_swap_eco.rst``
   * - r24
     - ``f1f28a6``
     - global routing (stopped by the gate on 89.0 ps of skew)
     - +20.0 (global-route estimate)
     - 0.0
     - +10.0 (fast, global-route estimate, 3,199 tree hold buffers)
     - none
     - not routed
     - 26,799.8 (synthesis report's chip area)
     - ``r24_whole_run.rst``
   * - r25
     - ``f1f28a6``
     - sign-off (SIGNOFF PASS), release 1.0
     - +17.8 (sign-off)
     - 0.0
     - +3.1 (fast, sign-off)
     - none
     - 0
     - 26,799.8 (synthesis report's chip area)
     - ``r25_whole_run.rst``
   * - r26
     - ``a8e31d5``
     - global routing (gate passed, 63.5 ps of skew on the estimate)
     - +20.0 (global-route estimate)
     - 0.0
     - +10.0 (fast, global-route estimate)
     - none
     - not routed
     - 27,244.7 with macros (synthesis report's chip area)
     - ``r26_standard_rtl.rst``
   * - r27
     - ``80ed199``
     - whole build and sign-off, release 1.1 (flow inputs of ``adeb165``;
       ``rtl`` passes with the retimed registers of ``7f0e70d``)
     - +10.2 (sign-off)
     - 0.0
     - +3.2 (fast, sign-off)
     - none
     - 0
     - 27,161.2 (synthesis report's chip area)
     - ``r27_whole_run.rst``
