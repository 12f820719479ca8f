Interface
=========

``inlist_filter`` takes a stream of 64-bit column values, four to a beat, and
passes on the values that are in (or not in) a list of up to 1,024 constants,
packed in row order, with a bitmap of the rows that were selected. This page
gives everything that can be seen at the ports and in the test-data register,
so that you can build a testbench or a driver from it alone.

All times are in core clock cycles unless stated. A register bit is counted
from 0 at the least significant end. A 256-bit beat is split into four 64-bit
words, word *k* in bits ``64k+63:64k``, and word *k* is row (lane) *k*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - function
   * - ``core_clk``
     - in
     -
     - 1.0 GHz functional clock
   * - ``core_rst_n``
     - in
     - async
     - active-low reset of the core-clock logic, synchronized inside
   * - ``s_axis_tvalid``
     - in
     - core_clk
     - ingress beat valid
   * - ``s_axis_tready``
     - out
     - core_clk
     - ingress ready, driven by a register
   * - ``s_axis_tdata[255:0]``
     - in
     - core_clk
     - four 64-bit values, or a configuration beat
   * - ``s_axis_tkeep[31:0]``
     - in
     - core_clk
     - byte enables, eight per row
   * - ``s_axis_tlast``
     - in
     - core_clk
     - last beat of a packet
   * - ``s_axis_tuser``
     - in
     - core_clk
     - 1 on the first beat of a configuration packet
   * - ``m_axis_tvalid``
     - out
     - core_clk
     - egress beat valid
   * - ``m_axis_tready``
     - in
     - core_clk
     - egress ready, used in the same cycle
   * - ``m_axis_tdata[255:0]``
     - out
     - core_clk
     - selected values packed into the low words, or a status beat
   * - ``m_axis_tkeep[31:0]``
     - out
     - core_clk
     - eight bits set for each packed word
   * - ``m_axis_tlast``
     - out
     - core_clk
     - copy of the ingress ``tlast`` of the beat
   * - ``m_axis_tuser[5:0]``
     - out
     - core_clk
     - bitmap and flags, see below
   * - ``pwr_req``
     - out
     - core_clk
     - request for ``VDD_SW`` to the chip power manager
   * - ``pwr_ack``
     - in
     - core_clk
     - ``VDD_SW`` is up (1) or down (0)
   * - ``tck``
     - in
     -
     - 50 MHz test clock, asynchronous to ``core_clk``
   * - ``tap_reset``
     - in
     - tck
     - synchronous reset of the test-data register (Test-Logic-Reset)
   * - ``tap_sel``
     - in
     - tck
     - the chip's TAP has selected this register
   * - ``tap_capture``
     - in
     - tck
     - Capture-DR
   * - ``tap_shift``
     - in
     - tck
     - Shift-DR
   * - ``tap_update``
     - in
     - tck
     - Update-DR
   * - ``tap_tdi``
     - in
     - tck
     - serial data in
   * - ``tap_tdo``
     - out
     - tck
     - serial data out, driven by a register
   * - ``scan_en``
     - in
     - both
     - scan shift enable
   * - ``scan_mode``
     - in
     - both
     - scan test mode, static during a test
   * - ``scan_in[23:0]``
     - in
     - both
     - chain inputs
   * - ``scan_out[23:0]``
     - out
     - both
     - chain outputs

The scan ports exist from the first RTL so that the RTL, the netlists and the
LEF agree. In the RTL and the synthesized netlist ``scan_out`` is held at 0
and ``scan_in`` and ``scan_en`` are not read; the chains are stitched in
layout. Chains 0 to 17 hold the switched domain's flops, 18 to 22 the
always-on flops of ``core_clk`` and 23 those of ``tck``. The end of every
chain passes an AND gate with ``scan_mode``, and the gates of chains 0 to 17
(``u_iso_scan``, in the left pocket) are also their isolation clamps. Every
bit of ``scan_out`` is therefore 0 while ``scan_mode`` is 0, whether the
table is powered or not. ``scan_mode`` is read from the start: it enables
every clock gate, forces ``pwr_req`` to 1, holds the isolation enables
inactive and opens the gates of every chain.

