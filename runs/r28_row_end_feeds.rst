r28: the row ends beside the memories fed by straps of their own
=================================================================

Why
---

r27's whole sign-off (``r27_whole``) failed static IR drop on VSS alone:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1512 s
           fail drop/VSS: 2.5227 % (at most 2.4), 17.7 mV at clkbuf_6_33__f_table_clk_regs (154.926, 30.78)

r26's had passed it at 2.30%. VDD (2.20%) and ``VDD_SW`` (2.21%) passed.

Where the drop lay
------------------

Sign-off's VSS pin voltages (``build/signoff/r27_whole/ir/VSS.voltage.csv``,
627,909 pins) put every pin above 16.8 mV (2.4%) on one row, at y 30.78 um,
from x 154.39 to 156.2 um: the left end of a row that begins at the right
edge of reorder buffer 3's halo (the memory ends at 152.318, its 2 um halo
at 154.318). The BUFx12f leaf clock buffer ``clkbuf_6_33__f_table_clk_regs``
(23.4 uW at sign-off) sat on the first sites of that row. Along the row the
drop fell from 17.66 mV at the buffer to 14.70 mV at x 157.92, where the
first VSS M5 strap crosses the row, and stayed near 14.7 mV beyond it:
3 mV of the worst point lay along 3.5 um of the row's M1 and M2 rails
(0.018 um wide).

The memory grid's halo keeps the core grid's straps 2 um off each memory,
and the core grid's M5 pairs stand on a 5.4 um pitch, so a row that ends
at a halo is fed from one side only, from the first strap of its net past
the halo. On r27's grid, 12 of the 18 memory sides left their row ends 2.5
to 5.6 um from a strap of one net or both. The next points were the same
case: 16.09 mV at ``memory_clock_buffer_7`` and ``_4`` (two BUFx12f) on
the first sites right of bank 6's halo (x 99.04), 5.1 um from a VSS strap,
and 15.03 mV at the memory clock buffers below them. Elsewhere the worst pin
was a memory's own pin (16.02 mV at reorder buffer 3's ``u_ram``) and the
field between the bumps (14.77 mV at x 166.6, y 57.2).

The grid and the floorplan were r26's. r26's whole sign-off read VSS at
2.30% on that grid, and its worst VSS point was not recorded, so whether
r26's tree left those row ends free was not seen. r27's rebuilt clock tree
put strong buffers on two of them, and any high-current cell placed on
such a row end meets the same rails.

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - change
     - commit
   * - the power grid stage builds the grid, measures the distance from
       each rail of every row that ends at a memory's halo to the nearest
       M5 strap of its net, adds an M5 strap of that net beside the row
       ends wherever it is over 1.08 um (the first place 0.3 um or more
       into the rows that keeps 0.2 um from every other M5 strap), builds
       the grid again, and fails if any rail is still farther
     - ``2bdfb7e``
   * - ``rtl/scan_gate.sv``: the title comment names both uses of the
       gate (comment only; synthesis wrote the same netlist but for the
       source line attributes)
     - ``2bdfb7e``

The stage added 16 straps (VSS and ``VDD_SW``), each running the core's
height as the grid's other straps do, with via stacks to the M2 rails and
vias to the M6 straps:

.. code-block:: text

   row ends beside memories: 18; rails of a net farther than 1.08 um from its strap: 21
     right row end at x 55.458 (y 120.150 to 166.050, table): VDD_SW strap 5.574 um away, added at 55.758
     right row end at x 55.458 (y 120.150 to 166.050, table): VSS strap 5.382 um away, added at 56.094
     right row end at x 98.928 (y 120.150 to 166.050, table): VDD_SW strap 5.304 um away, added at 99.228
     right row end at x 98.928 (y 120.150 to 166.050, table): VSS strap 5.112 um away, added at 99.564
     right row end at x 125.604 (y 120.150 to 166.050, table): VSS strap 5.436 um away, added at 126.048
     left row end at x 92.826 (y 7.830 to 39.690, table): VDD_SW strap 4.914 um away, added at 92.406
     left row end at x 92.826 (y 7.830 to 39.690, table): VSS strap 5.106 um away, added at 92.070
     right row end at x 105.246 (y 7.830 to 39.690, table): VDD_SW strap 4.386 um away, added at 105.546
     right row end at x 105.246 (y 7.830 to 39.690, table): VSS strap 4.194 um away, added at 105.882
     left row end at x 113.238 (y 7.830 to 39.690, table): VDD_SW strap 3.726 um away, added at 112.818
     left row end at x 113.238 (y 7.830 to 39.690, table): VSS strap 3.918 um away, added at 112.482
     right row end at x 133.974 (y 7.830 to 39.690, table): VDD_SW strap 2.658 um away, added at 134.274
     right row end at x 133.974 (y 7.830 to 39.690, table): VSS strap 2.466 um away, added at 134.610
     left row end at x 141.912 (y 7.830 to 39.690, table): VDD_SW strap 5.400 um away, added at 141.396
     right row end at x 154.332 (y 7.830 to 39.690, table): VDD_SW strap 3.900 um away, added at 154.632
     right row end at x 154.332 (y 7.830 to 39.690, table): VSS strap 3.708 um away, added at 154.968

The lower banks' row ends take the straps chosen for the upper banks in
the same columns. The stage's own check failed on the first version of
the change, which placed a VSS strap 0.072 um from a ``VDD_SW`` strap right
of banks 3 and 7, where the grid generator left it out:

