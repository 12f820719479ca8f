Implementation plan
===================

``inlist_filter`` decides for every 64-bit value of a column page whether it
is in a list of up to 1,024 constants, and passes the selected values on in
row order. One filter sits in each of the 16 column-scan engines of the
analytics accelerator, between the page decoder and the next predicate stage.
The set table and everything that works on it lie in a switched supply
(``VDD_SW``), so that you can power the table down and still stream rows
through the always-on bypass. The block is implemented flat, as one level, in
ASAP7 at 1.0 GHz.

This page is the specification of the implementation: units, pipeline,
memories, clocks, modes, power, floorplan and the budgets behind them. What
is seen at the ports is specified in :doc:`interface`. How the replay and
ordering rules were model-checked is in :doc:`protocol_model`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - unit (module)
     - domain
     - contents
   * - ``ingress``
     - AON
     - pin registers, two-entry skid behind the registered ``s_axis_tready``,
       beat numbering, credit counters, split between bypass, table and
       configuration
   * - ``config_decoder``
     - AON
     - opcode, mode, list state, drain, power requests, load forwarding,
       BIST sequencing
   * - ``bypass_path``
     - AON
     - compaction of valid rows, bitmap and unfiltered flag at one beat per
       cycle
   * - ``egress``
     - AON
     - merge of bypass, table and status beats, output register enabled by
       ``m_axis_tready``, two-entry skid behind it
   * - ``power_sequencer``
     - AON
     - four-phase handshake, isolation enable, table reset, table clock gate
       enable, power fault
   * - ``tap_register``
     - AON, ``tck``
     - 16-bit test-data register, capture and shift on the rising edge,
       update on the falling edge
   * - ``bist_control``
     - AON
     - start edge detector, always-on done and fail registers
   * - ``lane_frontend`` (4)
     - table
     - lane queue, both H3 hashes and the c0 compare in one stage
   * - ``replay_queue`` (8)
     - table
     - one per lane and sub-table, ``REPLAY_ENTRIES/2`` entries
   * - ``bank_arbiter`` (8)
     - table
     - replay heads first, then new requests, round-robin by lane, and the
       input mux
   * - ``set_bank`` (8)
     - table
     - ``bank_sram``, the second key and tag register, the compare
   * - ``reorder_lane`` (4)
     - table
     - ``reorder_ram`` and the result flags of each slot
   * - ``table_compactor``
     - table
     - in-order retire and packing
   * - ``loader``
     - table
     - seed expansion, c0, table clear, duplicate check, cuckoo insert,
       status
   * - ``mbist``
     - table
     - March C- over all 12 macros, per-macro compare

The switched domain is the single instance ``u_table`` of ``table_domain``.
Everything else is always-on.

Pipeline
--------

A data row moves one stage a cycle:

1. The ingress captures the beat at the pins and numbers it. The beat is
   sent to the table only when fewer than 64 beats are inside and each lane
   with a valid row has a lane-queue credit.
2. Each valid row is written into its lane's reorder buffer at the beat's
   slot and pushed into its lane queue. The slot records which rows are valid,
   so invalid rows are done from the start.
3. The lane front end computes both 10-bit hashes (bank in bits 9:8, slot in
   bits 7:0) and compares the key with c0.
4. The lane issues its two requests when both its replay queues have room.
   Each bank's arbiter grants one requester, replay heads first. A loser is
   written into its replay queue in the same cycle.
5. The bank's input register drives the SRAM. On the edge at which the SRAM
   samples the address, key and tag move into a second register, and in the
   read cycle the read data is compared with that key.
6. Hit and tag return, registered, to the lane's result flags.
7. When all rows of the oldest slot have both results, the compactor reads the
   four values, packs the selected ones and offers the beat to the egress.

Sizing
------

The lane queue holds 8 entries, which covers the credit loop from a pop in
the table to a new beat at the lane (about six cycles), so that one beat per
cycle can enter. The replay queues hold ``REPLAY_ENTRIES/2`` entries each, and
``REPLAY_ENTRIES`` is chosen at the first synthesis to come nearest 50,000
placed cells. The chosen value and the cell counts by unit are recorded in
``runs/``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 1.0 ns
     - one tree: a free-running always-on branch, and the table branch behind
       the always-on clock gate that the sequencer enables. Inside the table
       further gates cover the H3 matrices and c0.
   * - ``tck``
     - 20 ns
     - the test-data register only
   * - both, shift
     - 10 ns
     - scan shift at 100 MHz, chains kept within one clock and one domain

