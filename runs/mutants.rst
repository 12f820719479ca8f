Mutant survivors
================

Sign-off draws 30 mutants over all modules and 20 more in control logic
(``signoff run signoff/inlist_filter.toml --only mutants``). Only the
design's own bench (``tb/inlist_filter_tb.sv``) counts at a release. The
power and isolation bench (``tests/power_isolation/``) is an extra bench
that watches kit cells inside the block through bound probes. The figures
below are from ``signoff run signoff/inlist_filter.toml --only
lock,design,bench,mutants,coverage`` up to ``91a7ef6`` and from ``--only
design,bench,coverage,mutants`` from ``ab386ba`` on (``t33``: ``--only
lock,design,bench,coverage,mutants -j 8``). In each, the control
draw also replaced one mutant that its proof showed to change no output.
The draw follows the text of the RTL, so a mutant's number names a
different change after the RTL has changed.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - commit
     - design's bench, all
     - design's bench, control
     - both benches, all
     - both benches, control
   * - ``52b0290``
     - 26 of 30
     - 18 of 20
     - 28 of 30
     - 18 of 20
   * - ``91a7ef6``
     - 27 of 30
     - 19 of 20
     - 29 of 30
     - 19 of 20
   * - ``ab386ba`` (RTL of ``ebd4feb``)
     - 26 of 30
     - 17 of 20
     - 28 of 30
     - 17 of 20
   * - ``b73901b``
     - 27 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20
   * - ``92018a3`` (run ``t33``)
     - 27 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20

Faults outside the draw
-----------------------

