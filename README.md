# inlist_filter

`inlist_filter` is an IN-list membership filter for the column-scan engines of
an analytics accelerator. It takes four 64-bit values a cycle on a 256-bit
AXI4-Stream, looks each one up in a two-way cuckoo table of up to 1,024
constants held in eight SRAM banks, and passes the selected values on,
packed in row order, with a selection bitmap. The set table lies in a
switched supply domain (`VDD_SW`) that can be powered off while rows stream
through the always-on bypass. It is built in ASAP7 for 1.0 GHz, flat, with
12 SRAM macros.

![Placement of run r20](runs/placement_r20.png)

The picture shows run r20 after detailed placement on the frozen outline,
drawn by `scripts/placement_png.py` from the database: the L-shaped outline
with the page decoder's notch at the upper right (grey), sub-table 0's banks
along the top and sub-table 1's in the lower leg, the four reorder buffers
on the bottom strip beside their logic, the ingress pocket at the notch
corner, and the cells coloured by unit: lanes blue, loader purple, set banks
orange, replay queues pink, reorder lanes teal, compactor green, always-on
cells red. Black outlines are the switched region `PD_TABLE`; since
`6fd59e5` the switched cells are placed inside it by the placer itself
(`runs/r18_region_placement.rst`). r22 and r24 share this placement;
r24's final layout is `runs/layout_r24_final.png`, its record
`runs/r24_eco_route_rounds.rst`.

## Status

The design is **not signed off**: the whole sign-off of the committed
configuration ends SIGNOFF OPEN, with IR the one open check. Figures below
name the run and the commit they come from.

**RTL freeze.** The RTL is frozen as of commit `7039352` (the files under
`rtl/` have not changed since), declared at `69621dd` together with the
outline. From here an RTL change needs a reason from a report, a review or a
failing test. r10's worst paths, from the loader's hash matrices into the
four lanes, and r13's, from its first-constant register `c0` into the
lanes' bank selects, called for no RTL change: the matrices and `c0`
change only while a load runs and lookups never run then, so those paths
are timed over two cycles as held data (`constraints/held_data.sdc`),
held by an assertion bound into the RTL on every bench run
(`scripts/held_data_check`, see Verification gaps). The outline is
270.54 x 167.40 um (45,288 um2 bounding box, L of 38,477 um2), sized from
r10's routed areas to 53.3% (`flow/scripts/floorplan.tcl`).

Closed: the RTL, its specification, the protocol models, the reference
model and the testbench pass; scan is inserted (24 chains). `make signoff`'s
stages rebuilt `build/flow` from synthesis with the committed flow at
`c48368f` (run r25, 8 threads), and its final DEF and netlist are byte for
byte those of r24 (the GDS differs only in the date fields of its library
and cell headers). The whole sign-off of the committed configuration on it
(`signoff run signoff/inlist_filter.toml`, every check, from the checkout
at `c8f3d1b`; run `r25_whole`, 42 min at `-j 12`, console lines in
`runs/r25_whole_signoff.txt`, record `runs/r24_eco_route_rounds.rst`) ends
SIGNOFF OPEN: 28 checks pass, IR is open on its pending row, and frozen,
antenna, rebuilt, levels and faults do not apply. The passing checks are
lock, design, bench, coverage, mutants, size, structure, equivalence, RTL
comparison, gate-level simulation, crossings, placement, macros, grid,
routing, power, DRC, LVS, corners, parasitics, slack, clocks, electrical,
constraints, exceptions, SDC, goals and record (every figure equal to
`runs/signoff.csv`, which `r24_whole` wrote). Setup passes in all four
modes: +11.8 ps at SS, +154.1 ps at TT, +199.0 ps at FF, TNS 0; hold +2.7
ps at SS, +6.4 ps at TT, +4.3 ps at FF; port skew 44.1 ps against 50;
clock-pin slew 39.3 ps at TT against 60; no slew miss (worst 303.2 ps at FF
against 320). The router left no marker, and DRC and LVS are clean. VDD's
static drop passes at 1.88%. Mutants with the power and isolation bench:
29 of 30 and 18 of 20 caught. On r25's final database `make own-checks`
at `c48368f` passed every check but the floorplan check's old `keepouts`
row, and the floorplan check at `c8f3d1b` passes whole.

Open:

