r26: IR on both rails, the outline at 54%, the gated chain ends and hold margin
==============================================================================

Why
---

The whole sign-off of r25 (``r25_whole``) ended SIGNOFF OPEN with IR the
one open check, and four rows of the project's own checks stood in
``signoff/pending``: IR, the exit criterion without ``scan_out[23:18]``,
utilization at 53.1% of the L, and cells over the keep-outs after global
placement. Hold stood at +2.7 ps at SS and +4.3 ps at FF, below the 6 ps
that a top's flat timing takes away. The specification's limits then changed:
a set bank counts its Liberty power plus 0.1 mW, a reorder buffer its
Liberty power alone (5.6 mW), and the die may be at most 44,600 um2.

IR: where the drop accrued
--------------------------

Sign-off's ``power`` and ``ir`` checks on r25's final database under the new
limits (``signoff run --only power,ir``, out ``r25_ir_newlock``):

.. code-block:: text

   fail drop/VDD_SW: 5.9357 % (at most 2.4), 41.5 mV at u_table/g_reorder[2].u_reorder_lane/u_reorder_ram/u_ram (130.424, 23.664)
   fail drop/VSS: 3.3577 % (at most 2.4), 23.5 mV at u_table/g_reorder[2].u_reorder_lane/u_reorder_ram/u_ram (130.424, 23.664)
   pass drop/VDD: 1.879 % (at most 2.4), 13.2 mV at clkbuf_leaf_9_core_clk_regs (179.766, 160.65)
   figures: power_mw=97.621

The IR estimate (``scripts/ir_estimate``) was changed to feed the grid
exactly as sign-off does, at 1.6 um points on the M9 straps, and to take the
macros at Liberty's power plus the limits' adders (``IR_MACRO_POWER=liberty``)
at the workload's scale (``IR_SCALE=1.0``). With r25's sources (one point at
the middle of each strap under a pad, ``IR_FEED=centre``) it matches
sign-off on the same database:

.. list-table:: Calibration on r25's final database, at the workload's power with Liberty's macro power
   :header-rows: 1

   * - rail
     - sign-off
     - estimate
   * - VDD
     - 1.88%
     - 1.54%
   * - ``VDD_SW``
     - 5.94%
     - 5.95%
   * - VSS
     - 3.36%
     - 3.01%

The estimate's power was 99.6 mW (cells at 0.2 transitions a cycle),
sign-off's 97.6 mW (the workload's activity). Along the path from bump
(100, 50), the nearest ``VDD_SW`` site, to reorder buffer 2, the estimate's
pin voltages give the drop at each step:

.. list-table:: ``VDD_SW`` drop at the workload's power on r25's database (mV)
   :header-rows: 1

   * - point
     - one feed point a strap
     - feed points over the pad
   * - cells under bump (100, 50)
     - 16.8 to 19.8
     - 2.9 to 3.9
   * - cells at (115, 45), between the bump and the buffers
     - 22.0 to 24.3
     - 6.9 to 9.1
   * - cells beside reorder buffer 2
     - 30.4 to 30.8
     - 15.6 to 16.0
   * - reorder buffer 2's pins
     - 41.7
     - 26.9

Three parts of about equal size made the drop:

- Pad to M9: one 1.6 um point at the middle of each strap under a pad
  carried each bump's current into the strap at one spot. A 16 um pad lands
  on each strap over its whole 16 um overlap, so the sources now tile that
  overlap (``IR_FEED=overlap``, the default), which takes 14 to 16 mV off.
- The mesh between the bump and the buffers' row: the row lies between the
  bottom strip's sites and the next row of sites, and drew its ``VDD_SW``
  from the one site at (100, 50), 30 to 50 um away (12 to 13 mV).
- The buffer's own connection: one ``VDD_SW`` M5 strap of 0.12 um and one
  M7 strap crossed reorder buffer 2, so its 8 mA went up through about 18
  vias and a thin strap (11 mV between the cells beside it and its pins).

Fixes, each judged with the calibrated estimate on r25's database or on
r26's placed one:

.. list-table:: ``VDD_SW`` at the workload's power with Liberty's macro power
   :header-rows: 1

   * - grid
     - database
     - ``VDD_SW``
   * - r25's (sign-off's sources)
     - r25 final
     - 5.95%
   * - feed points over each pad
     - r25 final
     - 3.85%
   * - and the site columns over the buffers' row: ``VDD_SW`` above, VSS on the strip below
     - r25 final
     - 3.01%
   * - and the memory grid, M7 at 5.4 um, outline of 266.00 um
     - r26 placed
     - 2.02%

