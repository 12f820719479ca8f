Runs
====

One row per run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) in mode ``func`` with ideal clocks and placement parasitics,
30 ps setup uncertainty and 5% derates (10% on the macros). Area is the
standard-cell area with the macros left out. Empty cells were not measured.
From r08 on, slack is after the clock tree with propagated clocks, setup at
SS and hold at FF, with the implementation constraints (the functional
ones with the scan enable free for hold).

.. list-table::
   :header-rows: 1
   :widths: 8 14 16 10 12 8 10 8 14

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold
     - overflow
     - DRC
     - area (um2)
   * - r01
     - ``119e02a``, ``5c737aa``
     - synthesis
     -
     -
     -
     -
     -
     - 11,976 (8 entries), 11,118 (4 entries)
   * - r02
     - ``119e02a``
     - global placement, diverged
     -
     -
     -
     -
     -
     -
   * - r03
     - ``119e02a``
     - global placement
     - -832
     - -1,482
     -
     -
     -
     - 12,645 before repair, +6.9% after
   * - r04
     - ``f232491``
     - global placement
     - -312
     - -97
     -
     -
     -
     - 11,155 at synthesis
   * - r05
     - ``7039352``
     - detailed placement, setup repaired
     - -6.9
     - -0.009
     - +5.5
     - 21,022 (global route)
     -
     - 11,110 at synthesis
   * - r06
     - between ``8a3ad26`` and ``5bc1fa9``
     - detailed placement, failed (DPL-0036)
     - -1,661 (global placement)
     - -9,469
     -
     -
     -
     -
   * - r07
     - ``5bc1fa9``
     - detailed placement with scan, setup repaired
     - -7.0
     - -0.013
     - -0.3
     - 1,430 (global route)
     -
     - 12,930 with taps, placed
   * - r08
     - ``be856bb`` (flow), ``5bc1fa9`` (design)
     - detailed route, first round: 80,610 markers, stopped
     - -0.2 after the tree, -504 at global route
     - -0.0002, -36.1
     - -11.3, -45.8
     - 0
     - 80,610 (router, first round)
     - 13,535 with taps, after the tree

   * - r10
     - ``3f65fb0`` (flow), ``5bc1fa9`` (design)
     - detailed route, three rounds, GDS
     - -921.5 (global route), -1,098.7 (extracted)
     - -35.8, -77.0
     - -43.0, -64.0
     - 1,252 (434 in the first route)
     - 37,607 (router, after round 2)
     - 13,943 with taps, after the second global route

   * - r11
     - ``10e98d0``
     - first global route, stopped
     - +3.0 placed, -6.6 after the tree, -1,172.9 at the first route
     - -169.5 (first route)
     - -6.8, -98.7, -227.0
     - 2,386 (first route)
     -
     - 13,542 with taps, after the tree

   * - r12
     - ``a5a4d7e``
     - detailed route, stopped in round 0
     - -92.7 placed, -94.8 after the tree, -195.6 first route, -47.0 second route
     - -15.1 (tree), -2.05 (second route)
     - -8.6, -128.7, -110.2, -72.1
     - 0 (both routes)
     -
     - 13,718 with taps, after the tree
   * - r13
     - ``e907bb8``, ``6bf68ae``, ``75fcd4f`` (r12's placement)
     - detailed route, rounds 0 to 7
     - -94.8 after the tree, -258.2 first route, -68.5 second route, -191.6 extracted
     - -5.2 (tree), -0.67 (second route), -8.09 (extracted)
     - +5.2, -16.0, -2.0, +4.4 (extracted, FF)
     - 0 (both routes)
     - 2,606 (router, after round 7)
     - 13,500 with taps, after the tree
   * - r13e
     - ``ddb88e5``, ``96ba495`` (r13's detailed route)
     - ECO: repair done, route stopped (DRT-1231 twice)
     - -136.2 extracted with ``c0`` held, +0.1 after repair
     - -6.57, 0
     - +4.4, +1.3 after repair (SS +12.2)
     -
     - 21,841 after the route's round 1, before it stopped
     - +2,875 cells added or resized
   * - r14
     - ``fcaf38a``, ``09c5e80``
     - second global route
     - -1.1 after the tree, -135.1 first route, -46.4 second route
     - -0.001 (tree), -0.75 (second route)
     - -94.7, -83.1, -3.5
     - 0 (both routes)
     -
     -
   * - r15
     - r14's grid, ``-routability_use_grt``
     - global placement, trial
     -
     -
     -
     - 969 gcells at 80% or more in the lower left box (r14: 1,006)
     -
     -
   * - r16
     - r14's grid, the route stage's capacity and ``-routability_use_grt``
     - global placement, trial
     -
     -
     -
     - 1,036 gcells at 80% or more in the lower left box
     -
     -

   * - t17 to t21
     - r14's grid and databases, ``0c5449b``
     - global placement or route, trials
     -
     -
     -
     - 552 gcells at 80% or more in the lower left box with the spread
       fill at 0.5 (r14: 1,006), but 11,525 over the die (r14: 7,938);
       padding, soft stripes, moving the RAM row and larger route
       reservations gave no gain
     -
     -
   * - r17
     - ``6411ad9``
     - first route, stopped in the second
     - -139.5 detailed placement, -108.0 after the tree, -271.6 first route
     - -0.33, -5.31, -81.0
     - +7.1 after the tree, -47.0 first route
     - 1,600 (first route), wire 1,372,976 um (r14: 1,140,507)
     -
     -
   * - t22
     - ``6fd59e5`` on r17's grid
     - global placement, trial
     - -263.8 before repair (r14: -602.7)
     -
     -
     - 143 gcells at 80% or more over the die outside the macros (r14:
       7,938), 4 at 90% (704); wire 884,796 um (r14: 1,060,305)
     -
     -
   * - r18
     - ``6fd59e5``
     - detailed route
     - -0.27 detailed placement, +0.3 after the tree, -138.5 first route,
       -6.0 second route, -17.2 routed (stage's extraction)
     - 0, 0, -37.6, -0.02, -0.24
     - -48.6 after the tree, +2.9 after the second route (SS +3.6), -5.7
       routed (SS +5.6)
     - 0 (both routes), wire 952,533 um
     - 11 router markers after 8 rounds (r13: 2,606)
     -
   * - r18_whole
     - ``d944002`` checkout, r18's database
     - whole sign-off, no ECO
     - -23.0 at SS
     - -0.40
     - -8.5 at FF
     -
     - sign-off DRC and LVS pass, routing 11
     -
   * - r19
     - ``6bf619e`` (placement ``e4945ca``), ECO ``471bd7a``
     - whole sign-off after the ECO's threshold swaps
     - 0.0 detailed placement, -0.2 after the tree, -155.2 first route,
       +16.3 second route, +21.3 routed; sign-off +21.3 at SS
     - 0
     - +3.4 after the tree, -11.4 after the second route (guard band
       included, repair at its bound), -2.6 routed, +1.1 after the ECO;
       sign-off +3.0 at FF
     - 0 (both routes), wire 944,733 um
     - no router marker; sign-off routing, DRC, LVS pass; 26 checks pass,
       electrical (10 slew misses) and IR fail
     -
   * - r20
     - ``410ab6e``, ECO ``5b1813a`` (swaps only, the cell path stalled)
     - ``scan_mode`` free, slew repair after the second route, M9 pair on
       the notch's strip; whole sign-off ``r20_whole`` after the ECO's
       threshold swaps
     - 0.0 detailed placement, -0.1 after the tree, -95.3 first route,
       +19.4 second route, -0.2 routed, +11.8 after the swaps; sign-off
       +11.8 at SS
     - 0 after the second route
     - -51.2 after the tree, -13.8 after the second route (guard band
       included, repair at its bound), -3.7 routed, +3.1 after the swaps;
       sign-off +4.3 at FF, +2.7 at SS
     - 0 (both routes), wire 944,674 um
     - no router marker after six rounds; sign-off routing, DRC, LVS
       pass; 25 checks pass, electrical (7 slew misses) and IR (VDD
       3.48%) fail
     -
   * - r22
     - ``410ab6e``, ECO ``e820045`` (cells)
     - slew repair on the detailed route's extraction at a 10% margin,
       the strips' bump sites on VDD; whole sign-off ``r22_whole``
     - +11.8 after the swaps and the ECO's route; sign-off +11.8 at SS
     - 0
     - +3.1 after the swaps, -3.0 at FF after the ECO's route; sign-off
       -2.8 at FF (one shift path), +2.7 at SS
     - ECO route of 57 nets, 4 rounds, wire 775,394 um
     - no router marker; sign-off routing, DRC, LVS pass; 25 checks pass,
       electrical (5 slew misses), slack (hold -2.8 ps) and IR (``VDD_SW``,
       VSS with the locked macro power) fail; VDD 1.88% passes
     -
   * - r23
     - ``410ab6e``, ECO ``c609d66`` (cells)
     - the repair on the extraction ahead of ``repair_design``, hold swaps
       after the ECO's route
     - +11.8 after the ECO's route
     - 0
     - +3.1 at FF, +2.7 at SS after the ECO's route
     - ECO route of 68 nets, 5 rounds, wire 775,456 um
     - 4 router markers left (M4 spacing at reorder RAM 3's pin, two
       rechecks); sign-off slack and electrical alone (``r23_timing``)
       pass: hold +4.3 at FF, 0 slew misses; other checks not run
     -
   * - r24
     - ``410ab6e``, ECO repair ``c609d66``, ECO route ``6af5c71``
     - up to 21 rounds in the ECO's route, the known DRT-1231 pin's net
       unrouted from the start; whole sign-off ``r24_whole``
     - +11.8 after the ECO's route; sign-off +11.8 at SS
     - 0
     - +3.1 at FF, +2.7 at SS after the ECO's route; sign-off +4.3 at FF,
       +2.7 at SS
     - ECO route of 68 nets, 6 rounds (622/69/33/4/4/0), wire 775,458 um
     - no router marker; every sign-off check passes its items but IR
       (``VDD_SW`` 7.48%, VSS 4.24% with the locked macro power); VDD
       1.88%, 0 slew misses, DRC and LVS clean
     -
   * - r25
     - ``c48368f`` (the committed flow, ``build/flow``)
     - every stage from synthesis, as ``make signoff`` runs them; whole
       sign-off of the committed configuration ``r25_whole``
     - as r24 (the same DEF and netlist)
     - 0
     - as r24
     - as r24 (ECO route 622/69/33/4/4/0), wire 775,458 um
     - SIGNOFF OPEN: 28 checks pass, record included; IR open (``VDD_SW``
       7.48%, VSS 4.24% with the locked macro power)
     -
   * - r26
     - ``2349a3c`` (front end ``b344f81``), ECO ``b8e015f``
     - every stage from synthesis on the 266.004 um outline with the
       memory grid; whole sign-off ``r26_whole``
     - +14.9 after the ECO's route; sign-off +14.9 at SS
     - 0
     - +8.2 at FF, +11.0 at SS after the ECO's route; sign-off +11.0 at SS, +8.7 at FF
     - global route 0 overflow; detailed route 30,608/4,899/3,833/142/0,
       ECO route of 66 nets 605/40/18/0
     - no router marker; SIGNOFF FAIL: 28 checks pass, clocks fails on port skew (55.9 to 60.7 ps at three left-pocket registers); IR 2.18%, 2.06%, 2.30%
     - 13,780 cells and taps (53.8% of the L with the macros)
   * - t25, t26
     - ``712c41b`` rebuilt from synthesis at 8 threads; t26's clock tree
       stage with ``feed_pocket_leaves``, at 4 threads
     - clock tree, trials; port skew 32.8, 32.6 and 33.6 ps at SS, TT and
       FF on placement parasitics (the rebuild: 58.1, 63.0, 64.7)
     - -1.1 after the tree (the rebuild: +0.5)
     - -0.002
     - -0.2 at FF, +11.0 at SS (the rebuild: -54.4 at FF, ``pwr_ack``)
     -
     -
     -
   * - r27
     - front end ``b73901b``, back end ``11661b4`` (inputs of ``2e230c6``)
     - every stage from synthesis with the design faults mended and the
       left pocket fed from the trunk; whole sign-off ``r27_whole``
     - +15.8 after the ECO; sign-off +18.3 at SS
     - 0
     - +8.2 at FF after the ECO; sign-off +12.9 at SS, +8.2 at FF
     - global route 0 overflow; detailed route 35,594/7,016/.../5,
       ECO route 958/96/36/.../0
     - no router marker; SIGNOFF FAIL: 27 checks pass, ir fails on VSS (2.52%), clocks only on the port-skew row that no item needed (30.7 ps)
     - 13,726 cells and taps
   * - r28
     - ``2bdfb7e``
     - every stage from synthesis with the rows beside the memories fed
       by M5 straps of their own; whole sign-off ``r28_whole``, and
       ``r28_pass`` with the pending list empty
     - +16.9 after the ECO; sign-off +17.1 at SS
     - 0
     - +8.6 at FF after the ECO; sign-off +8.5 at SS, +8.6 at FF
     - global route 0 overflow; detailed route 36,897/7,065/.../0,
       ECO route 988/56/.../0
     - no router marker; SIGNOFF PASS (``r28_pass``); IR 2.20%, 2.08%, 2.32%
     - 13,762 cells and taps

Records: :doc:`r01_first_synthesis`, :doc:`r02_first_global_placement`,
:doc:`r03_placed_timing`, :doc:`r04_fanout_fixes`, :doc:`r05_placement_repair`,
:doc:`r06_scan_first_try`, :doc:`r07_scan_placement`, :doc:`r08_clock_tree_route`,
:doc:`r10_route_repair`, :doc:`r11_frozen_outline`, :doc:`r12_reorder_row`, :doc:`r13_clock_gate`,
:doc:`r13e_eco`, :doc:`r14_spread_placement` (with r15 and r16),
:doc:`r17_spread_fill` (with the trials t17 to t21), :doc:`r18_region_placement`
(with the trial t22 and r18_whole), :doc:`r19_signoff_fixes` (with the trial t23 and
r19_whole), :doc:`r20_slew_ir`, :doc:`r22_eco_slew_bumps` (with r21, r23 and the trial t24), :doc:`r24_eco_route_rounds`
(with r24_whole, r25 and r25_whole), :doc:`r26_closure` (with r26_whole), :doc:`t25_left_pocket_clock` (with t26), :doc:`r27_design_faults` (with r27_whole), :doc:`r28_row_end_feeds` (with r28_whole and r28_pass).

:doc:`history` keeps the course of the runs from the RTL freeze to r25 as
the README told it, with the table of targets as it stood at r25.