* ir (`r25_whole`, at the workload's power): `VDD_SW` 7.48% and VSS 4.24%
  (at reorder RAM 2) against 2.4%. The locked `[power] macro_mw` adds the
  requirements' 3.0 and 1.5 mW to each macro's own Liberty power, so
  sign-off counts 5.9 and 7.1 mW per macro; that limit misstates the
  requirements and stays a pending item. The own estimate at 1.25 times
  power, with the requirements' figures, passes every rail on r25's final
  database: VDD 1.92%, `VDD_SW` 2.12%, VSS 1.97%.
* utilization: 53.1% of the L against the 54% the outline was sized for
  (DR14); the outline was not changed, since that reruns the whole flow.
* The exit criterion leaves out `scan_out[23:18]`, and the global
  placement's keep-out item misses before legalization (see Verification
  gaps).

**Run r24** (`runs/r24_eco_route_rounds.rst`) routes r23's ECO again with
up to 21 router rounds, where r23 allowed five and stopped with four
markers; the later rounds work only around markers and took under a
minute each. Rounds 0 to 4 repeat r23's exactly (622, 69, 33, 4 and 4
markers by the router's own check), and round 5, the first with the
router's stubborn-tile strategy, ends with 0. The pin on which r22's and
r23's ECO routes first stopped (DRT-1231) is listed in
`flow/eco_no_access.txt`, and its net is unrouted from the start, which
saved the 21-minute first attempt: the route took 49 min at 8 threads,
36.5 GB. On the flow's extraction: setup +11.8 ps, hold +3.1 ps at FF, 0
slew misses. Own checks on r24's final database: chain check and flush
pass (24 chains), SLVT 1.0% of 93,210 standard cells, utilization 53.1%
of the L (cells and taps 13,864 um2), the IR estimate passes, the exit
criterion passes on the synthesized and final netlists, four-state reset
passes; the floorplan check failed only its `keepouts` row, which since
`f50180b` is an item of the global placement's check alone, so that the
check on r24's final database passes whole.

The back-end defaults are now 8 threads and `ECO_CELLS=1`, as in every run
of record (`c48368f`): before that, a plain `make signoff` would have run
the back end at 4 threads and without the ECO's cells, which is not the
flow that r20 to r24 ran.

**Run r22.** r22 takes r20's last slew and VDD misses
(`runs/r22_eco_slew_bumps.rst`). Sign-off reads the fast corner in a
session of its own, and its slews there came out up to 10% above the flow's
two-corner session (OpenSTA warns that the FF and SS Liberty differ in
their timing groups), so the ECO now counts pins within 10% of the slew
limit and repairs them. `repair_design` times the nets it builds without
wires and on r20's routed database left 85 of 123 such pins, so the ECO
repairs on the extraction itself: a stronger driver of the same kind where
the driver's slew is high, else a buffer for the farther half of a long
net's loads. The bump sites over the always-on strips (bottom edge and the
notch's bottom edge) now feed VDD, as the plan's rule for sites over the
always-on area says; the strips already carried VDD pieces of M9 under
those pads, so only sign-off's feed points changed. r22's ECO added or
resized 28 cells, legalized them at once with every other cell locked,
and routed 57 nets again in four rounds (58 min at 8 threads, 35 GB).
Own checks on r22's final database: chain check and flush pass (24
chains), SLVT 1.0% of 93,228 standard cells, utilization 53.1% of the L
(cells and taps 13,865 um2), the IR estimate passes, the exit criterion
passes on the synthesized and final netlists, four-state reset passes, and
the floorplan check passes all items but `keepouts` (as on r20).

**Run r23** (`runs/r22_eco_slew_bumps.rst`) reran the ECO on the same
routed database at `c609d66`, with the repair on the extraction ahead of
`repair_design` and hold swaps after the ECO's route: 17 stronger drivers
and 4 split nets, 68 nets routed again (55 min, 36.5 GB, after a first
attempt that stopped on DRT-1231 and a retry that now works). On the flow's
extraction it reads setup +11.8 ps, hold +3.1 ps at FF, 0 slew misses, but
its route left 4 markers (M4 spacing at reorder RAM 3's pin, two recheck
markers), so it is no sign-off candidate. Sign-off's slack and electrical
checks alone on r23 (`signoff run --only slack,electrical`, run
`r23_timing`, console lines in `runs/r23_timing_signoff.txt`) pass every
item in all four modes: setup +11.8 ps at SS, +154.1 ps at TT, +199.0 ps at
FF; hold +2.7 ps at SS, +6.4 ps at TT, +4.3 ps at FF; 0 slew misses (worst
303.2 ps at FF); both checks fail only on their pending rows, which r23
would clear. Own checks on r23's final database pass as on r22 (chain
flush, SLVT 1.0% of 93,210 cells, utilization 53.1%, IR estimate, exit
criterion, four-state reset). The other checks were not run on r23.