.. code-block:: text

   row end still unfed: right at x 125.604 (y 120.150 to 166.050, table), nearest strap 5.436 um
   row end still unfed: right at x 125.604 (y 48.330 to 94.230, table), nearest strap 5.436 um
   Error: pdn.tcl, 236 2 row ends beside memories lie farther than 1.08 um from a strap of each net

The IR estimate (``scripts/ir_estimate`` with ``IR_MACRO_POWER=liberty``
and ``IR_SCALE=1.0``, sign-off's macro power at the workload's scale) on
the clock tree databases: r27's read VSS 13.4 mV (1.91%) at
``memory_clock_buffer_4`` (99.5, 82.1), the row end right of bank 6; r28's
read 12.8 mV (1.83%) at ``memory_clock_buffer_10`` (171.8, 57.2), in the
field, with no row end beside a memory among the points over 11.8 mV. On
r28's global route database it read 12.9 mV (1.85%) at the same buffer.

Stages
------

.. list-table:: r28, 8 threads, every stage from synthesis at ``2bdfb7e``
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS, hold WNS at FF (ps)
   * - synthesis, floorplan, grid (with the 16 added straps), global and
       detailed placement
     - 134, 14, 65, 369, 585
     -
   * - clock tree (left pocket fed through 14 buffers: +1.4/-12.4 ps from
       the mean at the slow and fast corner)
     - 1,080
     - -0.9, -16.2
   * - first and global route (0 overflow)
     - 130, 2,003
     - +6.7, +7.1
   * - detailed route (36,897/7,065/6,136/261/15/2/2/0 markers)
     - 4,546 (35.9 GB)
     - -33.5, +2.4
   * - ECO repair (228 setup and 4 hold swaps, 89 slew misses mended, 27
       cells added or resized)
     - 524
     - +16.9, +8.6
   * - ECO route of 92 nets (attempt 1 stopped on a pin without access,
       attempt 2 988/56/28/14/2/2/0)
     - 637 + 1,724 (36.3 GB)
     -
   * - finish
     - 31
     -

Whole sign-off
--------------

``signoff run signoff/inlist_filter.toml -j 12 --record --out
build/signoff/r28_whole``, with r27's pending row still listed:

.. code-block:: text

   FAIL  ir           3 of 4 items passed, 935 s
           fail pending/drop/VSS: nothing fails under the pending row inlist_filter:ir:drop/VSS: remove the row
   SIGNOFF FAIL inlist_filter (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, levels, faults, record

Its ``ir`` items:

.. code-block:: text

   drop/VDD: 2.1999 % (at most 2.4), 15.4 mV at clkbuf_leaf_10_core_clk_regs (176.526, 160.65)
   drop/VDD_SW: 2.0791 % (at most 2.4), 14.6 mV at u_table/g_reorder[1].u_reorder_lane/u_reorder_ram/u_ram (119.418, 23.664)
   drop/VSS: 2.32 % (at most 2.4), 16.2 mV at memory_clock_buffer_10 (171.774, 57.24)

VSS's worst point moved from the row end beside reorder buffer 3 to the
field between the bumps, where the estimate had put it (16.2 mV, against
about 16.0 mV from the estimate's ratio to sign-off on r27's field
points). The row went from ``signoff/pending``, which is now empty, and
the whole sign-off ran again on the same build:

.. code-block:: text

   PASS  ir           3 of 3 items passed, 1498 s
   PASS  clocks       32 of 32 items passed, 1676 s
   SIGNOFF PASS inlist_filter: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/inlist_filter.toml -j 12 --record --out
build/signoff/r28_pass`` passes all 29 checks that apply; the N/A checks
give their reasons in ``runs/r28_pass_signoff.txt``, which holds every
console line of the verdicts. Its figures equal ``r28_whole``'s, and
``--record`` wrote them to ``runs/signoff.csv``.

.. list-table:: r27_whole and r28_pass
   :header-rows: 1

   * - figure
     - r27
     - r28
   * - setup WNS, SS / TT / FF (ps)
     - +18.3 / +145.4 / +203.2
     - +17.1 / +140.3 / +195.8
   * - hold WNS, SS / TT / FF (ps)
     - +12.9 / +13.2 / +8.2
     - +8.5 / +13.3 / +8.6
   * - port skew of ``core_clk`` (ps, at most 50)
     - 30.7
     - 31.2
   * - IR drop VDD / ``VDD_SW`` / VSS (%, at most 2.4)
     - 2.20 / 2.21 / 2.52
     - 2.20 / 2.08 / 2.32
   * - worst VSS point
     - 17.7 mV at ``clkbuf_6_33__f_table_clk_regs`` (154.9, 30.8), a row
       end beside reorder buffer 3
     - 16.2 mV at ``memory_clock_buffer_10`` (171.8, 57.2), between the
       bumps
   * - power (mW)
     - 98.2
     - 98.3
   * - placed standard cells
     - 93,578
     - 94,072
   * - cell area, cells and taps (um2)
     - 13,726
     - 13,762
   * - utilization of the L
     - 54.2%
     - 54.3%

The project's own checks (``make own-checks``) pass on r28's final
database: floorplan (utilization 54.3%), chains (24, 18 to 592 flops),
flush, scan outputs outside scan mode, SLVT (0.8%), the IR estimate (VDD
2.25%, ``VDD_SW`` 2.07%, VSS 2.12% at 1.25 times the requirements' power),
power sources, the exit criterion on both netlists and the four-state
reset. Five worst paths per mode and corner are in
``runs/r28_worst_paths.txt``; the layout is ``runs/layout_r28_final.png``.

VSS's drop at the workload's power lies 0.6 mV under its limit.