The memory grid puts M5 straps at 1.08 um and M6 straps at 2.7 um over each
memory, so that its current rises from its own M4 pins through about seven
times the vias. The core grid's M7 went from 10.8 to 5.4 um, since at
10.8 um the shrunk outline left reorder buffers 1 and 2 with no M7 strap of
``VDD_SW`` across their memory grid (``PSM-0069`` at r26's first global
placement); the signals use 1.4% of M7. On r26's placed database the drop
at reorder buffer 1 is 14.1 mV, 8 mV of it at the cells beside it and 1 to
2 mV at the cells under the bumps.

Other changes
-------------

- Outline: 266.004 x 167.400 um (44,529 um2 box, 1.59:1), sized from r25's
  routed areas for 54% of the L. The height stays, since the notch's lower
  edge must stay at or above 100 um, and the egress pocket's site moves to
  (200, 0), the bottom site nearest the middle below the notch.
- Exit criterion: the RTL gates the always-on chain ends with ``scan_mode``
  (``u_scan_gate``), stitching ends those chains on the gates' data inputs,
  and ``tests/exit/exit_tb.sv`` checks every ``scan_out`` bit.
- Hold: the ECO swaps flavours up to 8 ps of hold on both corners (r25's
  swaps looked at FF alone and stopped at 5 ps there), adds cells below it,
  and the ECO route swaps again up to 8 ps on its own extraction.
- The ECO's second legalization, after a hold repair, took the cells to
  leave alone from the design as it stood after the repair, so it moved
  nothing and left r26's two hold buffers off the site grid:

  .. code-block:: text

     [WARNING DPL-0006] Site aligned check failed (2).
      hold13942
      hold13943
     [ERROR DPL-0033] detailed placement checks failed.

  It now takes them from before the hold repair (``b8e015f``), and the
  stage was run again. No earlier run had needed that path.
- Floorplan check: utilization within half a point of 54% on the final
  database. The domain item counted the tree's seven delay buffers ahead of
  the loader's ``c0`` clock gate (``u_table/u_loader/u_c0_gate/delaybuf_N_core_clk``)
  as switched cells outside the region. In r26 they stand in the always-on
  strip along the notch as always-on cells (r25 placed them inside the
  region), so the item now judges them by group and place, as it does other
  added cells (``a1a75ef``).

Run
---

r26 is every stage from synthesis in a new build folder, the front end at
``b344f81`` with the grid of ``2349a3c``, the back end from ``2349a3c``, the
ECO stages again at ``b8e015f``, at 8 threads.

.. list-table:: Stages of r26
   :header-rows: 1

   * - stage
     - time (s)
     - result
   * - synthesis, floorplan, power grid
     - 180, 23, 64
     - ``u_scan_gate`` kept (6 AND2 cells), 70,807 switched cells
   * - global placement
     - 436
     - WNS -360.0 ps before repair (r25 -376.7), 104 cells on keep-outs
   * - detailed placement
     - 763
     - WNS -1.7 ps after repair, 51.5% of the L
   * - clock tree
     - 1,244
     - setup 0.0 ps, hold -65.5 ps at FF with the input guard band, +4.8 ps at SS
   * - first and second global route
     - 157, 2,065
     - overflow 0; setup +22.2 ps, hold +8.2 ps at FF and +16.6 ps at SS (r25: +19.4, -13.8, +18.2)
   * - detailed route
     - 5,469
     - markers 30,608, 4,899, 3,833, 142, 0; peak 36.0 GB
   * - ECO repair
     - 879
     - 265 hold swaps, 2 hold buffers, 16 slew fixes, 18 cells, 66 nets to route
   * - ECO route and finish
     - 2,575, 47
     - markers 605, 40, 18, 0; setup +14.9 ps, hold +8.2 ps at FF, +11.0 ps at SS, 0 slew misses

Whole sign-off, ``r26_whole``
-----------------------------

``signoff run signoff/inlist_filter.toml -j 12 --record`` with every check,
from the checkout at ``9beb974`` (views committed from r26's final
database, the ``ir`` row taken off the pending list). Console lines are in
``runs/r26_whole_signoff.txt``.

It ran 42 minutes beside the views, the own checks and a CI run, and ended