Every output port is driven straight by a register. Both AXI4-Stream
interfaces follow the AXI4-Stream protocol: a transfer happens on a rising
edge of ``core_clk`` at which ``tvalid`` and ``tready`` are both 1, and a
source never withdraws ``tvalid`` or changes its payload before the transfer.

Data beats
----------

A data packet is a run of beats whose first beat has ``s_axis_tuser`` at 0.
Row *k* of a beat is valid when all eight bits ``s_axis_tkeep[8k+7:8k]`` are
set. A row with any other ``tkeep`` pattern is invalid: it is never looked
up and never selected in any mode, and its value is dropped. Narrower column
types are sent zero-extended to 64 bits.

Every data beat produces exactly one egress beat, and egress beats leave in
the order in which the data beats arrived. In the egress beat:

* ``m_axis_tuser[3:0]`` is the selection bitmap: bit *k* is 1 when row *k*
  was valid and selected.
* The selected values are packed into the low words in row order. If *n* rows
  were selected, ``m_axis_tkeep`` has its low ``8n`` bits set, and words *n*
  to 3 of ``m_axis_tdata`` are 0.
* ``m_axis_tlast`` equals the ingress beat's ``s_axis_tlast``.
* ``m_axis_tuser[4]`` is 0 and ``m_axis_tuser[5]`` is the unfiltered flag.

A beat with no selected row still leaves, with ``m_axis_tkeep`` at 0.

Selection
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - mode
     - list
     - a valid row is selected when
     - ``m_axis_tuser[5]``
   * - ``bypass``
     - any
     - always
     - 0
   * - ``in``
     - valid
     - its value is in the list
     - 0
   * - ``not_in``
     - valid
     - its value is not in the list
     - 0
   * - ``in``, ``not_in``
     - invalid
     - always
     - 1

A list is valid after a load that succeeded. It becomes invalid after a load
that failed, after a memory BIST run, after a fall of ``pwr_ack`` that was not
requested, and after ``core_rst_n``. After reset the mode is ``bypass`` and the
list is invalid. A valid list with no constants (an empty list) contains no
value: every valid row is selected in ``not_in`` mode and none in ``in`` mode.

While the mode is ``bypass``, the list is invalid or the list is empty, rows
take the always-on bypass path at one beat per cycle and the table is not
used. In ``bypass`` mode the switched domain (``VDD_SW``) is powered down.
In modes ``in`` and ``not_in`` it stays on, also after a failed load and with
the empty list, unless a power fault has taken it down
(see `Power handshake`_).

Configuration packets
---------------------

A packet whose first beat has ``s_axis_tuser`` at 1 is a configuration packet.
Every beat up to and including the one with ``s_axis_tlast`` belongs to it,
whatever their ``tuser``. Configuration packets are consumed and never
forwarded. A configuration packet takes effect only after every data row that
arrived before it has left the egress, and no data row that arrives after it
enters the table before it has been carried out. Beats that cannot go on yet
wait in a two-beat buffer at the ingress, and ``s_axis_tready`` is 0 while the
buffer is full. While a packet waits, at most one beat after its header is
taken. While a load runs, or a BIST start waits or runs, at most two data
beats are taken.

The first beat is the header. Its ``tkeep`` is not read.

.. list-table:: Header beat
   :header-rows: 1
   :widths: 20 15 65

   * - word
     - bits
     - field
   * - 0
     - 7:0
     - opcode: ``0x01`` load, ``0x02`` bypass, any other value is ignored
   * - 0
     - 8
     - load only: 0 selects mode ``in``, 1 selects mode ``not_in``
   * - 0
     - 63:9
     - not read
   * - 1
     - 63:0
     - load only: seed of sub-table 0
   * - 2
     - 63:0
     - load only: seed of sub-table 1
   * - 3
     - 63:0
     - not read