Every clock gate is an ``ICGx1_ASAP7_75t_R`` whose test enable is
``scan_mode``. The crossings between ``tck`` and ``core_clk`` are the BIST
start (two-register synchronizer into ``core_clk``), done and table-powered
(two-register synchronizers into ``tck``), the 12 fail flags (qualified by
the synchronized done) and that synchronized done back into ``core_clk``
(two-register synchronizer), which the fail flags wait for. Each is bounded by
``set_max_delay`` of 1 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - mode
     - conditions
   * - ``func``
     - ``scan_mode`` and ``scan_en`` at 0, table powered, both clocks at
       their functional periods
   * - ``bypass``
     - as ``func`` with ``VDD_SW`` off: the table's outputs are held by the
       clamps, so only always-on paths are timed
   * - ``mbist``
     - as ``func``, with the BIST paths from ``mbist`` to the macros and
       back live
   * - ``shift``
     - ``scan_mode`` and ``scan_en`` at 1, both clocks at 10 ns

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers. The
ingress has 350 ps outside the block, so 620 ps remain for the pin and the
path into the first register after 30 ps of uncertainty. The egress leaves
550 ps for the clock-to-output of its register and the wire to the pin.
``pwr_req`` and ``pwr_ack`` have 450 ps inside the block, and the TAP
segment 12 ns of its 20 ns period.

Every port register, the scan chains' first and last flops among them, is
clocked within 50 ps of that mean at each corner. The tree builder
balances the always-on tree against the gated table branch as a whole, so
after the tree the flow delays the leaves of port registers that are more
than 40 ps early with clock buffers ahead of them, and moves each port
register more than 35 ps late to an earlier leaf of its own tree within
40 um (``flow/scripts/backend.tcl``). Before r19 the chains' ends did not
count, and r18's latest port register, the end of switched chain 7 in set
bank 1, was 64.1 ps late at sign-off.

Two paths inside the table are one cycle by design and set the floorplan:

* The bank compare runs from the SRAM clock to its read data (218 ps in the
  typical view, 240 ps with the 10% derate that a typical-only view takes),
  through a 64-bit equality (about seven gate levels, roughly 200 ps at the
  slow corner) into the hit register. With 30 ps of uncertainty and about
  20 ps of setup this leaves about 500 ps if the SRAM clock is not late, and
  the macro clock pins are placed on an earlier tap of the tree to spend
  part of it on the 50 ps input hold of the macro.
* The grant loop runs from the replay-head and new-request registers of a
  lane to a bank's arbiter and back to the lane's queue update. It crosses the
  corner of the L twice. With about 300 ps of arbitration and queue-update
  logic, the remaining 650 ps allow roughly 150 um of buffered wire each way
  on M6 and M7.

Two sources are timed over two cycles as held data. The loader's two hash
matrices (1,280 registers) feed the hash units of all four lanes, and r10
routed those nets round the lanes at up to 2.1 ns at SS. The first-constant
register ``c0`` (64 registers) feeds each lane's comparison of its head key
with ``c0``, which sets the lane's bank selects and ``c0_match``; it was r13's
worst path after detailed routing (-191.6 ps at SS). The matrices change only
in the first 64 cycles of a load and ``c0`` only in its first step, and
lookups never run during a load (interface specification, Bank conflicts
and ordering), so a lane never takes a request in the cycle after a matrix
bit or a ``c0`` bit changed. ``constraints/held_data.sdc`` gives the paths
from the matrices and ``c0`` into the lanes' request registers (bank
selects, addresses and ``c0_match``) two cycles for setup and keeps hold on
the launching edge. The loader's own hash, its own comparisons with ``c0``
and the matrices' shift path stay single-cycle.
``tests/held_data/held_data_check.sv`` holds the condition:
``scripts/held_data_check`` (in ``make test``) builds the testbench with it
bound into the table domain and runs every bench run, and it fails a run
when a lane takes a request fewer than two edges after a matrix bit or a
``c0`` bit changed. Over the eleven runs the closest request came 364 edges
after a change (``test=filter``, RTL of ``7039352``); run with a bound of
400 the same check fails that run. It runs on the RTL only; the testbench
that sign-off runs stays outside the design, as its design check requires.

Power
-----

