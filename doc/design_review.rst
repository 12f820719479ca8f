Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. A second reading of the plan added cases
R1 to R4. Each row gives the failing case as it stood in the plan, the fix
that the specification now carries, and the testbench run (``+test=NAME``) or
flow run that covers it. Testbench runs are those of ``tb/inlist_filter_tb.sv``,
listed in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - ``not_in`` mode, last beat with rows in lanes 0 and 1 only: lanes 2
       and 3 look up a filler, miss and are selected, or never get results
       and stop retire.
     - serious
     - The row mask is stored with the slot, invalid rows issue no lookup,
       are done when the slot is written and are never selected.
     - ``test=filter`` (partial beats with a filler value in the list, both
       modes)
   * - DR2
     - List (c0, a, b) with a and b on c0's two slots: both look empty, c0
       is overwritten and then misses.
     - serious
     - c0 is held in a register and compared in the hash stage, never
       stored. An empty list makes every lookup miss.
     - ``test=filter`` (c0 collisions from the model, every constant checked
       after the load)
   * - DR3
     - Three copies of one constant displace each other until the bound, so
       every seed fails.
     - serious
     - The loader reads both candidate slots first and skips a constant
       already present.
     - ``test=filter`` (repeated constants, and lists whose last constant
       repeats c0; status reports success)
   * - DR4
     - A registered ``m_axis_tready`` loses the waiting beat; registered TAP
       controls capture one bit late.
     - serious
     - ``m_axis_tready`` drives the output register's enable, with a
       two-entry skid buffer behind it. TAP controls are used directly.
     - ``test=stress``, ``test=tap``
   * - DR5
     - Grants to P then Q on one bank: P's read data is compared with Q's
       key.
     - serious
     - Key and tag are registered again on the SRAM's sampling edge.
     - Pipeline model (``make model``), ``test=stress`` (back-to-back
       keys on one bank)
   * - DR6
     - The table reset is released before the table clock runs, so stale
       result flags retire a beat that was never sent.
     - serious
     - After ``pwr_ack`` the clock runs with reset held for 16 cycles, then
       reset is released, then isolation drops.
     - ``test=power``, four-state netlist run
   * - DR7
     - After 100 beats and a power cycle the retire pointer restarts at 0
       and the next beat gets slot 36.
     - serious
     - The always-on beat and credit counters clear with the table reset.
     - ``test=power`` (power cycle after a beat count not a multiple of 64)
   * - DR8
     - A bypass packet then a load packet raise ``pwr_req`` again while
       ``pwr_ack`` is still high.
     - serious
     - Four-phase handshake: power-up starts only from the off state, off
       waits for ``pwr_ack`` low. ``pwr_req`` is 1 in scan mode.
     - ``test=power`` (delayed and dropped ``pwr_ack``, ``core_rst_n`` alone
       with the table on)
   * - DR9
     - A BIST start over live traffic overwrites the reorder buffers; a
       start bit left high restarts BIST after reset.
     - serious
     - A start is handled like a configuration packet, the list is invalid
       afterwards, and only a rising edge seen by a core register that
       resets to 1 starts a run.
     - ``test=bist`` (during traffic, after ``core_rst_n`` alone, table off)
   * - DR10
     - Alternating ``VDD_SW`` and VSS bumps on a 50 um grid give about 4%
       drop, against 3% at 1.25 times power.
     - serious
     - VDD takes at most a sixth of M8/M9 over the switched region, and each
       bump is fed across its pad (from r26, sign-off's sources tile each
       strap's overlap with the pad). From r26 a grid of its own takes each
       memory's current up from its M4 pins, M7 straps stand at 5.4 um, and
       the site columns over the reorder buffers' row feed ``VDD_SW`` above
       it and VSS below it. From r28 the rows that end at a memory's halo
       have an M5 strap of each net within 1.08 um of their rails, which the
       grid stage checks.
     - IR estimate on the placed design (``scripts/ir_estimate``, r05, r07,
       r26) and on the final database, calibrated against sign-off on r25's
       (``VDD_SW`` 5.95% against 5.94%), then ``signoff`` ir (``r25_whole``:
       ``VDD_SW`` 5.94% and VSS 3.36% at reorder buffer 2 with the kit's
       macro power; r26: ``runs/r26_closure.rst``; ``r28_pass``: VDD 2.20%,
       ``VDD_SW`` 2.08%, VSS 2.32%, ``runs/r28_row_end_feeds.rst``)
   * - DR11
     - Always-on cells in thin strips hold no bump site, so VDD is fed from
       one bump across hundreds of um.
     - serious
     - Always-on pockets of about 25 um square around bump sites, joined by
       strips and by VDD on M8/M9. Bump sites over the strips feed VDD or
       VSS (since r22; up to r20 the bottom strip's sites fed ``VDD_SW``).
     - IR estimate on the placed design (r05, r07, r26) and on the final
       database, then ``signoff`` ir (``r24_whole``, ``r25_whole``: VDD
       1.88% against 2.4%; r26: ``runs/r26_closure.rst``)
   * - DR12
     - Sub-table 1's four banks and two channels need 87 um below a notch
       that leaves 77 um.
     - serious
     - Sub-table 1 is a row in the lower leg left of the notch corner.
     - Floorplan script and its CI check, layout picture
   * - DR13
     - Eight 80-bit requesters broadcast to every bank reach a 10 um pin
       channel only at its ends.
     - serious
     - Each bank's arbiter and input mux sit at the group edge nearest the
       lanes, so only the selected 80 bits enter the channel.
     - Global-route congestion map of the placed design
       (``make congestion``, r05 and r07)
   * - DR14
     - An outline sized at synthesis ends at 56 to 62% after routing.
     - serious
     - The outline is sized for 54% of the routed design and fixed at RTL
       freeze. The frozen outline ended at 53.1% (r20 to r25), so from r26
       it is sized from r25's routed design.
     - ``scripts/check_floorplan`` on the placed and routed design (within
       half a point of 54% on the final database from r26)
   * - DR15
     - BIST done clamped to 0: a start with the table off polls for ever.
     - minor
     - Done clamps to 1 with the fail flags.
     - ``test=bist`` (table off)
   * - DR16
     - The table clock gate, enabled by a scanned register, stops shift
       clocks.
     - minor
     - Every clock gate's test enable is tied to ``scan_mode``.
     - Chain flush simulation (``scripts/chain_flush``, all 24 chains, r07)
   * - R1
     - Table off, ``pwr_ack`` takes 5 us: a poll 1 us after the start reads
       the clamped done and fail, or the previous run's pass.
     - serious
     - Done and fail are always-on registers, reset to 1. Done falls when a
       start is taken and rises with the run's result.
     - ``test=bist`` (slow ``pwr_ack``, poll during power-up)
   * - R2
     - The tester selects another register and then this one again: the
       held start bit rises with ``tap_sel`` and restarts BIST.
     - serious
     - The update stage is cleared on every falling ``tck`` edge with
       ``tap_sel`` low.
     - ``test=tap`` (reselect with the start bit at 1)
   * - R3
     - A scanned isolation register holding 1 replaces the table chains'
       scan data with the clamp value.
     - serious
     - Every isolation enable is held inactive after its register while
       ``scan_mode`` is 1.
     - Chain flush simulation (``scripts/chain_flush``, r07): the
       isolation registers sit in the always-on chains and take ones and
       zeros while the switched chains shift through their clamps
   * - R4
     - ``pwr_ack`` falls unrequested with 20 beats inside: valid and credit
       are clamped, the beats never leave and a reload waits for ever.
     - serious
     - The power fault takes the block to the off state by itself, clears
       the in-table counts and emits a status beat with the number of lost
       beats.
     - ``test=power`` (unrequested fall in mid-traffic, then a reload)