A **bypass** packet sets the mode to ``bypass``, makes the list invalid and
powers the table down. Its other beats are not read. It produces no egress
beat. A packet with an unknown opcode is consumed with no effect, once every
earlier data row has left, like any packet.

A **load** packet sets the mode, loads the list and produces exactly one status
beat. The beats after the header carry the constants: every valid row of those
beats (all eight ``tkeep`` bits set) is one constant, taken in beat and row
order and numbered from 0. Invalid rows are skipped and take no number. A load
packet whose header has ``tlast`` set loads the empty list. If the table is
off, it is powered up before the load starts.

Constant 0 is the list's first constant, called c0. It marks empty table
slots, so it is held in a register and never written as an entry.

The loader takes the constants one at a time, in order:

1. A constant numbered 1,024 or more fails the load at its number, even if
   it repeats an earlier one.
2. A constant equal to c0, or equal to a constant already in the table, is
   skipped. It counts as loaded and does not change the table.
3. Otherwise it is inserted by the cuckoo procedure below. If the insert
   fails, the load fails at this constant's number.

After a failure the rest of the packet is consumed and not read.

Status beat
~~~~~~~~~~~

A load ends with one status beat, in stream order: after every data beat that
arrived before the packet and before every data beat after it. It has
``m_axis_tuser`` = ``6'b010000``, all 32 ``tkeep`` bits set and ``tlast`` 1.

.. list-table:: Status beat
   :header-rows: 1
   :widths: 15 15 70

   * - word
     - bits
     - field
   * - 0
     - 10:0
     - number of distinct values in the list, c0 included (after a failure:
       distinct values loaded before the failing constant)
   * - 0
     - 16
     - load failed
   * - 0
     - 17
     - power fault (see `Power handshake`_); words 0 to 1 are otherwise 0
   * - 1
     - 10:0
     - number of the constant that failed, 0 when the load succeeded
   * - 2
     - 6:0
     - power fault only: number of data beats lost
   * - all
     - others
     - 0

Hash functions
--------------

Each sub-table *t* (0 or 1) has an H3 hash defined by a 64 x 10 bit matrix
``Q_t``. The load expands the seed ``s_t`` of its header into ``Q_t`` with
the xorshift sequence::

    x(0)   = s_t
    x(j+1) = f(x(j)),  where f(x): x ^= x << 13; x ^= x >> 7; x ^= x << 17 (64-bit)
    Q_t[i] = x(i+1)[9:0],  i = 0 .. 63

The hash of a value ``v`` is the XOR of the rows ``Q_t[i]`` for which
``v[i]`` is 1 (0 when ``v`` is 0). Of the 10-bit hash, bits 9:8 select one of
the sub-table's four banks and bits 7:0 the slot in that bank. A seed of 0
gives an all-zero matrix, which sends every value to slot 0 of bank 0, so
such a load fails as soon as a third distinct value arrives.

Cuckoo insert
~~~~~~~~~~~~~

``T_t[h]`` is the slot that hash *h* selects in sub-table *t*. A slot is free
when it holds c0. A constant ``x`` is inserted as follows, and the model in
``model/`` follows the same steps::

    if T_0[h_0(x)] is free:  write x there, done
    if T_1[h_1(x)] is free:  write x there, done
    cur = x, t = 0, moves = 0
    loop:
        s = h_t(cur)
        if T_t[s] is free:   write cur there, done
        if moves == 64:      fail
        swap cur with T_t[s], moves += 1, t = 1 - t

A failed insert leaves one earlier constant out of the table, so the list is
invalid after it. Software reloads with other seeds.

Bank conflicts and ordering
---------------------------