A one-line fault that the draw does not hold is judged only when it is
named. Each such fault below has the test that fails on it, run in a
scratch copy of the project with only that line changed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - fault
     - test that fails on it
     - reason and run
   * - ``rtl/loader.sv`` line 207, ``state_next = NEXT;`` in ``KEY``
       removed: after skipping a constant equal to c0 with no row
       buffered, the loader stays in ``KEY`` instead of going to
       ``NEXT``.
     - ``test=filter``, load cases 17 and 18 (``CASE_C0_LAST``,
       ``CASE_C0_LAST_DROPPED``): lists whose last constant repeats c0,
       on the last row of the last beat, or followed by dropped rows and
       a last beat of dropped rows.
     - ``KEY`` has no exit on ``last_seen``, so with the fault a load whose
       last constant repeats c0 never reaches ``STATUS``, and neither its
       status beat nor any beat behind the packet leaves. Anywhere else a
       valid row follows the repeat in the packet, and its take moves the loader from ``KEY``
       to ``KEY`` on the same edge as the take from ``NEXT`` does, with the
       same ``load_ready``, so no port changes; cases 0 to 16 have another
       constant after each repeat of c0.
       ``signoff run signoff/inlist_filter.toml --only design,bench`` on
       the scratch copy: 15 of the bench check's 16 items pass, and
       ``test=filter,seed=1``
       fails with "no egress beat for 40000 cycles with 3 beats expected"
       after load case 17. With case 18 loaded first instead, the run of
       ``test=filter`` by ``scripts/held_data_check --only test=filter``
       fails the same way after case 18. The unchanged RTL passes every
       run (``t33``, whose draw has the survivors of ``b73901b``: 6, 92
       and 109, and 23 and 25 by the design's bench alone).

Survivors at ``b73901b``
------------------------

``b73901b`` holds a waiting result on the edge where the next run starts
(``start_waiting`` is ``request || (running && !result_new)``). Run
``mut_fix`` (``--only design,bench,coverage,mutants -j 3``): the design's
bench catches 27 of 30 and 18 of 20, both benches 29 of 30 and 18 of 20,
and the control draw replaced one mutant that its proof showed to change no
output. Coverage by the design's bench is 99.3% of lines and 98.4% of
branches. The survivors are 6 and 92 (see below), 23 and 25 by the
design's bench alone (caught by ``clamps`` as at ``ab386ba``), and 109.

.. list-table::
   :header-rows: 1
   :widths: 8 34 20 38

   * - mutant
     - change
     - verdict
     - reason
   * - 109
     - ``head_blocked`` stuck at 0 in ``config_valid``
       (``rtl/ingress.sv:166``): a configuration beat behind a waiting
       start is offered to the decoder.
     - survives both benches, changes no port (by reasoning, not proved)
     - A beat behind the start can reach the head of the ingress only
       when every beat ahead of it has left and no configuration packet
       ahead is still open, which is exactly when ``start_due`` is 1. The
       decoder takes such a beat only in ``IDLE``, where it tests
       ``start_due`` first and goes to ``BIST_DRAIN``, or in
       ``LOAD_STREAM`` and ``DISCARD``, which take only the beats of a
       packet that started ahead of the start. So the term is redundant
       while the decoder behaves as specified, and no input can show its
       loss. It stays as a guard of the decoder's order of tests.

Survivors at ``ab386ba``
------------------------

The RTL of ``ebd4feb`` places a BIST start in the stream, gates the chain
ends 0 to 17 with ``scan_mode`` and posts the fail flags only while the
test-data register holds done at 0. Its draw keeps mutants 6 and 92 of the
earlier draw (same text, same verdict, see below). The three new survivors
lie in the signal that holds a result back while a start waits
(``start_waiting``, ``rtl/bist_control.sv:116``).

.. list-table::
   :header-rows: 1
   :widths: 8 34 20 38

   * - mutant
     - change
     - verdict
     - reason
   * - 20
     - ``!result_new`` stuck at 0 in ``start_waiting``: a result that
       waits is no longer held while a run is in progress.
     - survives both benches
     - Only a result that still waits when a run begins can be posted
       during that run: the reset's result, or the result of a run that
       ended while another start waited. No run of ``ab386ba`` takes a
       start in either state.
   * - 99, 108
     - ``bist_start`` stuck at 1 in ``request && !bist_start``, and that
       term stuck at 0: a waiting start no longer holds the result back.
     - survive both benches
     - The same two states, with the result posted while the start waits
       for the table path or the power-up instead of during the run.
   * - 23, 25
     - Isolation enable of clamp 24 of ``u_iso_ingress`` stuck inactive,
       and ``scan_mode`` inverted at the gate of chain end 14
       (``u_iso_scan``).
     - survive the design's bench, caught by the power and isolation
       bench (``clamps``)
     - The design's bench cannot force a clamp input. The extra bench reads
       the clamp at its off value with the table off, and the gate of chain
       end 14 at 1 with the table on (``scan_out`` ``004000``).

The bench of ``7829493`` adds two cases to the ``bist`` run that take a
start in these states: a start right after ``core_rst_n``, and a second
start during a run. Both fail on the RTL of ``ebd4feb`` itself, which posts
the waiting result on the edge where the later run starts, because
``start_waiting`` is 0 on that one edge (``request`` and ``bist_start`` both
1, ``running`` still 0). With that term held while ``request`` is 1, in a
scratch copy of the RTL, every run passes and the check draws anew:
``!result_new`` stuck at 0 (mutant 16 of that draw) is caught by
``test=bist``, and the design's bench catches 27 of 30 and 18 of 20
(both benches 29 of 30 and 18 of 20). Its survivors are 6 and 92, and 109,
``head_blocked`` stuck at 0 in ``config_valid`` of ``rtl/ingress.sv:166``,
which was not studied. The checks cannot run on ``7829493`` and ``ebd4feb``
while the ``bist`` run fails.

Survivors at ``91a7ef6``
------------------------

The design's bench now times two fixed power sequences at the ports, as the
interface specification gives them (Power handshake, Memory BIST).
``pwr_req`` must fall exactly 10 edges after the transfer of a bypass
packet's header that finds the table on and every earlier beat gone, and
exactly 2,595 edges after ``pwr_ack`` rises for a BIST run that powers the
table up in bypass mode. Every bench run that meets these conditions
measured exactly these figures on the RTL. This kills mutants 12 and 99.

.. list-table::
   :header-rows: 1
   :widths: 8 34 20 38

   * - mutant
     - change
     - verdict
     - reason
   * - 6
     - Set bank 6's macro enable register stuck at 1
       (``rtl/bank_sram.sv:26``), so the macro also reads in idle cycles.
     - survives both benches, changes no port
     - Each reader of a bank's read data samples it on the edge after the
       macro read that it asked for: the set bank's compare
       (``result_hit``, with ``read_valid``), the loader's word registers
       (``wait_count`` 2) and the BIST compare (``check_bank[1]``). An
       extra read in a later idle cycle changes the macro's output only on
       that edge or later, and with the write enable at 0 it leaves the
       contents as they are. With this mutant every run of the design's
       bench passes, which compares every egress beat and every TAP
       capture. A scratch sequence of loads, power cycles and two BIST runs
       (11,294 cycles, no lookups) gave port values equal in every cycle to
       the unchanged design, both for sign-off's mutant and for a copy of
       the RTL with the enable stuck at 1 in all eight banks.
   * - 12
     - Power-down leaves the table reset after its first cycle for
       ``DOWN_RELEASE`` (``rtl/power_sequencer.sv:116``, bit 1 of the
       held state stuck at 1).
     - caught by the design's bench
     - ``pwr_req`` falls 6 edges after the bypass header instead of 10
       (``filter``, ``reload``), and 2,591 edges after ``pwr_ack`` in a
       BIST run in bypass mode instead of 2,595 (``bist_fault``).
   * - 16
     - Isolation enable of the clamp of chain end 14 stuck inactive
       (``rtl/iso_and.sv:18``, pin B of ``u_iso_scan.g_clamp[14]``).
     - survives the design's bench, caught by the power and isolation
       bench (``clamps``)
     - In the RTL the table drives every chain end at 0
       (``table_domain``: ``scan_out = '0``), and an AND gate with one
       input at 0 gives 0 whatever its other input, so no port can change.
       The chains exist only after stitching in layout, where the exit
       criterion forces the table unknown and checks ``scan_out``. The
       extra bench forces the clamp inputs to 1 and reads ``scan_out``
       ``004000``.
   * - 25
     - ``scan_mode`` stuck at 1 at the gate of chain end 18
       (``rtl/scan_gate.sv:11``, pin B of ``u_scan_gate.g_gate[0]``).
     - survives the design's bench, caught by the power and isolation
       bench (``clamps``)
     - New with the gate of ``52b0290``. The RTL ties the gate's data
       input to 0 (``always_on_scan_ends``), so the gate gives 0 whatever
       ``scan_mode`` is, and no port can change. On a stitched netlist the
       exit criterion checks every ``scan_out`` bit outside scan mode. The
       extra bench now drives the data inputs of the six gates as it drives
       the clamps, and reads ``scan_out`` ``040000``.
   * - 92
     - ``seen_low`` toggles instead of being set in each cycle of a run in
       which the table's done is 0 (``rtl/bist_control.sv:73``).
     - survives both benches, changes no port
     - ``seen_low`` is cleared when a run starts, and it ends the run only
       in a cycle in which the table's done is 1. Until the table's done
       first falls, both designs hold it at 0. March C- runs a fixed sequence, so every
       run that ends has the same number of such cycles: 2,563, measured
       in RTL simulation. That number is odd, so the toggled ``seen_low``
       is 1 when the table's done rises, as in the RTL. A run that a power
       fault or ``core_rst_n`` ends does not read ``seen_low``. Over the
       scratch sequence of mutant 6, sign-off's mutant and a copy of the RTL
       with ``seen_low <= !seen_low`` gave port values equal in every cycle
       to the unchanged design.
   * - 99
     - ``seen_low`` of ``u_bist_control`` inverted
       (``rtl/bist_control.sv:47``), which ends each run, and raises done,
       one cycle late.
     - caught by the design's bench
     - ``pwr_req`` is still 1 on edge 2,595 after ``pwr_ack`` in a BIST
       run in bypass mode (``bist``, ``bist_fault``). It falls on edge
       2,596 in the scratch sequence.

Mutants 6 and 92 cannot be caught at the ports. Mutants 16 and 25 change
only cells whose data input the RTL ties to 0, so only a bench that forces
that input inside the block can see them, and a release counts no such
bench.