.. code-block:: text

   SIGNOFF FAIL inlist_filter (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record
   PASS  ir           3 of 3 items passed, 2023 s
   FAIL  clocks       23 of 32 items passed, 2043 s
           fail port_skew/func/SS/core_clk: 0.055883 ns (at most 0.05), u_power_sequencer/ack_pin$_DFF_P_/CLK at 0.5215, mean 0.4656; 3 of 639 port registers over
           fail port_skew/func/FF/core_clk: 0.060718 ns (at most 0.05), u_power_sequencer/ack_pin$_DFF_P_/CLK at 0.3497, mean 0.289; 3 of 639 port registers over

.. list-table:: Before and after, by class (r25_whole and r26_whole)
   :header-rows: 1

   * - class
     - r25
     - r26
   * - IR drop at the workload's power, VDD / ``VDD_SW`` / VSS
     - 1.88% / 7.48% / 4.24% (old macro power); 1.88% / 5.94% / 3.36% with the new
     - 2.18% / 2.06% / 2.30%
   * - setup WNS at SS, every mode
     - +11.8 ps
     - +14.9 ps
   * - hold WNS at SS / TT / FF
     - +2.7 / +6.4 / +4.3 ps
     - +11.0 / +11.3 / +8.7 ps
   * - port skew of ``core_clk`` at SS / TT / FF
     - 34.3 / 41.6 / 44.1 ps
     - 55.9 / 59.6 / 60.7 ps (fails, 3 registers)
   * - utilization of the L, die box
     - 53.1%, 45,288 um2
     - 53.8%, 44,529 um2
   * - exit criterion
     - pass without ``scan_out[23:18]``
     - pass with every output
   * - routing markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass (routing 6 of 6 items)

The IR estimate on r26's final database at Liberty's macro power and the
workload's scale read VDD 1.82%, ``VDD_SW`` 2.04% and VSS 1.80%, against
sign-off's 2.18%, 2.06% and 2.30%: the ratio for ``VDD_SW`` held (1.01, as
on r25's), while VDD (1.20) and VSS (1.28) read higher at sign-off, whose
activity is the workload's. At 1.25 times the requirements' power (3.0 mW
a set bank, 1.5 mW a reorder buffer) the estimate reads 2.27%, 2.12% and
2.14% of the 3% budget. VDD's worst point is a clock buffer at the top of
the strip along the notch's left edge (176.4, 162.3), as in r25; VSS has
0.1 points left, so a rise in power is met there first.

Worst paths
-----------

``runs/r26_worst_paths.txt`` (``scripts/worst_paths``) gives the five worst
setup and hold paths of each mode and corner. In ``func``, ``bypass`` and
``mbist`` they are the same:

- Setup at SS: a replay queue's ``room`` register through lane 1's head
  logic and bank 0's arbiter into bank 0's SRAM address register
  (+14.9 ps), the lane-to-bank grant loop that crosses the L's corner twice.
  The next picoseconds lie in that loop's wire: the replay queues sit in
  the band between the two sub-tables, lane 1 in the upper leg.
- Setup at TT and FF: ``m_axis_tready`` into the egress data registers
  (+175.3 and +240.1 ps).
- Hold at SS and TT: the loader's ``matrix1`` and ``sequence1`` registers
  from its own buffers and from lane 1's queue (+11.0 and +11.3 ps).
- Hold at FF: the loader's ``sequence1`` and the table compactor into the
  egress skid buffer through the egress clamps (+8.7 to +9.5 ps).

Port skew: the three late registers stand in the left pocket and capture
``pwr_ack`` and drive ``pwr_req`` and the left clamps' enable. The ECO found
no earlier clock leaf within its 40 um reach (``advance_late_port_clocks``),
so they stay 49 to 56 ps after the mean at SS in its own view. A leaf of
their own, or a reach that takes in the left strip's leaves, is the next
step; it costs the ECO, its route and sign-off again, about two hours.

The port skew row went into ``signoff/pending`` once the check had failed,
after the run had started, so this run did not read it. ``runs/signoff.csv``
holds the run's 23 figures (``--record``), among them ``die_area_um2`` 44,529,
``power_mw`` 97.0, ``setup_slack_ns`` 0.01489 and ``hold_slack_ns`` 0.008727.

Not run or left open
--------------------

- Port skew, as above.
- The integration notes keep r25's clock, slack, IR and scan figures, named
  r25; r26's are in this record.
- The flow scripts changed after r26 (the stages' shared set-up, the move
  into the domains by whole cell boxes, no timing-driven mode). The
  refactor was shown byte for byte equal on r25's stages; the other two
  change global placement, so the next whole run places differently. r26's
  global placement had 104 cells on keep-outs; ``make test``'s placement with
  the new move has none (CI run at ``80f2913``).