Inside the table the order of lookups is free, and only these rules can be
seen at the ports:

* Two lanes that address one bank in the same cycle: one is granted, and the
  other's request waits in its lane's replay queue. Each lane's replay queue
  has ``REPLAY_ENTRIES/2`` entries per sub-table. A bank serves waiting replays
  before new requests, and picks among lanes round-robin. Every request is
  served within a bounded time, so no row waits for ever.
* A replay and a new request of one lane on one bank: the replay goes first.
* Two lookups of one slot: both read the same value. Lookups never write.
* The loader and lookups never run together: a load starts only after the
  table path is empty, and data beats wait at the ingress until it ends.
* Memory BIST and traffic never run together, by the same rule.
* A BIST start is carried out after every configuration packet whose header
  was transferred by the edge where the core takes the start (see
  `Memory BIST`_), and before every packet whose header was transferred
  later.

Results leave strictly in arrival order whatever the order of lookups.

Throughput
~~~~~~~~~~

The bypass path carries one beat per cycle with ``m_axis_tready`` at 1. The
table path carries at most one beat (four values) per cycle, and at least 2.5
valid values per cycle on average over a long run of uniformly distributed
keys with all rows valid, ``m_axis_tready`` at 1 and ``REPLAY_ENTRIES`` = 8.
The latency through either path is not fixed and a testbench must not depend
on it.

Power handshake
---------------

The table lies in the switched supply ``VDD_SW``. ``pwr_req`` and ``pwr_ack``
form a four-phase handshake with the chip power manager:

1. Power-up starts only from the off state (``pwr_req`` 0 and ``pwr_ack`` 0).
   The block raises ``pwr_req`` and waits for ``pwr_ack`` at 1. It then runs
   the table clock with the table reset held for 17 table-clock edges,
   releases the reset and then lowers the isolation enables.
2. Power-down waits until the table path is empty. It then raises the
   isolation enables, asserts the table reset for 4 table-clock edges,
   stops the table clock, lowers ``pwr_req`` and waits for ``pwr_ack`` at 0.

Once a sequence has started, its steps follow at fixed ``core_clk`` edges.
Power-up counts from edge 0, the rising edge at which the block first
samples ``pwr_ack`` at 1. Power-down counts from edge 0, the edge that
transfers the header of a bypass packet, when the table is on, no earlier
BIST start waits and every earlier beat has left the egress. A table reset or
table clock enable that changes on an edge acts on the table from the next
edge on.

.. list-table:: Power sequence timing
   :header-rows: 1
   :widths: 15 12 73

   * - sequence
     - edge
     - event
   * - power-up
     - 2 to 18
     - the table clock runs with the table reset asserted (17 edges)
   * - power-up
     - 18
     - the table reset is released
   * - power-up
     - 20
     - the isolation enables fall and the table is on
   * - power-up
     - 21
     - a BIST run that waited for the table starts
   * - power-down
     - 4
     - the isolation enables rise
   * - power-down
     - 5
     - the table reset is asserted
   * - power-down
     - 6 to 9
     - the table clock runs with the table reset asserted (4 edges), then
       stops
   * - power-down
     - 10
     - ``pwr_req`` falls

The power manager may take any time to answer. The block never lowers
``pwr_req`` before ``pwr_ack`` has risen, nor raises it again before
``pwr_ack`` has fallen.

A fall of ``pwr_ack`` while ``pwr_req`` is 1 and ``pwr_ack`` had risen is a
power fault. The block then raises isolation, asserts the table reset, clears
its count of beats in the table, stops the table clock, lowers ``pwr_req``
and reaches the off state without further help. The clamps close on the
second edge after ``pwr_ack`` falls. A power manager that lowers ``pwr_ack``
without a request keeps ``VDD_SW`` in range for at least 3 ``core_clk``
cycles after it. A fall first sampled on power-down edge 10, where
``pwr_req`` falls, ends the power-down normally, with no status beat.