Two supplies share VSS: ``VDD`` for ``PD_AON`` and ``VDD_SW`` for
``PD_TABLE``. The sequence is given in :doc:`interface`. The clamps are plain
AND and OR cells in the always-on area, driven by registered copies of the
isolation enable, one in each pocket.

The static test inputs ``scan_en`` and ``scan_mode`` reach both domains:
``scan_en`` the scan enable of every flop, ``scan_mode`` the clock gates'
test enables, the clamps and the sequencer. Each has a port buffer in the
always-on area, and its loads in the switched domain hang on a buffer of
that domain, so that timing repair builds one tree in each domain (since
r19). A buffer with loads in both domains belongs to the always-on one and
can stand only in its pockets and strips: in r18 such buffers in the left
pocket drove loads 150 um away inside the region, and ``scan_mode``, which
the functional constraints hold by case analysis and so had no port
buffer, drove eight pins across 264 um from its pin; 130 of r18's 150 slew
misses at sign-off lay on those two trees. Every sign-off mode holds both
inputs constant, and a constant net is no repair target: r19 still left
``scan_mode``'s clamp gates at 396 ps against 320. From r20 the
implementation stages leave both free (setup from them untimed, hold
timed), so that repair sees their trees.

The static drop must stay within 3% on each rail at 1.25 times the power of
the sustained workload, with every bank reading each cycle (3.0 mW per set
bank, 1.5 mW per reorder buffer). Because the drop is linear in current, the
limit at the workload's own power is 3% / 1.25 = 2.4%, which is the figure
that sign-off checks.

Bumps stand on a 50 um grid from the block origin. Each bump's 16 um pad
lands on the M9 straps of its net that it overlaps, over the whole overlap,
and sign-off's power sources are 1.6 um feed points that tile each such
overlap. The pockets' sites feed VDD. The site columns over the reorder
buffers' row feed ``VDD_SW`` in the row above it and VSS on the bottom
strip below it. Every other site feeds a supply or VSS in a checkerboard,
VSS where its grid indices add up to an even number. The supply is VDD where
most of the pad's area in the core lies over the always-on pockets and
strips, which holds for the bottom strip's sites and the one on the strip
along the notch's bottom edge, and ``VDD_SW`` elsewhere. Up to r20 the
strips' sites fed ``VDD_SW``, so the bottom strip's VDD ran along one
1.6 um M8 strap between the left and egress pockets, and sign-off's worst
VDD point was a clock buffer in that strip at (108.4, 7.3) um, 3.48% at the
workload's power.

The grid is M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
5.4 um (10.8 um up to r25), and the shared M8 and M9 mesh of 1.6 um straps
on 2.7 um slots. The core grid keeps 2 um off each memory, so a row that
ends at a memory's halo takes an added M5 strap of each net within 1.08 um
of its rails wherever the 5.4 um pitch leaves one farther (from r28). Over
each memory, a grid of its own takes the current up from the memory's M4
pins through M5 straps at 1.08 um and M6 straps at 2.7 um. Up to r25
only the core grid's straps crossed a memory (one ``VDD_SW`` M5 strap over
a reorder buffer), and with one feed point at the
middle of each strap under a pad, sign-off read 41.5 mV (5.94%) of
``VDD_SW`` drop at reorder buffer 2 on r25's database with the kit's
macro power. The IR estimate, fed in the same way, read 41.7 mV there, of
which 17 to 20 mV lay between the feed points and the cells under bump
(100, 50), 11 mV between the cells beside the buffer and the buffer, and
the rest across the mesh. ``runs/r26_closure.rst`` gives the analysis.

.. list-table:: Bump sites from r26 (x, y in um from the block origin)
   :header-rows: 1

   * - net
     - sites
   * - VDD
     - (0, 50), (50, 0), (200, 0), (200, 100), (250, 0), (250, 100)
   * - ``VDD_SW``
     - (0, 150), (50, 100), (100, 50), (100, 150), (150, 50), (150, 100),
       (200, 50)
   * - VSS
     - (0, 0), (0, 100), (50, 50), (50, 150), (100, 0), (100, 100),
       (150, 0), (150, 150), (250, 50)

Floorplan
---------

