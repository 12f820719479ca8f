Verification gaps
=================

This page lists what the checks of ``inlist_filter`` do not cover, or cover
only in part, and every weakness found in them. Each entry stays here until
a check covers it. Open sign-off items stand in ``signoff/pending``.

Mutants
-------

Sign-off's mutant check draws 30 mutants from the whole design and 20 from
its control logic. On ``b73901b``, and again on ``92018a3`` (run ``t33``),
the design's bench, which is what binds at a release, catches 27 of 30 and
18 of 20. With the power and isolation bench
(``tests/power_isolation/``, an ``[[extra_bench]]``) it catches 29 of 30 and
18 of 20. Mutants 6 and 92 survive both benches and change no port. Mutant
109 (``head_blocked`` stuck at 0 in ``config_valid``) survives both benches
and, by reasoning that no proof has checked, changes no port. Mutants 23
and 25 survive the design's bench only, since it cannot force a clamp
input. Each survivor, its change and the reasoning or the run behind it are
in ``runs/mutants.rst``. The runs that compare a survivor's ports with the
unchanged design's over 11,294 cycles covered loads, power cycles and BIST
but no lookups.

The draw is a sample of 50. A fault outside it is judged only when it is
named and run by hand in a scratch copy of the RTL; ``runs/mutants.rst``
lists each such fault and the test that fails on it: one so far, a
loader that stays in ``KEY`` after skipping a repeat of c0
(``rtl/loader.sv`` line 207 removed), which shows only in a load whose
last constant repeats c0. No other one-line fault of the RTL outside the
draw has been run.

Power and isolation bench
-------------------------

The power and isolation bench holds the reset lengths of the power
handshake as lower bounds (17 table-clock edges at power-up, 4 at
power-down), because the table reset has no name in the flattened netlist.
The design's bench holds them exactly through the sequence lengths that the
interface specification gives.

Flow and ECO
------------

The ECO's cell path stalled on r20 in its second legalization, which ran
in OpenDP's annealing of the switched region's group for over 20 minutes;
since ``57e8d1c`` a second legalization places only the buffers of a hold
repair, and in r22 none was needed. The ECO's own view after its repairs
times every new net without wires, so only the route's extraction and
sign-off judge them. The flow's two-corner sessions read the FF Liberty
beside the SS one, whose timing groups differ (OpenSTA's STA-1111), and
their fast-corner slews came out up to 10% under sign-off's; the ECO's 10%
slew margin stands for that, and its fast-corner hold, +3.1 ps on r20's
routed database where sign-off read +4.3 ps, was not studied further.
``make test`` places by wire length alone, so its floorplan and chain checks
and ``signoff --early`` judge a placement that differs from the flow's; the
flow's own final database gets the floorplan and chain checks in ``make
signoff``. Up to r26 the flow's placement asked for the timing-driven
mode, but its reweighting never ran: with the routability mode the placer
runs no timing-driven iteration between its routability snapshot and its
routability check, where the 40% threshold fell. Run at 29% on r25's
placement it left detailed placement's setup slack worse (+0.6 ps against
+2.6 ps), so the placement leaves the mode out. Its reweighting reported a
worst slack of -7 ns, whose source was not found.

Checks of the placed and routed design
--------------------------------------

