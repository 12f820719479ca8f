r22 and r23: slew repair on the extraction, and VDD on the strips' bumps
=======================================================================

Why
---

r20's whole sign-off (``r20_whole``) failed electrical and IR. Electrical
found 7 slew misses at SS, 6 at TT and 22 at FF, all on the detailed
route's extraction. The flow's ECO session reads the same extraction and
agrees with sign-off at SS (``u_bypass_path/u_compactor/_579_/A1`` 331.61
ps in both), but not at FF: sign-off reads each corner in a session of its
own and gives that pin 343.0 ps, where the ECO's fast scene, loaded beside
the slow one, gives 312.2 ps. An OpenSTA session with the FF Liberty alone
and sign-off's FF parasitics reproduces 343.0 ps. In that two-scene session
OpenSTA warns that the FF Liberty (dated 250407) has timing groups that the
SS Liberty (211120) lacks (STA-1111), so its fast scene is not sign-off's
FF. The 15 scan enables over the limit at FF read 305 to 312 ps at SS.

The ECO's cell path could not reach them either. ``repair_design`` runs
without estimated parasitics there (EST-0027), so it times nets without
wires: on r20's routed database, with a 10% slew margin, it found 21 of
the nets and left 85 of 123 pins over 288 ps. Those lie on long nets from
strong drivers (the set banks' scan-enable buffers, ``BUFx24`` with 78 to
84 loads) and on weak drivers of long wires (``SDFHx1``, ``INVx1``,
``NOR2x1``).

IR: sign-off's worst VDD point was a clock buffer in the bottom strip at
(108.4, 7.3) um, 3.48% at the workload's power. The bump sites on that strip
fed ``VDD_SW``, so the strip's VDD ran along one 1.6 um M8 strap between the
left and the egress pockets.

Changes
-------

- ``df68c63``, ``e820045`` (the ECO stage only; its flow scripts differ
  from ``410ab6e`` in ``eco.tcl``): the ECO counts pins within 10% of the
  slew limit as misses. Its cell path runs ``repair_design`` with a 10%
  slew margin and then its own repair on the extraction: each net with a
  pin over 288 ps gets a stronger driver of the same kind where the
  driver's own slew is over 70% of that, else, with four loads or more, a
  buffer at the middle of the farther half of its loads; up to three
  rounds, timed again after each. A second legalization places only the
  hold buffers of a hold repair.
- ``5a0746d``: the IR estimate gives a bump site to VDD or VSS where most of
  its pad's area in the core lies over always-on boxes, as the plan's bump
  rule says of sites over the always-on area. That moves (50, 0), (150, 0)
  and (250, 100) from ``VDD_SW`` to VDD. The geometry is unchanged, since
  the strips already carry VDD pieces of M9 under those pads, so only
  sign-off's feed points change. On r20's final database at 1.25 times
  power: VDD 3.53% to 1.92%, ``VDD_SW`` 1.83% to 2.12%, VSS 1.97%.
- ``4c093c8``: the ECO route's retry after DRT-1231 read GNU time's file,
  whose first line after a failed run is the exit status, and stopped
  there (in r13e too).

The run is ``r22``: r20's floorplan to detailed route (``410ab6e``), the
ECO and finish at ``e820045``, 8 threads, ``ECO_CELLS=1``, in r20's build
folder. ``r21`` was the same with ``repair_design`` alone (``df68c63``):
it left 88 pins within 10%, and 3 misses on ``scan_out`` ports, since it
set the design's limit back to 320 ps after each count, which bound the
ports too (``e820045`` raises it out of reach instead); it was stopped in
its route. The trial ``t24`` ran the repair on the extraction alone on
r20's final database: 123 pins over 288 ps on 21 nets, 17 drivers made
stronger and 4 nets split, none left on its own view.

ECO
---

Console lines of the ECO stage (``5_4_1_eco_repair.log``):

.. code-block:: text

   after the swaps: setup 11.8 ps, hold 3.1 ps at FF and 2.7 ps at SS, 7 slew misses (123 within 10%), port clocks within 34.4 ps of the mean: cells to add
   [INFO RSZ-0034] Found 21 slew violations.
   [INFO RSZ-0038] Inserted 19 buffers in 20 nets.
   after repair_design: 0 slew misses, 85 within 10%
   slew round 1: 85 pins over 288 ps on 8 nets, 5 drivers made stronger, 3 nets split
   slew round 2: 0 pins over 288 ps on 0 nets, 0 drivers made stronger, 0 nets split
   cells added or resized by the ECO: 28
   nets to reroute: 57

The legalization, with every unchanged cell locked, placed its cells at
once (largest move 9.0 um), and no hold repair or second legalization was
needed. The ECO route's first attempt stopped 12 minutes into its first
round on DRT-1231 at ``u_table/g_bank[1].u_set_bank/sample_key[52]$_DFF_P_/SE``,
a scan enable on one of the split nets; the recipe's retry then stopped on
its own time-file read (fixed in ``4c093c8``), and the second attempt, with
that pin's net unrouted, was started by hand as the retry runs it. It routed
in four rounds (498, 11, 3, 0 markers) in 58 minutes at 8 threads, 35 GB.
On its extraction: setup +11.8 ps, hold -3.0 ps at FF, 5 slew misses.

