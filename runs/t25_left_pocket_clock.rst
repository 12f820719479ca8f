t25 and t26: the left pocket's clock from the trunk
===================================================

Why
---

r26's whole sign-off (``r26_whole``) failed only ``clocks``, on port skew
of ``core_clk`` in ``func``, ``bypass`` and ``mbist``: 55.9, 59.6 and
60.7 ps at SS, TT and FF against 50 ps, at three registers of the left
pocket (``u_power_sequencer/ack_pin``, the ``pwr_req`` register and
``isolate_left``). Port skew is the distance of a register on a port path
from the mean clock arrival of all the clock's registers, each arrival
taken midway between early and late, at every corner. The clock tree stage
and the ECO found no earlier leaf within 40 um for those registers
(``advance_late_port_clocks``).

Cause
-----

The committed flow at ``712c41b``, rebuilt from synthesis at 8 threads,
repeats the miss. Its clock tree stage ends with

.. code-block:: text

   u_reset_sync/first_stage$_DFF_P_: 51.7 ps after the mean, no earlier leaf within 40 um
   u_power_sequencer/ack_pin$_DFF_P_: 57.7 ps after the mean, no earlier leaf within 40 um
   u_power_sequencer/pwr_req$_DFF_P_: 57.8 ps after the mean, no earlier leaf within 40 um
   cts                    setup WNS      0.5 ps ...   hold WNS   -54.4 ps ...

and its worst hold at FF is ``pwr_ack`` into ``ack_pin``. The left pocket's
77 registers hang on six leaf buffers, all fed by one branch buffer of the
always-on tree. The tree builder puts that buffer and the two above it in
the switched region, and the move into the domains takes them down to the
bottom strip:

.. list-table:: Branch above the left pocket, on the rebuild's clock tree database (arrival at SS)
   :header-rows: 1

   * - buffer
     - placed by the tree builder (um)
     - after the move into the domains (um)
     - output (ps)
   * - ``clkbuf_2_1_0_core_clk_regs``
     - (141.2, 41.0)
     - (141.2, 7.2)
     - 385.1
   * - ``clkbuf_3_2_0_core_clk_regs``
     - (112.8, 20.8)
     - (112.8, 6.9)
     - 409.5
   * - ``clkbuf_4_5__f_core_clk_regs``
     - (92.8, 30.4)
     - (92.8, 6.6)
     - 435.2
   * - the pocket's leaf buffers (``clkbuf_leaf_0`` to ``4`` and ``152``)
     - (3.4 to 22.2, 41.2 to 58.2)
     - the same
     - 520.8 to 526.0

The other fifteen branch buffers of that level have their leaves within
50 um (Manhattan), and those leaves' registers lie -29.1 to +10.8 ps from
the mean. The pocket's leaves sit up to 141 um from theirs, and the wire alone takes the
clock from 464.7 ps at the branch buffer's output to 521.4 ps at the leaf
``clkbuf_leaf_2``'s input (late, SS). Its delay does not shrink with the
cells at FF, so the pocket runs later there (+52.0 to +58.1 ps at SS, +60.0
to +64.7 ps at FF). No other leaf of the always-on tree stands within 40 um
of the pocket, and the gated table's leaves beside it may not clock
always-on registers, so no reach of ``advance_late_port_clocks`` mends it.

The clock's trunk passes through the pocket: the port's net runs through
the tree builder's latency buffers (``delaybuf_9`` to ``18``) and the
trunk's wire buffer in the pocket, at 210.7 ps (SS) and 124.9 ps (FF),
before it leaves for the tree's root at (171.4, 83.3).

Fix
---

After the tree and the SRAM taps, the clock tree stage feeds every leaf
buffer in the left pocket from the last trunk net driven within 10 um of
the pocket, through a chain of ``BUFx12f`` buffers as long as brings the
pocket's registers nearest the mean at the slow and the fast corner
(``feed_pocket_leaves``). The chain stands beside the trunk's buffer and
is legalized with the repairs. A chain follows the tree's cells from
corner to corner, where a long wire from an earlier branch buffer would
have left the pocket late at FF again.

