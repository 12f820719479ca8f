Verification gaps
=================

This page lists what the checks of ``inlist_filter`` do not cover, or cover
only in part, and every weakness found in them. Each entry stays here until
a check covers it. Open sign-off items stand in ``signoff/pending``.

Mutants
-------

Five of sign-off's 50 mutants survive the design's bench, and three
survive both benches: with the power and isolation bench sign-off catches
29 of 30 and 18 of 20 (the design's bench alone, which is what binds at a
release, 90% of each). Each of the five was rebuilt as RTL and run through
all eleven bench runs with a per-cycle signature of every output port. The
power and isolation bench (``tests/power_isolation/``, an ``[[extra_bench]]``
of three runs) watches the table clock gate, the isolation inverters and
the clamps through probes bound into their kit cells, since only cells,
macros and ports keep their names in the flattened netlist that the mutant
check simulates.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the design's bench does not see it
   * - 6
     - bank 6's SRAM enabled on every cycle
     - the extra reads are never sampled, and the ports are identical on every run; no rule of the specification limits SRAM enables
   * - 12
     - power-down skips three of the four reset cycles
     - the only effect at the ports is ``pwr_req`` falling 4 cycles earlier (7 instead of 11 cycles after a bypass packet), and the ports fix no latency. Caught by the power and isolation bench (``sequence``, ``clamps``): the table clock stops 1 edge after the isolation enables rise, where the power-down table reset needs 4
   * - 16
     - clamp of switched chain end 14 left open
     - in RTL the chain ends inside the table are tied to 0, so the clamp input is always 0. Caught by the power and isolation bench (``clamps``): with the table off it drives every clamp input to 1 and then to 0, and ``scan_out`` reads ``004000``
   * - 92
     - ``seen_low`` in ``u_bist_control`` toggles
     - identical ports on every run: a BIST run cannot start while the table's done is still 1
   * - 99
     - ``seen_low`` inverted
     - done rises one core cycle later at the end of a run of about 2,600 cycles, read through the synchronized TAP; the specification says only that done rises when the run ends, so no bench holds its cycle

Power and isolation bench
-------------------------

The power and isolation bench holds the reset lengths of the power
handshake as lower bounds, because the table reset has no name in the
flattened netlist. An RTL-only build shows exactly 4 table-clock edges of
reset at power-down, but 17 at power-up, where the interface
specification's handshake section says 16 and its resets table says at
least 16. The RTL was left as it is.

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
signoff``. The flow's placement asks for the timing-driven mode, but in r19
and r20 its reweighting never ran (no timing-driven iteration in their
logs); the cause was not read.

Checks of the placed and routed design
--------------------------------------

Up to r25 the exit criterion leaves out ``scan_out[23:18]``, whose
always-on chains end on data registers without reset. The RTL now gates
those ends with ``scan_mode`` (``u_scan_gate``, commit ``52b0290``), so
they read 0 outside scan mode, but no final netlist has been built and
checked with the gates yet. The floorplan check's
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

Held-data assertion
-------------------

The held-data assertion (``tests/held_data/held_data_check.sv``) is bound
into the table domain of the RTL by ``scripts/held_data_check``, which
builds the testbench with it and runs every bench run; sign-off's own bench
run leaves it out, since its design check allows no bench to reach inside
the design. Over the eleven bench runs the closest lane request came
364 cycles after a change of a hash matrix or of ``c0`` (bound 2); with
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