Sign-off
--------

``r22_whole`` (every check, 60 min at ``-j 10``, run from the checkout with
the configuration pointed at the run's build; console lines in
``r22_whole_signoff.txt``): SIGNOFF FAIL, 25 checks pass, lock among them.

.. list-table::
   :header-rows: 1

   * - item
     - r22
     - r20
   * - setup, SS / TT / FF
     - +11.8 / +154.4 / +198.8 ps
     - +11.8 / +154.1 / +199.4 ps
   * - hold, SS / TT / FF
     - +2.7 / +2.8 / -2.8 ps
     - +2.7 / +6.4 / +4.3 ps
   * - port skew, worst corner
     - 44.1 ps
     - 44.1 ps
   * - slew misses, SS / TT / FF
     - 5 / 5 / 6
     - 7 / 6 / 22
   * - IR VDD / VDD_SW / VSS
     - 1.88 / 7.48 / 4.24%
     - 3.48 / 5.93 / 4.24%
   * - router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

- Hold at FF misses by 2.84 ps at one endpoint in every mode, the shift
  path from ``u_table/u_loader/read_valid[1]`` to ``c0[26]/SI``. It met
  before the ECO's route; the route moved wires beside the nets that it
  routed again. ``c609d66`` swaps flavours for hold once more on the ECO
  route's own extraction, which needs no new wire.
- The slew misses are 5 loads (6 at FF) of one net in the bypass path's
  compactor: 60 loads behind a ``BUFx16f`` repeater, 325.9 ps at SS and
  338.9 ps at FF. ``repair_design`` had rebuffered that net first and timed
  its new nets without wires, so the repair on the extraction, which came
  second, saw it as met. ``1d0280c`` runs the repair on the extraction
  first. The 15 scan enables and set bank 7's ``_353_`` now pass.
- IR: VDD passes at 1.88% (its worst point at the top of the notch's left
  strip). ``VDD_SW`` got worse, 5.93% to 7.48% at reorder RAM 2, which lost
  the ``VDD_SW`` bump at (150, 0); both it and VSS are read with the
  locked ``macro_mw`` added to each macro's own Liberty power, so sign-off
  counts 5.9 mW per set bank and 7.1 mW per reorder buffer where the
  requirements count 3.0 and 1.5 (a pending item). The own estimate with
  the requirements' figures reads ``VDD_SW`` 2.12% and VSS 1.97% at 1.25
  times power.

Own checks on r22's final database (``make own-checks`` from the run's
snapshot): chain check and flush pass (24 chains, 115 s), SLVT 1.0% of
93,228 standard cells, utilization 53.1% of the L (cells and taps
13,865 um2), the IR estimate passes (VDD 1.92%, ``VDD_SW`` 2.12%, VSS 1.97%
at 1.25 times power), the exit criterion passes on the synthesized and the
final netlists (bypass 1.0 beat per cycle), four-state reset passes, and
the floorplan check passes all items but ``keepouts``, as on r20.

Not checked: the ECO's own view after its repairs times every new net
without wires (the second slew round reads 0 pins for that reason), so
only the route's extraction and sign-off judge them.

r23
---

r23 reruns the ECO on r20's routed database at ``c609d66``: the repair on
the extraction ahead of ``repair_design``, and hold swaps after the ECO's
route. The repair found 123 pins over 288 ps on 21 nets, made 17 drivers
stronger and split 4 nets (the bypass compactor's among them), which left
none on its own view; ``repair_design`` then found nothing. 21 cells were
added or resized and legalized at once (largest move 1.7 um), and 68 nets
were routed again. The route's first attempt stopped on DRT-1231 at the
same scan enable as r22's, and the recipe's retry (now working) routed
again with that net unrouted: five rounds (339, 17, 12, 4, 4 markers), 55
minutes at 8 threads, 36.5 GB. On its extraction: setup +11.8 ps, hold
+3.1 ps at FF and +2.7 ps at SS (no hold swap needed), 0 slew misses.

Four router markers are left, so r23 is no sign-off candidate: a metal
spacing and an end-of-line spacing on M4 between reorder RAM 3's pin and
the row compactor's net ``_220_`` (whose driver the repair made stronger),
at (154.87, 12.54) um, and two recheck markers on ``u_table/net6133`` at
(169.42, 23.17) um on M2 and M3. The ECO route allows four rounds after
the first; it stopped with the four.

Sign-off's slack and electrical checks alone on r23 (``r23_timing``, 21
min at ``-j 12``; console lines in ``r23_timing_signoff.txt``) pass every
item in all four modes at SS, TT and FF: setup +11.8 ps at SS, hold +2.7 ps
at SS, +6.4 ps at TT and +4.3 ps at FF, 0 slew misses (worst 303.2 ps at
FF, a replay queue's scan enable). Each check fails only on its pending
row. Routing, DRC, LVS, IR and the rest were not run on r23.

.. image:: layout_r22_final.png
