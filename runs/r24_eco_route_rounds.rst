r24: the ECO route's later rounds, and the whole sign-off of record
==================================================================

Why
---

r23's ECO (``c609d66``) met every timing and slew item in sign-off's slack
and electrical checks (``r23_timing``), but its route left four router
markers after the five rounds that the ECO route allowed: a metal spacing
and an end-of-line spacing on M4 between reorder RAM 3's pin and the row
compactor's net ``_220_`` at (154.87, 12.54) um, and two recheck markers on
``u_table/net6133`` at (169.42, 23.17) um. The router's log
(``5_4_2_eco_route.log``) shows the rounds: the first two route the whole
design again (20 and 18 minutes at 8 threads), the later ones work only
around markers and took under a minute each, and the count stood at 4 in
rounds 3 and 4. The router's checked count per round (DRT-0199) read 622,
69, 33, 4 and 4; the figures that r23's record gives (339, 17, 12, 4, 4) are
the workers' counts at the end of each round ("Completing 100%"), as are
r22's (498, 11, 3, 0; checked count 678, 42, 22, 0).

Both r22's and r23's ECO routes stopped in their first attempt on
DRT-1231 at the same scan-enable pin,
``u_table/g_bank[1].u_set_bank/sample_key[52]$_DFF_P_/SE``, on a net that
the ECO had not changed; the recipe's retry with that net unrouted routed
it. The first attempt cost 21 minutes each time.

Changes
-------

- ``6af5c71``: the ECO route allows up to 21 router rounds
  (``-droute_end_iter 20``, was 4). The later rounds use the router's
  larger tiles ("stubborn tiles"), which r23 never reached.
- ``6af5c71``: ``flow/eco_no_access.txt`` lists the pins that earlier ECO
  routes stopped on; the recipe starts the attempt list with them, so
  their nets are unrouted from the start, and the file is an input of the
  stage's hash. An attempt that finds another pin still adds it and runs
  again.
- ``c48368f``: the back-end defaults follow the runs of record
  (``BACKEND_THREADS`` 8, ``ECO_CELLS`` 1), so that a plain ``make`` and
  ``make signoff`` rebuild their databases.

Run
---

r24 is r20's flow to the detailed route (``410ab6e``), r23's ECO repair
(``c609d66``, unchanged, so not rerun: 21 cells added or resized) and the
ECO route and finish at ``6af5c71``, in r20's build folder at 8 threads.

- ECO route: one attempt, no DRT-1231 (the listed pin's net unrouted from
  the start). Rounds 0 to 4 repeat r23's exactly (622, 69, 33, 4, 4
  markers); round 5, the first with stubborn tiles, ends with 0. 49
  minutes (2,923 s), peak 36.5 GB. Wire 775,458 um.
- On the route's extraction: setup +11.8 ps at SS, hold +3.1 ps at FF and
  +2.7 ps at SS, 0 slew misses; no hold swap was needed after the route.
  Finish 57 s.

Whole sign-off, ``r24_whole``
-----------------------------