After a power fault the list is invalid. Rows inside the table are lost, and a
row taken up to one edge after the edge that samples the fall can be among
them. The block emits one status beat with the power fault bit set and the
number of lost data beats, in the place of those beats in the stream. Rows
still in the block that are not lost may leave with the list already invalid.
When no row is lost, the place of the status beat among them is free.

A load that was running ends with the fault's status beat in place of its own,
and its remaining beats are consumed. It leaves the mode that it set. A load
that still waits for its power-up is carried out after the fault, with its own
status beat. A BIST run that was running ends with done and fail both at 1. A
BIST start that has not yet begun its run is carried out after the fault, in
its place.

While ``scan_mode`` is 1, ``pwr_req`` is 1.

Isolation
---------

Every signal from the table into the always-on logic passes a clamp, an AND
gate (off value 0) or an OR gate (off value 1). The clamps of the chain ends
are enabled while ``scan_mode`` is 0. Every other clamp is enabled by a
registered isolation enable from the power sequencer, and while ``scan_mode``
is 1 these enables are held inactive after their registers.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - signal
     - off value
     - use
   * - beat valid, bitmap, ``tlast``, data
     - 0
     - retired beat toward the egress
   * - lane credit returns (4)
     - 0
     - lane queue entries freed
   * - loader ready, loader status valid, status fields
     - 0
     - load handshake and status beat
   * - BIST done
     - 1
     - end of a BIST run
   * - BIST fail flags (12)
     - 1
     - per-macro result
   * - ends of scan chains 0 to 17, enabled by ``scan_mode`` at 0
     - 0
     - ``scan_out[17:0]``

Test-data register
------------------

A 16-bit test-data register is reached through the chip's IEEE 1149.1 TAP,
with a capture and shift stage and an update stage, as in *Boundary-Scan
Design of Electronic Circuits* (Proc. XLVI ETRAN Conference, 2002), section 2.
The chip's TAP controller drives ``tap_sel`` and the state signals. All are
sampled by this block on ``tck`` edges:

* On a rising edge with ``tap_reset`` 1, the shift stage is cleared.
* Else, on a rising edge with ``tap_sel`` and ``tap_capture`` 1, the shift
  stage loads the capture value below.
* Else, on a rising edge with ``tap_sel`` and ``tap_shift`` 1, the shift stage
  moves one place toward bit 0, bit 15 takes ``tap_tdi``.
* ``tap_tdo`` is bit 0 of the shift stage.
* On a falling edge with ``tap_reset`` 1, or with ``tap_sel`` 0, the update
  stage (the start bit) is cleared.
* Else, on a falling edge with ``tap_update`` 1, the start bit takes bit 0 of
  the shift stage.

.. list-table:: Capture value
   :header-rows: 1
   :widths: 15 85

   * - bit
     - field
   * - 0
     - BIST done
   * - 1
     - BIST failed (OR of bits 13:2)
   * - 9:2
     - fail flag of set bank 0 to 7 (sub-table 0 banks 0 to 3, then sub-table 1)
   * - 13:10
     - fail flag of reorder buffer 0 to 3
   * - 14
     - table powered (the sequencer is in its on state)
   * - 15
     - start bit as held in the update stage

While done reads 0, bits 13:1 read 1.

Memory BIST
~~~~~~~~~~~

A rising edge of the start bit, as seen by the core clock, starts one memory
BIST run. Holding the bit at 1 starts nothing more. A rising edge during a run
starts one more run after it, and done stays 0 until that run ends. Selecting
the register alone starts nothing, and a start bit left at 1 across a reset
starts nothing.

The core takes a start on the ``core_clk`` edge after the one at which the
start bit's rise leaves its two-register synchronizer, and the start takes its
place in the stream at that edge. Every beat transferred at the ingress at
or before that edge is carried out before the run, and a configuration packet
whose header was transferred by then goes before the run as a whole, its
later beats included. Every data beat or packet transferred after that edge
waits until the run has ended. As for a load, the table path then empties and
the table is powered up if it is off.