r20's record is `runs/r20_slew_ir.rst`: `scan_mode` free in the
implementation constraints, a second slew repair after the global route's
second route, a VDD and VSS pair of M9 straps on the notch's left strip, 0
markers after six rounds of detailed routing (2 h 35 min at 8 threads,
36.9 GB).

Each miss stands in `signoff/pending` with its figure. How r19 took r18's
misses (`r18_whole`: setup -23.0 ps, hold -8.5 ps, port skew 64.1 ps, 150
slew misses, 11 routing markers, and 18 loops on the scan ports' net names)
to their causes is in `runs/r19_signoff_fixes.rst`: the static test inputs
`scan_en` and `scan_mode` get a port buffer and a tree in each domain; pins
move off the M5 strap ends; the chains' end flops count as port registers
and late port registers move to an earlier leaf after the tree; the hold
guard band no longer drops the setup uncertainty on its pins (it had left
`m_axis_tready`'s paths 30 ps optimistic in the flow); the global route
stage repairs with 45 ps of setup and 15 ps of hold margin. r19's detailed
route ended with no marker after its eight rounds (1 h 59 min at 8
threads, 36.9 GB). Its hold repair in the global route stage stopped at
its bound of 2% of the cells (1,963 buffers, -11.4 ps at FF on the flow's
timing with its 15 ps guard band on input paths); sign-off passes hold.

The ECO stage (`make eco`) now swaps threshold flavours on the routed
design: L, R and SL share their layout, so no wire changes. On r19 it made
10 hold swaps (the flow's hold at FF from -2.6 to +1.1 ps; setup +21.3 ps
needed none) and kept the detailed route's wires. Its margins were meant
as 10 ps for setup and 5 ps for hold, but r19's ECO passed them in seconds
where the timer takes ps, so they were 0 ps in effect; `a437a7b` fixes
that (on r19's routed database: 194 hold swaps, the guarded worst hold
unchanged). Cells are added, and the design routed again, only with
`ECO_CELLS=1`: on this block that route costs about a detailed route
(r13e, t21). Flat timing across a hierarchy does not apply, because the
block is one level. The SDC sets no slew limit, so the plan's own
clock-pin slew script does not apply; sign-off's clocks check holds
clock-pin slew at TT to 60 ps.

`make test` took 28 min 7 s at `32937ef` in a clean clone with an empty
HOME, over the 20 minutes that CI allows for. Read from that run's logs,
its steps ran one after the other: the bench checks 5 min (the mutants
4 min of it), synthesis 3.6 min, the power grid 4 min (3 of them in the
grid's connection check, which the unplaced cells slow down), global
placement 9 min (its routability mode's rounds over half of it), the
placed design's checks 2 min and `signoff --early` 3 min. Since `410ab6e`
the bench checks run beside the flow and the four checks of the placed
design side by side (`TEST_JOBS`, 4), the power stage leaves the grid check
to the end of placement, where it took 8 s, and since `9faa274`
`make test` places by wire length alone (`PLACE_QUICK=1`; the flow keeps
the timing and routability modes, and `make signoff` runs the floorplan and
chain checks on the flow's own final database). At `9faa274`, in a clean clone with an empty HOME and no
other environment than PATH, `make test` passed in 1,010 s (16 min 50 s)
beside r20's clock tree stage (8 threads): synthesis 284 s, floorplan 28 s,
power grid 79 s, global placement 396 s, then `signoff --early` about
190 s. The previous landing's CI run took 2,034 s where the clean clone
here took 1,687 s, so CI may take about a fifth longer than these figures.
At `98e14ab` (with the power and isolation bench in the mutant check), in
a clean clone with an empty HOME and only PATH, `.ci/run` passed in 704 s
(`make test` 702 s, the mutant check 211 s) at the lowest priority beside
r25's detailed route (8 threads); at `b5683bb` it took 724 s, and at
`64880f5`, alone on the machine, 619 s.

The earlier whole sign-offs are summarized in `runs/r19_whole_signoff.txt`,
`runs/r18_whole_signoff.txt` and `runs/r13_whole_signoff.txt`, with their
records in `runs/`.

| target | specification | measured | run, commit |
|---|---|---|---|
| sustained throughput, uniform keys | at least 2.5 values/cycle | 2.891 at `REPLAY_ENTRIES` = 4, 3.144 at 8 | bench `test=workload`, `7039352` and `119e02a` |
| bypass rate | 1 beat/cycle | 1.0 beats/cycle | bench `test=bypass`, `7039352` |
| testbench | all runs pass | 11 of 11 | whole sign-off `r25_whole` (bench 15 of 15 items; also `r24_whole`), RTL of `7039352`, constraints of `ee1e9ae` |
| coverage | 90% lines and branches | 99.2% lines, 98.4% branches (passes again in `r13_whole`) | `signoff --only coverage`, RTL of `7039352` |
| mutants | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 with the power and isolation bench (survivors 6, 92, 99); the design's bench alone, which binds at a release, 27 of 30, 18 of 20 (survivors 6, 12, 16, 92, 99; the same in `r13_whole` and `r24_whole`) | `signoff --only coverage,mutants`, RTL of `7039352`, run at `de7b283`; `r24_whole` |
| protocol model | no error or deadlock | pass: 5.8, 2.5, 2.2 and 0.08 million states | `make model`, `f9fd76f` |
| cells | about 50,000 placed | 84,839 at synthesis (70,807 switched); 83,808 standard cells after detailed placement with scan and repair, taps left out; 93,210 standard cells in r24's final database (r22: 93,228, r20: 93,206) | r05 `7039352`, r07 `5bc1fa9`, r24 |
| SLVT share | at most 32% of cells | 1.0% of 93,210 standard cells, routed (LVT 50.6%, RVT 48.4%; r22 and r20: 1.0%) | `scripts/slvt_share`, r24 final database |
| utilization of the L | 54% routed | open: frozen outline, 53.1% routed (r24, cells and taps 13,864 um2, macros 6,554 um2, over 38,477 um2; r22 and r20: 53.1%, r19 and r18: 52.9%, r13: 52.4%); 50.7% after global placement (`make test`) | r24 `410ab6e` and ECO at `c609d66`/`6af5c71`, r19 `6bf619e`, r13 `e907bb8` |
| placed timing, every mode | WNS no worse than -50 ps at SS | `func`, `bypass`, `mbist` -7.0 ps (TNS -13.4 ps, hold -0.3 ps); `shift` +693 ps | r07, `5bc1fa9` |
| congestion | routable | global-route overflow 0 in the first and second route (r11 on the same outline with the RAM row below the notch: 2,386) | r12 `a5a4d7e`, r13 `6bf68ae` |
| static IR drop, each rail | at most 3% at 1.25 times power (2.4% at the workload's) | open: sign-off at the workload's power (`r25_whole`, as `r24_whole`) VDD 1.88% (passes; r20: 3.48% with the strips' bump sites on VDD_SW), VDD_SW 7.48%, VSS 4.24% (reorder RAM 2, with the locked `macro_mw` added to each macro's Liberty power); own estimate on r24's final database at 1.25 times power, macros at the requirements' 3.0 and 1.5 mW: VDD 1.92%, VDD_SW 2.12%, VSS 1.97%, all within 3% (the same on r22; r20 with the old bump sites: 3.53%, 1.83%, 1.97%); maps `runs/ir_vdd_r24.png`, `runs/ir_vdd_sw_r24.png`, `runs/ir_vss_r24.png` | `r24_whole` (and `r22_whole`); `scripts/ir_estimate`, r24 |
| scan | chains of at most 600 flops, one clock and domain each | 24 chains, 18 to 592 flops (13,380 flops); chain check passes and all 24 chains flush clean on r24's final database and netlist (flush with the 10 ps flop delay, 74 s) | `scripts/check_chains.tcl`, `scripts/chain_flush`, r24 |
| exit criterion | always-on outputs known with the table unknown | pass on r24's final netlist (10,654 flop and 12 memory outputs under `u_table` forced to X, 322 clamps isolating) and on its synthesized netlist, bypass 1.0 beat/cycle; earlier on r22's and r20's final netlists, after the clock tree (r08) and on r10's routed netlist; `scan_out[23:18]` left out (data registers without reset end the always-on chains) | `scripts/exit_criterion`, r24 |
| timing after the clock tree | closed at SS and FF | r20: setup -0.1 ps, hold -51.2 ps at FF with the 15 ps input guard band (`pwr_ack` into `ack_pin`, met in the global route stage), +10.1 ps at SS; r19: -0.2, +3.4, +12.3 | r20 `410ab6e`, r19 `6bf619e` |
| timing after global route | nearly met before detailed routing | r20: setup +19.4 ps, hold -13.8 ps at FF with the 15 ps input guard band (one endpoint; hold repair at its 2% bound), +18.2 ps at SS, 0 slew misses; r19: +16.3 ps, -11.4 ps | r20 `410ab6e`, r19 `6bf619e` |
| global-route overflow | none before detailed routing | r20: 0 after both routes and the incremental one, 944,674 um of wire, M2 to M7 at 24.8% (r19: 0, 944,733 um) | r20 `410ab6e`, r19 `6bf619e` |
| routing, DRC, LVS | clean | closed on r25 and r24: no router marker after the detailed route (six rounds) and after the ECO's route of 68 nets (six rounds); sign-off routing, DRC and LVS pass every item (r22, r20 and r19 the same; r23: 4 markers; r18: 11) | `r25_whole` (committed flow at `c48368f`), `r24_whole` |
| timing on extracted parasitics | closed in every mode at SS and FF | closed on r25 and r24: sign-off setup passes in `func`, `bypass`, `mbist` and `shift` at SS, TT and FF (+11.8 ps at SS, +154.1 at TT, +199.0 at FF, TNS 0), hold +2.7 ps at SS, +6.4 at TT, +4.3 at FF, port skew 44.1 ps against 50, clock-pin slew 39.3 ps at TT against 60; electrical: 0 slew misses (worst 303.2 ps at FF against 320) (r22: hold -2.8 ps at FF, 5 and 6 slew misses) | `r25_whole` (committed flow at `c48368f`), `r24_whole` |

The run table and a record of each run are in [runs/](runs/).

## Verification gaps

Five of sign-off's 50 mutants survive the design's bench, and three
survive both benches: with the power and isolation bench sign-off catches
29 of 30 and 18 of 20 (the design's bench alone, which is what binds at a
release, 90% of each). Each of the five was rebuilt as RTL and run through
all eleven bench runs with a per-cycle signature of every output port. The
power and isolation bench (`tests/power_isolation/`, an `[[extra_bench]]`
of three runs) watches the table clock gate, the isolation inverters and
the clamps through probes bound into their kit cells, since only cells,
macros and ports keep their names in the flattened netlist that the mutant
check simulates.

| mutant | change | why the design's bench does not see it |
|---|---|---|
| 6 | bank 6's SRAM enabled on every cycle | the extra reads are never sampled, and the ports are identical on every run; no rule of the specification limits SRAM enables |
| 12 | power-down skips three of the four reset cycles | the only effect at the ports is `pwr_req` falling 4 cycles earlier (7 instead of 11 cycles after a bypass packet), and the ports fix no latency. Caught by the power and isolation bench (`sequence`, `clamps`): the table clock stops 1 edge after the isolation enables rise, where the power-down table reset needs 4 |
| 16 | clamp of switched chain end 14 left open | in RTL the chain ends inside the table are tied to 0, so the clamp input is always 0. Caught by the power and isolation bench (`clamps`): with the table off it drives every clamp input to 1 and then to 0, and `scan_out` reads `004000` |
| 92 | `seen_low` in `u_bist_control` toggles | identical ports on every run: a BIST run cannot start while the table's done is still 1 |
| 99 | `seen_low` inverted | done rises one core cycle later at the end of a run of about 2,600 cycles, read through the synchronized TAP; the specification says only that done rises when the run ends, so no bench holds its cycle |

The power and isolation bench holds the reset lengths of the power
handshake as lower bounds, because the table reset has no name in the
flattened netlist. An RTL-only build shows exactly 4 table-clock edges of
reset at power-down, but 17 at power-up, where the interface
specification's handshake section says 16 and its resets table says at
least 16. The RTL was left as it is.

The ECO's cell path stalled on r20 in its second legalization, which ran
in OpenDP's annealing of the switched region's group for over 20 minutes;
since `57e8d1c` a second legalization places only the buffers of a hold
repair, and in r22 none was needed. The ECO's own view after its repairs
times every new net without wires, so only the route's extraction and
sign-off judge them. The flow's two-corner sessions read the FF Liberty
beside the SS one, whose timing groups differ (OpenSTA's STA-1111), and
their fast-corner slews came out up to 10% under sign-off's; the ECO's 10%
slew margin stands for that, and its fast-corner hold, +3.1 ps on r20's
routed database where sign-off read +4.3 ps, was not studied further.
`make test` places by wire length alone, so its floorplan and chain checks
and `signoff --early` judge a placement that differs from the flow's; the
flow's own final database gets the floorplan and chain checks in `make
signoff`. Up to r25 the flow's placement asked for the timing-driven mode, but in
r19, r20 and r25 its reweighting never ran (no timing-driven iteration in
their logs): with the routability mode gpl runs no timing-driven iteration
between its routability snapshot (60% overflow) and its routability check
(30%), and the 40% threshold, which fell in between, was used up there.
Moved to 29% it ran in both placements, but on r25's power grid it cost
4.3 minutes and left detailed placement's WNS before repair 15 ps worse
(-401.9 against -387.0 ps) and its final setup slack +0.6 ps against +2.6;
the placement now leaves the timing-driven mode out, with the reasons in
`flow/scripts/global_place.tcl`.

Other gaps: the exit criterion leaves out `scan_out[23:18]`, whose
always-on chains end on data registers without reset. The floorplan check's
keep-out item after global placement (`make floorplan-check`,
`keepouts_global_place`) missed up to r25, listed in `signoff/pending`: 99
cells on keep-outs in the flow's global placement (r20, r25), 117 in
`make test`'s, which detailed placement cleared. The move into the domains
(`spread_into_domains` in `flow/scripts/global_place.tcl`) now tests each
cell's whole box against the halos and the hard blockages (the notch)
instead of its centre, and the item passes on both placements of r25's
power grid (0 cells; global placement's WNS unchanged, its wire length 130
um shorter, the detailed placement's worst slack +2.6 ps for +2.3 ps); the
row is gone from `signoff/pending`. Up to r24 the same row also stood against the final
database's `keepouts` item, so `make own-checks` failed that item on r20's,
r22's and r24's final databases though no cell was on a keep-out; since
`f50180b` the two are separate items, and the check passes whole on r24's
final database. Up to r20 `make own-checks` ran the exit criterion on the
synthesized netlist under the checkout's own `build/flow`, not the run's
build folder; since `a53c3c1` it reads the build folder's netlist. The floorplan check's
chain item walks from the scan_in ports through up to 64 buffers (since the
scan ports got buffers, a walk that stopped at the first buffer found no
chain and reported "no chains stitched yet"; it now fails when flops have
SI connected but no chain is found, as on r18's placement with the 24 port
buffers' outputs cut), and counts 24 chains on r18's detailed placement; it
checks chain length and domain only. The chain check, which also checks
each chain's clock and its end, is the one that holds the chains of a
routed design.

The held-data assertion (`tests/held_data/held_data_check.sv`) is bound
into the table domain of the RTL by `scripts/held_data_check`, which
builds the testbench with it and runs every bench run; sign-off's own bench
run leaves it out, since its design check allows no bench to reach inside
the design. Over the eleven bench runs the closest lane request came
364 cycles after a change of a hash matrix or of `c0` (bound 2); with
`+held_data_cycles=400` the same check fails `test=filter`. It runs on the RTL only. The case that
comes closest in principle is data straight after a load of an empty list,
where the matrices change for two cycles before the status beat; whether
the bench sends that sequence was not checked, so the bound rests there on
the ingress holding data beats until a load has ended (interface
specification, Bank conflicts and ordering).

The chain flush (`scripts/chain_flush`) simulates the netlist at zero delay
except for 10 ps on each flip-flop's output. Without that delay, chains 12
and 13 of r10's routed netlist lost bits in Icarus behind the deeper clock
branches while the chain check passed; with it all 24 chains flush clean,
and a netlist with one scan input tied low fails chain 20. The flush does
not check shift timing, which sign-off's `shift` mode does.

## What you need

- `signoff`, the machine's sign-off command, which is the project's sign-off.
  Only its `SIGNOFF PASS` counts as signed off.
- OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD and
  Yosys with `read_slang`.
- Verilator 5 and Icarus Verilog 13.
- Python 3 with pytest (`.ci/run` installs it).
- Rumur, for `make model` only (`apt-get install rumur`).
- KLayout, for the layout picture only.

## Running it

The test command is `make test`. It runs the reference model's tests,
`signoff run signoff/inlist_filter.toml --only lock,design,bench,mutants`,
the held-data assertion on every bench run (`scripts/held_data_check`),
the flow through global placement (synthesis, floorplan with the scan flop
swap, power grid, global placement with the chain stitch, here by wire
length alone) with its checks (unconstrained endpoints, constraints that
match nothing, illegal macros, unconnected supplies), `signoff run --early`
on the placed database, the floorplan check and the scan chain check. The
steps run side by side as make jobs (`TEST_JOBS`, 4), so their lines
interleave; each flow stage's whole log is in `build/flow/logs/`. `.ci/run`
installs what it needs, starts from an empty `build/` and calls `make test`.

Other targets:

| target | does |
|---|---|
| `make bench` | the testbench under `signoff` |
| `make model` | the Murphi protocol models (outside CI) |
| `make synth`, `floorplan`, `pdn`, `global-place`, `place` | the flow stages, each saving a database under `build/flow/` (or the folder given as `FLOW_BUILD=DIR` on make's command line; the sign-off configuration reads `build/flow/`) and rerun only when the content of its inputs changes |
| `make cts`, `global-route`, `detail-route`, `eco`, `finish` | the back-end stages (`BACKEND_THREADS`, 8 by default, as in the runs of record, whose results follow the thread count; the detailed route and the ECO's route peak at about 37 GB), each saving a database; `global-route` runs the first route and then the repair and second route; `eco` swaps threshold flavours on the paths under a 10 ps setup or 5 ps hold margin (`eco.tcl`; the flavours share their layout, so no wire changes) and keeps the routed wires; with `ECO_CELLS=1` (the default, as in the runs of record) it also repairs with added and resized cells where misses remain (slew within 10% of the limit on the extraction, setup, hold at 0 ps margin over the input guard band, each repair only for its own kind of miss) and routes the design again (`eco_route.tcl`, about an hour at 8 threads; up to 21 router rounds; rerun up to five times, with the net of each pin that the router found without an access point unrouted, the pins of `flow/eco_no_access.txt` from the start), then swaps flavours for hold once more on the new extraction |
| `make signoff` | every stage to GDS, then `signoff run signoff/inlist_filter.toml` and the project's own checks on the final database |
| `make flow-timing` | slack of every mode at the slow corner on the placed design |
| `make ir-estimate` | IR estimate of the three supply nets from the bumps, with maps |
| `make congestion` | global route of the placed design, with the congestion picture |
| `make placement-picture` | the placement picture, cells coloured by unit and domain |
| `make chain-check` | the scan chain check on the placed database |
| `scripts/held_data_check` | every bench run with the held-data assertion on the hash matrices and `c0` bound into the RTL (`--bound N` to see it fail) |
| `scripts/chain_flush DB` | shifts a pattern through every chain of a database's netlist |
| `scripts/exit_criterion` | four-state netlist run with the table unknown and isolation on |
| `scripts/slvt_share` | SLVT share of the standard cells |
| `scripts/four_state_reset.sh` | four-state Icarus run: no control output unknown after the resets |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench and the power manager model |
| `model/` | the bit-exact reference model (Python) and the Murphi protocol models |
| `tests/cases/` | case files that the bench reads, with their generator |
| `tests/power_isolation/` | the power and isolation bench, an extra bench for the coverage and mutant checks |
| `constraints/` | SDC by mode: `func`, `bypass`, `mbist`, `shift` |
| `upf/` | power intent |
| `flow/` | synthesis settings and the Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's locked limits and the pending list |
| `doc/` | plan, interface specification, protocol model, design review |
| `runs/` | run table, run records, layout pictures |