``signoff run`` with every check, from the checkout at ``c48368f``, with a
copy of ``signoff/inlist_filter.toml`` whose ``[files]`` point at r20's
build folder and which keeps the project's name, with ``--record``; 47
minutes at ``-j 7`` (beside r25's flow). Console lines are in
``r24_whole_signoff.txt``. Verdict SIGNOFF FAIL: 10 checks pass outright;
gatesim, equiv, rtl, structure, crossings, placement, macros, grid,
routing, antenna, power, DRC, LVS, corners, parasitics, slack, clocks and
electrical pass every item of their own and fail only on their pending
row ("nothing fails under the pending row: remove the row"), since those
rows stand for the committed configuration, which reads ``build/flow``;
record wrote its 23 figures to ``runs/signoff.csv``; IR is open on its
pending row.

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - setup WNS, ``func``, ``bypass``, ``mbist`` (ps)
     - +11.8
     - +154.1
     - +199.0
   * - setup WNS, ``shift`` (ps)
     - +687.2
     - +785.9
     - +841.4
   * - hold WNS, every mode (ps)
     - +2.7
     - +6.4
     - +4.3
   * - port skew of ``core_clk`` (ps, at most 50)
     - 34.3
     - 41.6
     - 44.1
   * - worst slew (ps, at most 320), 0 pins over
     - 288.3
     - 289.6
     - 303.2

Setup and hold TNS are 0 in every mode. Clock-pin slew at TT 39.3 ps
against 60. Router markers 0, opens 0, shorts 0; DRC clean on the deck's 96
drawn windows of 476 (87,480 markers in 17 rules that stock blocks also
break are not judged by sign-off); LVS: 0 opens of 94,309 nets, 0 shorts,
every port labelled. Power 126.8 mW at TT on the workload. IR at the
workload's power: VDD 1.88% (passes), ``VDD_SW`` 7.48% and VSS 4.24%
against 2.4%, both at reorder RAM 2, with the locked ``macro_mw`` added to
each macro's Liberty power (the pending row gives the figures).

Sign-off's notes, read and left as they are: one set of RC rules serves
the slow and the fast corner (wire capacitance 140.1 pF at both); paths
through the macros are estimates, since their timing views are typical
only; equivalence rests on random simulation for 116 of 42,335 compare
points; the mutant survivors are 6, 12, 16, 92 and 99, as before.

Own checks on r24's final database (``make own-checks`` at ``6af5c71``):
chain check and flush pass (24 chains, 74 s), SLVT 1.0% of 93,210
standard cells, IR estimate at 1.25 times power VDD 1.92%, ``VDD_SW``
2.12%, VSS 1.97% (all within 3%), exit criterion passes on the synthesized
and final netlists (bypass 1.0 beat/cycle), four-state reset passes,
utilization 53.1% of the L. The estimate's maps of the three rails, drawn
by ``scripts/ir_estimate`` (own solver, macros at the requirements' 3.0
and 1.5 mW, 6, 6 and 10 bump sites as its feed points for VDD,
``VDD_SW`` and VSS), are ``ir_vdd_r24.png``, ``ir_vdd_sw_r24.png`` and
``ir_vss_r24.png``. The floorplan check failed only its
``keepouts`` row (0 cells on keep-outs, listed but passing); at
``f50180b`` that item at global placement is one of its own, and the
check on r24's final database then passes whole.

r25
---

r25 runs the committed flow at ``c48368f`` from synthesis into the build
folder's ``flow/``, as ``make signoff`` does, at 8 threads. Its stage logs
from the floorplan to the ECO repair equal r20's and r23's line for line
once run times and memory figures are left out (global placement also
differs in one progress line that only names the mode), and its ECO route
took the same six rounds (622, 69, 33, 4, 4, 0 markers). The final DEF and
netlist are byte for byte r24's, and the GDS differs only in the date
fields of its library and cell headers (1,548 bytes, all in BGNLIB and
BGNSTR records).

.. list-table::
   :header-rows: 1

   * - stage
     - r20 (s)
     - r25 (s)
   * - global placement
     - 666
     - 464
   * - detailed placement
     - 997
     - 804
   * - clock tree
     - 2,186
     - 1,503
   * - global route
     - 3,573
     - 2,309
   * - detailed route
     - 9,306
     - 5,480
   * - ECO repair, ECO route
     - 772, 3,325 (r23, after a failed attempt of 1,260)
     - 578, 2,479

The whole sign-off of the committed configuration, ``r25_whole`` (from the
checkout at ``c8f3d1b``, with the pending rows of the checks that passed in
``r24_whole`` removed; 42 minutes at ``-j 12``; console lines in
``r25_whole_signoff.txt``), ends SIGNOFF OPEN: 28 checks pass, IR is open
on its pending row with r24's figures, and frozen, antenna, rebuilt,
levels and faults do not apply. Record passes: every one of the 23 figures
equals r24's in ``signoff.csv``. Mutants, now with the power and isolation
bench: 29 of 30 and 18 of 20 caught (survivors 6, 92, 99); coverage 99.2%
of lines and 98.4% of branches.

Own checks on r25's final database: ``make own-checks`` at ``c48368f``
passed every check but the floorplan check, which failed only its old
``keepouts`` row; the floorplan check at ``c8f3d1b`` passes whole (0 cells
on keep-outs).

.. image:: layout_r24_final.png