The run tests all 12 macros at the core clock with March C-
(``{w0}; up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); {r0}``, with 0 the
all-zero word and 1 the all-one word) and ends with done at 1 and each fail
flag at 1 for a macro in which some read differed.

Done and the fail flags are always-on registers. The fail flags change only
while the test-data register cannot sample them, which is when done has been
0 for 64 ``core_clk`` cycles and the register's synchronized done, brought
back to ``core_clk`` through two registers, reads 0. Done falls when a start
is taken. At the end of the run the fail flags are loaded with its result and
done rises on the same edge if both conditions hold, or else on the first
edge where they do. With ``tck`` running they already hold when a run ends
normally. A power fault during a run loads every fail flag with 1 in the same
way.

Reset lowers done at once. The fail flags are then set to 1 and done rises
once both conditions hold, which with ``tck`` at 50 MHz is about 64 to 70
``core_clk`` cycles after the reset is released. While ``tck`` is stopped,
done stays 0 and the fail flags keep their values.

The macros' contents are lost, so the list is invalid after a run. If the
mode is ``bypass``, the table is powered down again after it.

A run starts when the table path is empty and the table is on, and then
takes a fixed time. Done is read through the test-data register, whose
capture stage sees it two ``tck`` edges late.

.. list-table:: BIST run timing
   :header-rows: 1
   :widths: 75 25

   * - interval
     - ``core_clk`` cycles
   * - start of the run to done at 1
     - 2,565
   * - done at 1 to ``pwr_req`` at 0, mode ``bypass``
     - 9
   * - ``pwr_ack`` first sampled at 1 to ``pwr_req`` at 0, for a run that
       powers the table up in mode ``bypass`` (it starts on power-up edge 21)
     - 2,595

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 16 16 68

   * - reset
     - minimum
     - effect alone
   * - ``core_rst_n`` at 0
     - 8 ``core_clk`` cycles
     - Clears every core-clock register of the always-on logic: mode
       ``bypass``, list invalid, BIST done at 0 (see `Memory BIST`_ for the
       fail flags), egress and ingress empty, ``s_axis_tready`` and
       ``m_axis_tvalid`` at 0. Raises isolation, asserts the table reset
       and lowers ``pwr_req`` (see below for when). Rows in flight are
       lost. If ``pwr_ack`` is 1, the block waits for it to fall before it
       can power up again. The test-data register is not touched, and a start
       bit held there starts nothing.
   * - ``tap_reset`` at 1
     - 2 ``tck`` cycles
     - Clears the shift stage and the start bit. The core logic, a BIST run
       and its result are not touched.
   * - table reset (inner)
     - exactly 17 table-clock edges at power-up, 4 at power-down
     - Issued by the sequencer. Clears every register of the table with its
       clock running. The always-on count of beats in the table is cleared
       with it.

``core_rst_n`` may change at any time. Because the kit's scan flip-flops have
no asynchronous reset, both its assertion and its release pass a
two-register synchronizer and one register of the reset tree: the always-on
registers enter reset on the fourth rising edge of ``core_clk`` after
``core_rst_n`` falls and leave it on the fourth after it rises. A transfer in
the first three cycles of a reset may be accepted and is then lost with the
other rows in flight. From the fourth edge on, ``s_axis_tready``,
``m_axis_tvalid`` and ``pwr_req`` are 0, and ``s_axis_tready`` rises no
earlier than 4 cycles after the release, so no transfer is accepted while the
logic behind the ingress is in reset. ``tap_reset`` is sampled on ``tck``, so it needs both
a rising and a falling edge of ``tck``; the test-data register accepts a
capture or shift from the first rising edge after ``tap_reset`` falls. Data,
keys and table contents have no reset.