Trials
------

Both measured port skew with OpenROAD on placement parasitics, with the
clock wire on M5 as the stage sets it, one corner a session (SS, TT, FF),
against the mean of all 13,393 ``core_clk`` registers, over the 644
registers that the flow counts as port registers (sign-off counted 639 on
r26's final database).

- t25: ``feed_pocket_leaves`` on a copy of the rebuild's clock tree
  database (``5_1_cts.odb``), legalized; it chose 14 buffers
  (13 gave -7.6 and -17.6 ps, 14 gave +8.0 and -8.0 ps for the pocket's
  mean at the slow and the fast corner).
- t26: the clock tree stage of this branch from the rebuild's detailed
  placement, at 4 threads (1,082 s, 2.4 GB). It chose the same 14 buffers
  from the same trunk net (``net6346``).
- The flow at ``061938a``, which carries the fix and a BIST change of the
  RTL, rebuilt from synthesis at 8 threads: its clock tree stage chose 14
  buffers from ``net6347`` (the pocket at +57.2 and +64.3 ps before,
  +7.8 and -6.9 ps after), and ended at setup -2.0 ps, hold -7.6 ps at FF
  and +11.7 ps at SS.

.. list-table:: Port skew of ``core_clk`` and the left pocket's port registers (ps from the mean)
   :header-rows: 1

   * - database
     - corner
     - port skew
     - ``ack_pin``
     - ``pwr_req``
     - ``isolate_left``
     - ``u_reset_sync/first_stage``
   * - rebuild, clock tree stage
     - SS / TT / FF
     - 58.1 / 63.0 / 64.7
     - +58.0 / +62.9 / +64.6
     - +58.1 / +63.1 / +64.6
     - +52.7 / +58.2 / +60.0
     - +52.0 / +58.6 / +61.1
   * - t25
     - SS / TT / FF
     - 32.5 / 32.3 / 33.3
     - +16.1 / +5.8 / -1.1
     - +16.1 / +5.9 / -1.0
     - +10.2 / +0.2 / -6.5
     - +10.6 / +1.9 / -4.2
   * - t26
     - SS / TT / FF
     - 32.8 / 32.6 / 33.6
     - +13.9 / +3.8 / -3.2
     - +14.1 / +3.8 / -3.1
     - +7.6 / -2.2 / -9.2
     - +8.6 / -0.1 / -6.3
   * - rebuild of ``061938a``, clock tree stage
     - SS / TT / FF
     - 30.3 / 30.2 / 31.2
     - +14.0 / +4.7 / -1.8
     - +14.0 / +4.7 / -1.8
     - +9.2 / +0.2 / -6.4
     - +14.0 / +4.8 / -1.7

After the fix the port skew is set by registers of reorder lane 0 in the
lower left corner of the table (``done0``, ``done1``, ``hit``,
``row_valid``), 30 to 34 ps after the mean on the gated tree, which leaves
16 ps to the limit. The stage's end in t26 against the rebuild's:

.. code-block:: text

   rebuild  cts   setup WNS      0.5 ps TNS         0.0 ps   hold WNS   -54.4 ps TNS   -54.5 ps   slow hold WNS    11.0 ps
   t26      cts   setup WNS     -1.1 ps TNS        -2.1 ps   hold WNS    -0.2 ps TNS    -0.2 ps   slow hold WNS    11.0 ps

The hold miss on ``pwr_ack`` is gone; the hold repair added 50 buffers
(28 in the rebuild). The cell area grew by 3 um2.

Not checked
-----------

Routing, the ECO and sign-off have not run on t26's tree, so its port
skew is known only on placement parasitics. t26 ran at 4 threads where
the runs of record use 8. The pending row stays until a whole sign-off
passes.