Up to r25 the exit criterion left out ``scan_out[23:18]``, whose
always-on chains end on data registers without reset. From r26 the RTL
gates those ends with ``scan_mode`` (``u_scan_gate``), so they read 0
outside scan mode, and the exit criterion checks every ``scan_out`` bit.
The floorplan check's
keep-out item after global placement (``make floorplan-check``,
``keepouts_global_place``) misses, listed in ``signoff/pending``: 99 cells on
keep-outs in the flow's global placement (r20, r25), which detailed
placement clears. Up to r24 the same row also stood against the final
database's ``keepouts`` item, so ``make own-checks`` failed that item on r20's,
r22's and r24's final databases though no cell was on a keep-out; since
``f50180b`` the two are separate items, and the check passes whole on r24's
final database. Up to r20 ``make own-checks`` ran the exit criterion on the
synthesized netlist under the checkout's own ``build/flow``, not the run's
build folder; since ``a53c3c1`` it reads the build folder's netlist. The floorplan check's
chain item walks from the scan_in ports through up to 64 buffers (since the
scan ports got buffers, a walk that stopped at the first buffer found no
chain and reported "no chains stitched yet"; it now fails when flops have
SI connected but no chain is found, as on r18's placement with the 24 port
buffers' outputs cut), and counts 24 chains on r18's detailed placement; it
checks chain length and domain only. The chain check, which also checks
each chain's clock and its end, is the one that holds the chains of a
routed design.

IR drop
-------

Sign-off and the IR estimate both read static drop from PSM, fed at 1.6 um
points on the M9 straps. The points tile each strap's overlap with its
bump's 16 um pad, which assumes that the chip's pad lands on every strap of
its net with vias over the whole overlap. With one point at the middle of
each overlap, as up to r25, the drop read 14 to 16 mV more at reorder
buffer 2. The estimate matched sign-off's ``VDD_SW`` figure on r25's
database (5.95% against 5.94%) but read VDD 18% and VSS 10% lower, since it
takes 0.2 transitions a cycle on every net where sign-off takes the
workload's activity. PSM gives a memory's drop at one point, the middle of
its supply pins, and the estimate's maps fill the memory's box with it.
That the current enters the grid at the memory's own pins rests on the
drop beside and at the reorder buffers (16 and 27 mV at buffer 2 on r25's
grid, 8 and 14 mV at buffer 1 on r26's placed database with the memory
grid), not on the solver's source. The macro power is Liberty's (5.6 mW
for a reorder buffer, where the requirements count 1.5 mW) plus the
limits' adders, so both figures are estimates. The estimate at 1.25 times
the power is no bound on sign-off's figure at the workload's power: on
r28's final database it read ``VSS`` 14.8 mV (2.12% of 3%) where sign-off
(``r28_pass``) read 16.2 mV (2.32% of 2.4%), since its macro power is the
requirements' 1.5 mW a reorder buffer and its activity 0.2 transitions a
cycle.

BIST starts and results
-----------------------

The ``bist_stream`` run places BIST starts in the stream: during a load,
behind a bypass packet and behind an unknown opcode that wait for earlier
rows, with two data beats held in the ingress (a list and the empty list),
behind a second load whose header was taken during the first, and while a
load waits for a power-up that faults 0 to 2 cycles in. The bench cannot
see the edge that takes a start, so it takes it as the third ``core_clk``
edge after the Update-DR and fails a run in which a data beat or a header
is transferred within 5 cycles of the update. A beat transferred on the
very edge that takes a start is therefore not tested. The limit of two
data beats taken while a start waits is checked over the 2,565 cycles after
the update, not up to the end of the run. In bypass mode a run leaves no
mark in ``m_axis_tuser``, so there a data beat that passed a start is
caught only by the time at which it leaves, which must be at least 2,565
cycles after the start.

The assertion that the fail flags change only on ``core_clk`` edges where
the test-data register's synchronized done is 0
(``tests/bist_flags/bist_flags_check.sv``) is bound into the RTL by
``scripts/bist_flags_check``, as the held-data assertion is, and runs on
the RTL only. It fails the ``reset`` and ``bist`` runs on an RTL that sets
the flags while done stays 1 at a reset, and passes every run of
``b73901b``. The ``bist`` run reads done through captures back to
back across ``core_rst_n``, one capture per ``tck`` cycle, so it sees
done at 0 and then 1 but not the edges at which they change.

Scan outputs and isolation strategies
-------------------------------------

``scripts/scan_quiet`` simulates the netlist of a stitched database with
``scan_mode`` at 0 through a load of eight constants and 300 lookups with
back-pressure (938 cycles, zero delay), and fails in any cycle where
``scan_out`` is not 0. ``make test`` runs it on the globally placed database,
whose placement is by wire length alone, and ``make own-checks`` on the
final one. It fails on a stitched netlist whose chain ends 0 to 17 pass
only the table isolation (``scan_out[17:0]`` at 1 or unknown in 866 of 938
cycles), and it is a zero-delay run. The power and isolation bench drives every
chain end at 1 with the table on and checks ``scan_out`` at 0 in the RTL.

``scripts/upf_isolation_check`` (in ``make test``) fails when an output of
``table_domain`` is named by no isolation strategy of the UPF or by two, or
when a strategy names a port that does not exist. It compares names only:
the clamp values, isolation signals and senses of the strategies are not
compared with the clamps of the RTL.

Held-data assertion
-------------------

The held-data assertion (``tests/held_data/held_data_check.sv``) is bound
into the table domain of the RTL by ``scripts/held_data_check``, which
builds the testbench with it and runs every bench run; sign-off's own bench
run leaves it out, since its design check allows no bench to reach inside
the design. Over the twelve bench runs the closest lane request came 364
cycles after a change of a hash matrix or of ``c0`` (bound 2); with
``+held_data_cycles=400`` the same check fails ``test=filter``. It runs on the RTL only. The case that
comes closest in principle is data straight after a load of an empty list,
where the matrices change for two cycles before the status beat; whether
the bench sends that sequence was not checked, so the bound rests there on
the ingress holding data beats until a load has ended (interface
specification, Bank conflicts and ordering).

Chain flush
-----------

The chain flush (``scripts/chain_flush``) simulates the netlist at zero delay
except for 10 ps on each flip-flop's output. Without that delay, chains 12
and 13 of r10's routed netlist lost bits in Icarus behind the deeper clock
branches while the chain check passed; with it all 24 chains flush clean,
and a netlist with one scan input tied low fails chain 20. The flush does
not check shift timing, which sign-off's ``shift`` mode does.

Make targets
------------

Before commit ``02ce833`` the Makefile read the flow's stages
(``flow/flow.mk``) after the targets ``signoff`` and ``own-checks``, whose
prerequisites name the final GDS and database by variables that the stages
define. Make expands a prerequisite when it reads the rule, so both targets
had none: ``make signoff`` ran the sign-off and the own checks on whatever
``build/flow`` held and rebuilt nothing, and a clean checkout had no
database to check. The Makefile now reads the stages first. Which earlier
runs of record rebuilt their databases through ``make signoff``, and which
through the stage targets, was not traced.
