r27: the design faults mended, the left pocket fed from the clock's trunk
========================================================================

Why
---

Four faults of the RTL and of the power intent needed one new layout. A
BIST start had no place in the stream, so the first data beat after a
packet, the two beats in the ingress's buffer, or a load that arrived
before the start could be carried out on the wrong side of the run.
``scan_out[17:0]`` followed the table's chain ends whenever the table was
on. The UPF had no isolation strategy for ``u_table/scan_out``. A core reset
set the BIST fail flags while done stayed 1, so a capture in the test-data
register could mix old and new flags. r26's whole sign-off had also failed
port skew at three left-pocket registers (55.9, 59.6 and 60.7 ps at SS, TT
and FF against 50).

What changed
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - commit
   * - the ingress tags the beats ahead of a taken start; the decoder
       starts a run on ``start_due``
     - ``ebd4feb``
   * - chain ends 0 to 17 pass AND gates with ``scan_mode`` (``u_iso_scan``),
       with the UPF strategy ``iso_scan``
     - ``ebd4feb``
   * - a BIST result is posted only after done has been 0 for 64 cycles and
       the test-data register is seen holding it at 0; a waiting start
       holds it
     - ``ebd4feb``, ``b73901b``
   * - the clock tree stage feeds the left pocket's leaves from the trunk
       (``feed_pocket_leaves``, 14 buffers)
     - ``077df3d``
   * - the routed stages read the extraction into each corner's scene, and
       global route, detailed route and the ECO read the constraints after
       the parasitics
     - ``d433da4``, ``c73856d``, ``a6bec06``

The first rebuild, at ``ebd4feb``, was stopped in its detailed route when
the bench found that ``ebd4feb`` posted a waiting result on the edge where
the next run starts (fixed in ``b73901b``). Its clock tree stage had shown
the left pocket at +57.7 and +57.8 ps (``ack_pin``, ``pwr_req``) after the
mean, with no earlier leaf within reach. r27 ran every stage from synthesis
at 8 threads, the front end at ``b73901b``, the clock tree at ``061938a``
and the stages after it at ``11661b4``. Every stage's inputs equal those of
``2e230c6``, at which its whole sign-off (``r27_whole``) ran.

Stages
------

.. list-table:: r27, 8 threads
   :header-rows: 1

   * - stage
     - time (s)
     - setup WNS, hold WNS at FF (ps)
   * - synthesis, floorplan, grid, global and detailed placement
     - 120, 15, 52, 257, 554
     -
   * - clock tree (left pocket fed through 14 buffers: +57.2/+64.3 ps to
       +7.8/-6.9 ps from the mean at the slow and fast corner)
     - 1,020
     - -2.0, -7.6
   * - first and global route (0 overflow)
     - 118, 1,798
     - +16.9, +6.0
   * - detailed route (35,594/7,016/.../5 markers)
     - 4,248 (36.0 GB)
     - -58.5, -0.3
   * - ECO repair (328 setup and 12 hold swaps, 31 cells)
     - 775
     - +15.8, +8.2
   * - ECO route (attempt 1 stopped on a pin without access, attempt 2
       958/96/36/.../0)
     - 436 + 1,632 (35.9 GB)
     -
   * - finish
     - 34
     -

The detailed route lost 75 ps of setup against the global route on the
replay-queue-to-bank-address path, which the ECO's threshold swaps
recovered.

Whole sign-off
--------------

``signoff run signoff/inlist_filter.toml -j 12 --record --out
build/signoff/r27_whole``:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1512 s
           fail drop/VSS: 2.5227 % (at most 2.4), 17.7 mV at clkbuf_6_33__f_table_clk_regs (154.926, 30.78)
   FAIL  clocks       32 of 33 items passed, 1877 s
           fail pending/port_skew/*/*/core_clk: nothing fails under the pending row inlist_filter:clocks:port_skew/*/*/core_clk: remove the row
   SIGNOFF FAIL inlist_filter (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, levels, faults, record

Every other check passes. Port skew now passes (30.7 ps at most), so its
pending row went; ``clocks`` failed only because the row was still there.
VSS's drop is the new miss and is now the one pending row.

.. list-table:: r26_whole and r27_whole
   :header-rows: 1

   * - figure
     - r26
     - r27
   * - setup WNS, SS / TT / FF (ps)
     - +14.9 / +175.3 / +240.1
     - +18.3 / +145.4 / +203.2
   * - hold WNS, SS / TT / FF (ps)
     - +11.0 / +11.3 / +8.7
     - +12.9 / +13.2 / +8.2
   * - port skew of ``core_clk`` (ps, at most 50)
     - 60.7
     - 30.7
   * - IR drop VDD / ``VDD_SW`` / VSS (%, at most 2.4)
     - 2.18 / 2.06 / 2.30
     - 2.20 / 2.21 / 2.52
   * - power (mW)
     - 97.0
     - 98.2
   * - placed standard cells
     - 92,309
     - 93,578

The project's own checks (``make own-checks``) pass on r27's final
database: floorplan, chains, flush, scan outputs outside scan mode, SLVT
(1.0%), the IR estimate (VDD 2.26%, ``VDD_SW`` 2.18%, VSS 2.27% at 1.25
times the requirements' power), power sources, exit criterion on both
netlists and the four-state reset. The cause of VSS's drop was not
analysed. Five worst paths per mode and corner are in
``runs/r27_worst_paths.txt``.
