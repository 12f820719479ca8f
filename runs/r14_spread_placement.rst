r14: placement density 0.58, the tree stage's clock fixes
==========================================================

A new pass from synthesis to the second global route at ``fcaf38a`` (the
global placement's target density 0.58 in place of 0.62; the clock tree
stage runs the ECO's clock fixes and hold guard band; the global route
stage the hold guard band) with ``flow/flow.mk`` of ``09c5e80``, which
passes the build folder to the placement stages. Run with
``make FLOW_BUILD=... global-route`` at 4 threads, beside r13's ECO; its
synthesis ran afresh (2 min 58 s).

Why
---

r13's detailed route left 2,606 markers after eight rounds, 2,138 of them
within x = 25 to 35 um, y = 35 to 50 um, the lower left corner of the
switched region beside the left pocket. Nearly all name nets of reorder lane 1
(3,852 of the markers' net references). r13's second global route used 80
to 99% of M2 to M7 in that column, with no overflow. The cells of reorder
lane 1 lie at x = 11 to 93 um, half of them left of x = 30 um, 90 um from
the lane's RAM; lanes 0 to 3 all sit left of the RAM row. Of the nets
whose pins span that box, 978 are reorder lane 1's own (819 local, 159
passing through), a handful are other units'. In 5 um bins the cells there
fill 65 to 73% of the area, with about 990 pins a bin, the highest pin
count of the design.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold FF (ps)
     - hold SS (ps)
     - time
   * - clock tree, after the clock fixes, before repair
     - -149.9
     - -23.6
     - -138.3
     - -183.1
     -
   * - clock tree, after repair
     - -1.1
     - -0.001
     - -94.7
     - -62.3
     - 27 min 40 s
   * - first route
     - -135.1
     - -30.2
     - -83.1
     - -69.6
     - 4 min 46 s
   * - second global route
     - -46.4
     - -0.75
     - -3.5
     - +12.7
     - 26 min 6 s (stage)

r13 for comparison: -94.8 ps after the tree with hold met, -68.5 ps and
-2.0 ps after the second global route. The tree's hold repair stopped at
-108.9 ps on one scan path (RSZ-0064, a replay queue's key register's scan
input) and the global route stage's repair brought it to -3.5 ps. The
clock fixes at the tree moved 5 registers to a nearer leaf and put 3
buffers ahead of early port leaves. Both routes have no overflow (1,151 mm
of wire).

The column is still there. In the global route's usage map the box at x =
25 to 32 um, y = 36 to 50 um reads 8 and 9 (tenths of capacity) as in r13.
A lower target density moves cells apart on average but does not thin out
reorder lane 1, whose own nets fill the column.

.. image:: route_usage_r14.png

The second global route's use of M2 to M7, one pixel a gcell (the stage's
``global_route_usage.ppm``, converted by ``scripts/ppm_png.py``), from green
(empty) to red (full); the notch and the macros read full. The spot at the
left end of the region's middle band, above the bottom strip, is the
column; r13's picture (``route_usage_r13.png``) has it in the same place.

Placement trial r15
-------------------

Global placement from r14's power grid with the placer's congestion taken
from the global router (``-routability_use_grt``) in place of its own
estimate, then a global route of the placed design with the route stage's
settings: the 0 to 70 x 20 to 70 um box had 969 gcells at 80% or more of
capacity, r14's placement 1,006. The placer's routability passes inflated
at most 0.4% of the cell area in either (weighted congestion 1.13 against
its target of 1.01, "could not reach target"), so its settings do not
reach the cause.

A second trial, r16, gave the placer the route stage's capacity
reservations (M2 0.35, M3 0.25, M4 0.2, M5 to M7 0.1) before placing with
the global router's congestion: it inflated up to 1.8% of the cell area and
the box still had 1,036 gcells at 80% or more (95 at 90% or more; r14 82,
r15 79). The column does not follow from the placer's density or
congestion settings.

Where the lanes are pulled
--------------------------

On r13's routed database, counting the pins of the other units on each
reorder lane's nets (nets of up to 100 pins): besides the nets that all
four lanes share (the bank results and the ingress beat, 1,558 to 1,807
pins of the other lanes, centred near (90, 27) um), each lane's nets reach
the compactor (342 to 641 pins, centred at x = 128 to 158 um), the lanes'
front ends (148 to 470, x = 126 to 146 um), the memory BIST (133 to 167)
and the bypass path (34 to 167, x = 181 to 192 um), and only 30 to 200
pins of the set banks (x = 42 to 61 um). The pull is to the right, yet the
lanes' logic sits left of the RAM row: the bottom strip of the switched
region (30 um tall) holds the RAM row at x = 97 to 155 um, the compactor to
its right and all four lanes, so the lanes take its left part, and lane 1
ends in the corner under the left pocket.

Next
----

Place the reorder lanes' logic by intent rather than by density: give the
bottom strip's contents room (the four lanes, the compactor and the RAM
row), for example by moving part of them into the band above or by a
region per lane beside its RAM. Not run yet.
