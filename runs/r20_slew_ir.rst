r20: r19's slew and VDD misses taken to their causes
=====================================================

Why
---

r19's whole sign-off (``r19_whole``) passed slack, clocks, routing, DRC,
LVS and 21 other checks, and failed electrical (10 slew misses at SS, 7 at
TT, 18 at FF) and IR. The flow's own extraction of r19's detailed route
gives the same slews as sign-off at SS (``output490/A`` 363.01 ps both),
so each miss was read on r19's databases at the global route and the
detailed route (a script that loads each database with the flow's
constraints, global route parasitics or the stage's extraction, and reports
the pins' slews):

- ``_11_/A`` and ``_18_/A`` (396 ps at SS) and ``scan_mode_table_buffer/A``
  (359 ps) lie on ``scan_mode``, which the implementation constraints held
  by case analysis, as every sign-off mode does; repair leaves a constant
  net alone. At the global route stage they were already over (426, 425,
  381 ps on its guides).
- Reorder RAM 2's inverter ``_463_`` read 324 ps at the end of the global
  route stage and set bank 6's ``_400_/A`` 318 ps: the stage's slew repair
  (20% margin) ran on the first route's guides, ahead of its setup and hold
  buffers and its second route, and nothing repaired slew after them. The
  stage reported no slew figure, so this went unseen.
- ``u_egress/_4671_`` (and the pins it drives, ``output490/A`` and
  ``_6611_/A1``) read 249 ps on the global route's guides and 363 ps on the
  detailed route's extraction, and ``_464_``, ``_469_`` and the replay
  queues' scan enables at FF likewise grew between the two. Only a repair on
  the extraction reaches these: the ECO stage has one (``repair_design``
  on the detailed route's parasitics), but it ran only for timing misses,
  and only with ``ECO_CELLS=1``.
- IR, VDD: the IR estimate's worst VDD point (4.40% at 1.25 times power on
  r19's final database) was the top of the always-on strip along the notch's
  left edge, at (179.6, 162.3) um. That strip is 6.48 um wide; the upper
  mesh gives VDD pieces only to always-on boxes at least 10 um wide, so its
  VDD ran 100 um up one 0.544 um M7 strap from the ingress pocket. Its M9
  slots carried VDD_SW and VSS.

Changes
-------

- ``410ab6e``: the implementation constraints leave ``scan_mode`` free as
  they leave ``scan_en`` (setup from both untimed, hold timed), so that
  ``buffer_ports`` buffers it and repair builds its tree. The power stage
  gives a tall always-on box narrower than 10 um, away from the core's
  edges (the notch's left strip), a VDD and VSS pair of M9 straps centred
  on it along the whole core (VDD at x = 174.97 um, VSS at 177.67 um), and
  leaves the grid's connection check to the end of global placement (it
  took 3 of the power stage's 4 minutes on unplaced cells, and 8 s there).
  The global route stage repairs slew once more on its second route's
  guides and routes the changed nets again incrementally. Each stage's
  timing line counts the pins over their slew limit at either corner. The
  ECO counts slew misses among the misses that call for cells, and each
  repair of its cell path runs only for its own kind of miss.
- ``5b1813a`` (the ECO stage only; its flow scripts differ from
  ``410ab6e`` in ``eco.tcl`` alone): the cell path's hold repair works at
  0 ps margin, the 15 ps guard band on the input-capture registers standing
  for sign-off's difference there; with 15 ps, every endpoint within 15 ps
  at FF would take buffers, and each touched net goes to the ECO's route.

The run is ``r20``: floorplan to detailed route at ``410ab6e``, ECO and
finish at ``5b1813a``, all at 8 threads (``BACKEND_THREADS=8``), with
``ECO_CELLS=1``.

Stages
------

Timing lines from the flow's own report (``backend_timing.txt``): setup at
SS, hold at FF with the 15 ps guard band on input-capture registers, slew
misses at either corner, on the stage's parasitics.

.. list-table::
   :header-rows: 1

   * - stage
     - r20
     - r19
     - run time (r20)
   * - global placement (before repair)
     - WNS -376.7 ps
     - -432.7 ps
     - 666 s (beside CI dry runs)
   * - detailed placement
     - WNS 0.0 ps, worst +2.25 ps setup, +8.37 ps hold
     - 0.0 ps, +2.15, +7.86
     - 997 s
   * - clock tree
     - setup -0.1 ps, hold -51.2 ps, 47 slew misses
     - -0.2 ps, +3.4 ps
     - 2,186 s
   * - first route
     - setup -95.3 ps, hold -17.8 ps, 704 slew misses
     - -155.2 ps, -6.6 ps
     - 257 s
   * - global route
     - setup +19.4 ps, hold -13.8 ps (TNS -13.8), 0 slew misses
     - +16.3 ps, -11.4 ps (TNS -239.2)
     - 3,573 s

The power stage took 97 s (r19: 182 s).

Clock tree: the hold repair stopped at -54.2 ps (guarded) on
``u_power_sequencer/ack_pin``, which samples the input ``pwr_ack``. Its
clock leaf in the left pocket arrives 149 ps after the input's reference
register at FF (586.3 ps against 437.7 ps on the stage's database, read
with a script of the same kind), and r19's tree had the same shape (574.7
against 379.1 ps, met in r19's stage at +7.7 ps with 245 hold buffers). The
global route stage met it (the worst guarded hold after that stage's
repair, +8.5 ps, was elsewhere).

Global route: the hold repair again reached its bound of 2% of the cells
(1,974 buffers, RSZ-0060) with its 15 ps margin, after the worst guarded
hold had reached +8.5 ps. On the second route's guides 1 pin was over its
limit; the slew repair at its 20% margin then buffered 43 nets (71
buffers, 8 resized) and left 0 misses. No layer overflowed (usage 24.8%,
944,674 um of wire).

IR estimate on r20's detailed placement (``scripts/ir_estimate``, 1.25
times power, macros at the requirements' 3.0 and 1.5 mW): VDD 2.68% (the
worst pin ``wire6216`` at (120.2, 3.0) um, on the bottom strip), VDD_SW
1.69%, VSS 1.20%, all within 3%. r19's final database read VDD 4.40% at the
top of the notch's left strip; the two databases differ (the detailed
placement has no clock tree and no hold buffers), so the final database's
estimate is the comparable figure (own checks, below).

Detailed route
--------------

8 threads, 2 h 35 min (9,306 s), peak 36.9 GB. Markers after each round:
30,325 / 5,003 / 3,752 / 142 / 2 / 0 (r19: 30,232 / 5,043 / 3,865 / 102 /
5 / 1 / 1 / 0). On the stage's extraction: setup -0.2 ps (TNS -0.5 ps),
hold -3.7 ps at FF (TNS -11.4 ps) and -9.0 ps at SS with the guard band,
7 pins over their slew limit (r19's detailed route: +21.3 ps, -2.6 ps, 10
slew misses by sign-off's count).

ECO
---

Threshold swaps (no wire changes): 90 for setup (one round, setup -0.2 to
+32.1 ps), 80 for hold (setup +32.1 to +11.8 ps, hold at SS -9.0 to
+2.7 ps; a second round found no cell left to swap on its 5 paths). After
the swaps: setup +11.8 ps, hold +3.1 ps at FF and +2.7 ps at SS with the
guard band, 7 slew misses, port clocks within 34.4 ps of the mean.

The 7 slew misses called for cells (``ECO_CELLS=1``): ``repair_design`` on
the extraction buffered the 2 nets that carry them (2 buffers), and the
first legalization, with every other cell locked, placed them (3.6 um at
most). The hold repair had nothing to do (hold +3.1 ps), and the second
legalization that follows it, on the same cells, then ran in OpenDP's
annealing of the region's group (``dpl::Opendp::anneal`` under
``placeGroups``, read from the running process's stack) on one core for
over 20 minutes without an end; the global route stage's legalizations of
the same design, with no cell locked, took about 5 minutes. The stage was stopped, and the ECO and finish
were run again with threshold swaps only (``ECO_CELLS=0``), which leaves
those 2 nets as the detailed route left them. The stalled stage's log is
in ``runs/r20_eco_cells_stall.txt``, with that stack. A legalization of a
few added cells that does not anneal the whole group is still to be
written.

The 7 slew misses left on the extraction (``eco_slew_misses.txt``, SS):
six loads of one net in the bypass path's compactor,
``u_bypass_path/u_compactor/_579_/A1`` and five others at 327 to 332 ps,
and set bank 7's ``_353_/A`` at 324.5 ps, against 320. None of r19's
misses is among them.

The ECO and finish run again with swaps only: ECO 334 s (the same 170
swaps, no net to reroute, so the detailed route's wires stand; 413 s for
the routing part's own reports), finish 81 s.

.. image:: placement_r20.png

r20's detailed placement (``scripts/placement_png.py``), coloured as
:doc:`history` describes under Placement picture of r20.

.. image:: route_usage_r20.png

The global route stage's usage of M2 to M7 per gcell (green to red with the
usage, white where a layer overflows; none does), as the stage wrote it.

.. image:: layout_r20_final.png

The final layout from its DEF (``scripts/layout_picture.py``, M8 and M9
hidden).

Whole sign-off
--------------

``r20_whole``: ``signoff run`` with every check on r20's final database
(configuration pointed at that build, run from the run's snapshot of
``5b1813a``), ``-j 12``, beside the own checks; console lines in
``r20_whole_signoff.txt``. Lock found no copy of the locked limits to
compare with from the snapshot's folder; the same configuration run from the checkout
(``signoff run --only lock``) passes it, 1 of 1.

- slack passes in all four modes at SS, TT and FF: setup +11.8 ps at SS,
  +154.1 ps at TT, +199.4 ps at FF; hold +2.7 ps at SS, +6.4 ps at TT,
  +4.3 ps at FF (``shift``: setup +687.2 ps at SS). The flow's own figures
  after the ECO were +11.8 ps and +2.7 ps at SS, +3.1 ps at FF.
- electrical: 7 slew misses at SS, 6 at TT, 22 at FF (r19: 10, 7, 18),
  the same pins as the flow's extraction at SS: the bypass compactor's
  net (``_579_/A1`` 331.6 ps at SS, 343.0 ps at FF) and set bank 7's
  ``_353_/A``. None of r19's misses is left.
- ir at the workload's power: VDD 3.48% at ``clkbuf_4_5__f_core_clk_regs``,
  (108.4, 7.3) um, on the bottom strip (r19: 4.26% at the top of the
  notch's left strip), VDD_SW 5.93% and VSS 4.24% at reorder RAM 2
  (r19: 5.90%, 4.24%), against 2.4%; the macros carry the locked
  ``macro_mw`` on top of their Liberty power.
- clocks pass: port skew 34.3 ps at SS, 41.6 ps at TT, 44.1 ps at FF
  against 50 (the latest port register ``u_power_sequencer/ack_pin``;
  r19: 43.6, 38.9, 40.5 ps), clock-pin slew 39.3 ps at TT against 60.
- routing (6 of 6), DRC, LVS, structure, equivalence, RTL comparison,
  gate-level simulation, crossings, placement, macros, grid, power,
  parasitics, corners, constraints, exceptions, SDC and goals pass: 25
  checks in all, with design, bench, coverage, mutants and size; record
  fails (no row), 82 min.

Own checks
----------

On r20's final database (``make own-checks`` beside the sign-off): chain
check passes (24 chains, 13,380 flops) and all 24 chains flush clean
(122 s); SLVT 1.0% of 93,206 standard cells; the floorplan check passes all
items but ``keepouts``, which finds 0 cells and asks for the pending row
(for the placed design) to go, as on r19; utilization 53.1% of the L
(cells and taps 13,862 um2, macros 6,554 um2); the exit criterion passes on
the final netlist, and on the synthesized netlist when run with
``NETLIST`` set to it (the make run looked under the snapshot's own
``build/flow``); the four-state reset run passes; the IR estimate at 1.25
times power gives VDD 3.53% (fails 3%; ``clkbuf_leaf_137_core_clk_regs``
at (117.9, 4.6) um, the bottom strip), VDD_SW 1.83%, VSS 1.97%.

The strip's M9 pair took VDD's worst point off the notch's left strip
(4.40% to under 3.53% everywhere); the bottom strip, 6.48 um high between
the left pocket's and the egress pocket's bumps about 250 um apart, is now
the worst place: its M8 VDD strap is fed from the left pocket, from the
egress pocket and, since r20, from the new M9 strap at x = 175 um, and the
worst point lies between the left pocket and that strap.