The outline is an L: the bounding box is about 1.6:1, and the upper-right
notch (a third of the width, 40% of the height) is left empty for the page
decoder. The L-shaped core is sized for 54% utilization of the routed design,
counting cells, taps and macros. OpenROAD takes only a rectangular die, so
the die is the bounding box with a full placement and routing blockage over
the notch, and the hand-off LEF describes the L. This is the plan's first
fallback; the second was not needed. The switched region ``PD_TABLE`` is
one region of six rectangles, the L less the always-on pockets and strips,
which the detailed placer honours box by box. Two tools take the region
only in part, and the flow works around each:

* The power-grid generator takes one rectangle per voltage area and claims
  every row that touches it, so the grid is built with the switched domain
  as the core domain and each always-on box as an area of its own.
* The global placer fences a region by its bounding box, which for the L is
  the whole core, so it put a sixth of the switched cells into the
  always-on pockets, strips and notch. Since r18 the placement stage places
  the switched cells a second time with the always-on cells held and the
  parts of the bounding box outside the switched region blocked; the few
  cells still outside their domain (157 in trial t22, against 9,738) move
  to the nearest bin of their domain's rows that has room, before detailed
  placement legalizes them. Before r18 that move, for all of them, piled
  them up beside the left pocket, where r13's detailed route left most of
  its markers.

The floorplan script places the regions and macros from the data flow:

* Ingress pocket at the notch's inner corner and strips along both inner
  edges of the notch, with the ingress pins. The pins are spread evenly
  along the edges, and the power stage moves each pin that comes within
  0.15 um of a strap on its layer by whole tracks along its edge (since
  r19; r18's detailed route left 10 of its 11 markers at four ingress pins
  0.056 um above the end of an M5 VDD strap). The strip along the notch's
  left edge, 6.48 um wide, is too narrow for the upper mesh's VDD pieces, so
  up to r19 its VDD ran up a single 0.544 um M7 strap from the ingress
  pocket, and the IR estimate's worst VDD point was its top end (4.40% at
  1.25 times power on r19's final database). From r20 it takes a VDD and
  VSS pair of M9 straps centred on it along the whole core, which joins its
  M8 stubs to VDD's M8 straps through the ingress pocket and along the
  bottom edge.
* Egress pocket on the bottom edge below the notch, with the egress pins.
* Left pocket with the TAP and power pins, the test-data register and the
  sequencer.
* Sub-table 0's four banks in a row along the top of the upper leg, and
  sub-table 1's four banks in a row in the lower leg left of the notch
  corner, each group as facing pairs around a shared pin channel, with the
  arbiters and replay queues between the rows.
* The four reorder buffers, as two facing pairs around 12 um pin channels,
  on the bottom strip of the lower leg, centred under the right edge of
  sub-table 1's group. The first floorplan put them below the notch,
  between the lanes and the egress pocket; the placer put their logic in
  the lower leg below sub-table 1 in every run (r07, r10, r11), 100 um from
  the RAMs, and in r11 their interfaces crowded the column between the
  ingress pocket and the RAM row (2,386 overflow in the first route). The
  row now sits beside that logic (from r12).

.. list-table:: Floorplan as built (from run r26)
   :header-rows: 1
   :widths: 40 60

   * - item
     - value
   * - die (bounding box)
     - 266.00 x 167.40 um (44,529 um2), 1.59:1; the L-shaped core is
       37,827 um2
   * - notch
     - from (177.34, 100.44) um to the upper-right corner, a third of the
       width and 40% of the height
   * - bump sites of the always-on pockets
     - left (0, 50), egress (200, 0), ingress (200, 100) um, on the 50 um
       grid from the block origin
   * - always-on strips
     - 6.48 um wide, along the bottom and right edges and both inner edges
       of the notch
   * - utilization
     - 51.5% of the L-shaped core after global placement, cells, taps and
       macros (r26)

The first outline (275.67 x 172.26 um) was sized from the first synthesis,
allowing 24% cell-area growth. The one frozen with the RTL (270.54 x
167.40 um) was sized from r10's routed design and ended at 53.1% of the L in
r20 to r25. From r26 the outline is sized from r25's routed design (cells
and taps 13,864 um2, macros 6,554 um2) for 54%, which needs an L of
37,811 um2. The height is the smallest that keeps the notch's lower edge at
or above 100 um, so that the ingress pocket's site at (200, 100) um stays
below the notch, and the width of 266.00 um then gives 54.0%. The egress
pocket's site is the bottom site nearest the middle below the notch, at
x = 200 um (250 um before r26).
