Integration notes
=================

``inlist_filter`` is handed to the chip as one flat hard block, one in each
of the 16 column-scan engines. Its outline is an L whose upper-right notch
holds the page decoder, and it takes two supplies from its own bumps: the
always-on ``VDD`` and ``VDD_SW``, which the chip power manager switches for
the set table. This page tells you how to place, supply, clock, constrain
and test the block in the chip's top.

The geometry on this page is that of the run of record, and the figures
measured on its layout (slack, clock arrival, IR drop, power, area and chain
lengths) stand together in one table in section Figures and open items. The
tables of the outline and the pins are generated from the run's placed
database, whose pins are final because no stage after the power grid moves a
pin.

Hand-off views
--------------

``make views`` builds the views from the final database into
``build/views/``. The abstract and the timing models are committed in
``views/``, built from the final database of the run of record.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``build/views/inlist_filter.gds``
     - routed layout, in which the 12 memories are empty cells named by
       their masters (the kit's memories have no layout)
   * - ``build/views/inlist_filter.v``
     - netlist of the final database
   * - ``build/views/inlist_filter_pg.v``
     - the same netlist with the supply ports ``VDD``, ``VDD_SW`` and
       ``VSS`` connected to every cell and macro
   * - ``build/views/inlist_filter.spef``
     - parasitics of the routed design
   * - ``build/views/sdc/inlist_filter_func.sdc``, ``_bypass.sdc``,
       ``_mbist.sdc``, ``_shift.sdc``
     - constraints of the four modes
   * - ``build/views/inlist_filter.upf``
     - power intent with the domains, supply states and isolation
   * - ``build/views/ir/ir_VDD.png``, ``ir_VDD_SW.png``, ``ir_VSS.png``
     - static IR drop maps of the three rails, by the project's estimate at
       1.25 times the power
   * - ``build/views/inlist_filter_chains.txt``
     - scan chain order (``make chain-order``)
   * - ``views/inlist_filter.lef``
     - abstract of the L-shaped outline, its pins and obstructions
   * - ``views/inlist_filter_func_ss.lib``, ``_func_tt.lib``,
       ``_func_ff.lib``
     - timing models of mode ``func`` at the three corners (``bypass`` has
       the same arcs)

Outline and placement
---------------------

The block's origin is the lower-left corner of its bounding box. Place the
block in orientation R0 only, with its origin on a point of the chip's 50 um
bump grid. The power grid, its bump sites and the IR analysis are laid out
from that origin, and the notch must face the page decoder.

The notch takes the die's upper-right corner, a third of the width and 40%
of the height. The block's DEF gives the bounding box as the die, with a
placement blockage over the notch and a routing obstruction on every routing
layer that starts 0.1 um inside the notch's edges. The LEF describes the L
itself. The M8 and M9 straps stop 0.5 um short of the notch, and no other
shape of the block reaches past the routing obstruction's edge, 0.1 um
inside it, so the page decoder and the top may use every layer there. The
GDS also carries the placement blockages on layer 31/0, one of them over the
whole notch. That layer is not in the kit's layer map, so leave it out when
you merge.

Place the page decoder in the notch, abutting its two inner edges. The
ingress pins stand on those edges (lanes 0 and 1 and the stream controls on
the left edge, lanes 2 and 3 on the bottom edge), so the decoder's egress
pins should face them. The ingress budget assumes this abutment and a load
of 4 fF on ``s_axis_tready``.

.. include:: pin_table.rst
   :end-before: .. signal pins by edge

Pins
----

Signals route inside the block on M1 to M7, and M8 and M9 carry its power
grid, so route nothing of the top across the L. Every signal pin sits on a
routing track at the outline: M4 on vertical edges, M5 on horizontal ones.
The tables below give each edge's pins, and buses as ranges in bit order
with their first and last positions. The LEF holds every pin's exact shape.
``make pin-table`` writes these tables and the outline's again from the
final database (``scripts/pin_table.tcl``), and the first line of the
generated file names the run and the database they come from.

The egress pins sit on the bottom edge, centred under the egress pocket's
bump site at (200, 0). The TAP, power handshake, clock and reset pins sit on
the left edge at the left pocket, with the scan pins above them. What each
port does is given in the interface specification, section Ports.

.. include:: pin_table.rst
   :start-after: .. signal pins by edge

Power
-----

``VDD`` supplies the always-on domain ``PD_AON`` (ingress, egress, bypass,
configuration decoder, power sequencer, TAP register and the isolation
clamps). ``VDD_SW`` supplies ``PD_TABLE``, the switched table with all 12
memories. Both are nominally 0.70 V and share ``VSS``. The block contains
no power switch. The chip power manager switches ``VDD_SW`` outside the
block and answers the block's requests on ``pwr_req`` and ``pwr_ack``.

Every M9 strap of the three nets is a supply pin (see the supply pins under
Pins). Below the M8 and M9 mesh, M5, M6 and M7 straps at 5.4 um take the
current down to the M1 and M2 rails, an added M5 strap of each net lies
within 1.08 um of the rails of every row that ends at a memory's halo, and
over each memory a denser grid of its own (M5 straps at 1.08 um, M6 at
2.7 um) takes it to the memory's M4 pins.

The block is designed for bumps on a 50 um grid from its origin. Put a bump
of the named net at every site below, and land its 16 um pad on the M9
straps of that net under it over the whole overlap. Sign-off feeds the grid
at 1.6 um points that tile those overlaps, so a pad that reaches only part
of a strap leaves the block with more drop than sign-off reads.

.. list-table:: Bump sites (x, y in um from the block origin)
   :header-rows: 1
   :widths: 12 38 50

   * - net
     - sites
     - feeds
   * - ``VDD``
     - (0, 50), (200, 0), (200, 100)
     - the left pocket (TAP register, sequencer, reset synchronizer), the
       egress pocket (egress, bypass merge) and the ingress pocket (ingress,
       configuration decoder)
   * - ``VDD``
     - (50, 0), (250, 0), (250, 100)
     - the always-on strips along the bottom edge and along the notch's
       bottom edge
   * - ``VDD_SW``
     - (0, 150), (50, 100), (100, 50), (100, 150), (150, 50), (150, 100),
       (200, 50)
     - the switched region: lanes, replay queues, arbiters, loader, BIST and
       the 12 memories
   * - ``VSS``
     - (0, 0), (0, 100), (50, 50), (50, 150), (100, 0), (100, 100),
       (150, 0), (150, 150), (250, 50)
     - both domains

Power-manager handshake
~~~~~~~~~~~~~~~~~~~~~~~

``pwr_req`` and ``pwr_ack`` form a four-phase handshake. To power up, the
block raises ``pwr_req``, and you raise ``pwr_ack`` once ``VDD_SW`` is up.
To power down, the block isolates and resets the table, stops its clock and
lowers ``pwr_req``, and you lower ``pwr_ack`` once ``VDD_SW`` is off. The
power manager may take any time to answer. The interface specification,
section Power handshake, gives the block's steps and their cycle counts.

Both signals belong to ``core_clk``. ``pwr_req`` leaves a register, and
``pwr_ack`` is captured by one register at its pin with no synchronizer, so
the power manager must drive it from ``core_clk`` as well. Each way has
550 ps outside the block.

A fall of ``pwr_ack`` that the block did not request is a power fault. The
block then isolates and resets the table, lowers ``pwr_req`` and reaches the
off state alone. The interface specification, section Power handshake, gives
the edge on which the clamps close and how long ``VDD_SW`` must stay in range
after the fall. Rows inside the table are lost and reported in one status
beat, and the list becomes invalid. While ``scan_mode`` is 1,
``pwr_req`` is held at 1, so the power manager must keep ``VDD_SW`` on
during scan test.

The isolation clamps are plain AND and OR cells inside the block's always-on
area, and every output port is driven from the always-on domain. The top
needs no isolation of its own for the block. The off value of each clamped
signal is listed in the interface specification, section Isolation.

The hand-off power intent (``inlist_filter.upf``) describes the clamps as
isolation strategies of ``PD_TABLE`` in its parent, so that no tool adds
isolation of its own. AND2 cells with clamp value 0 take the ingress and
egress signals, and OR2 cells with clamp value 1 take BIST done and the fail
flags, each enabled high by a pocket's isolation enable. AND2 cells with
clamp value 0 take the chain ends (``u_table/scan_out``), enabled by
``scan_mode`` with sense low.

Clocks and port timing
----------------------

``core_clk`` runs at 1.0 GHz and ``tck`` at 50 MHz, asynchronous to each
other. In scan shift both run at 100 MHz. Each has one tree inside the block,
and the table branch of ``core_clk`` passes an always-on clock gate.

Every port budget counts from the mean clock arrival at the block's port
registers, so balance the top's clock at the block's pin against the
neighbour's flops by that mean insertion. The specification allows the clock
of each port register to differ from that mean by at most 50 ps. Section
Figures and open items gives the mean at each corner and the registers that
miss the 50 ps. The minimum
delay of every budget is 0. Every input is timed with a ``BUFx4_ASAP7_75t_R``
driver, and every output but ``s_axis_tready`` with 8 fF of load.

.. list-table:: Port budgets outside the block
   :header-rows: 1
   :widths: 24 40 18 18

   * - interface
     - ports
     - clock
     - budget
   * - ingress
     - ``s_axis_*``, in and out
     - ``core_clk``
     - 350 ps
   * - egress
     - ``m_axis_*``, in and out
     - ``core_clk``
     - 450 ps
   * - power handshake
     - ``pwr_req``, ``pwr_ack``
     - ``core_clk``
     - 550 ps
   * - TAP segment
     - ``tap_*``
     - ``tck``
     - 8 ns
   * - scan
     - ``scan_*``
     - both
     - 35% of the period
   * - every port in ``shift``
     -
     - both at 10 ns
     - 3.5 ns

``core_rst_n`` has no port budget. It is bounded to 1 ns into its
synchronizer.

.. list-table:: Corners of the timing views
   :header-rows: 1
   :widths: 20 40 40

   * - corner
     - supply
     - temperature
   * - SS
     - 0.63 V
     - 100 C
   * - TT
     - 0.70 V
     - 25 C
   * - FF
     - 0.77 V
     - 0 C

Sign-off times every mode at all three corners with 5% on-chip variation,
and reads power, IR drop and clock-pin slew at TT. One set of RC rules
serves every corner, so one SPEF serves them all. The memories have a
typical view only, used at every corner with 10% of derate in place of 5%.

IR drop
-------

The block's IR drop figures (section Figures and open items) are static
drops inside the block, from ideal supplies at the bump sites. The drop of
the top's own path to those bumps (package, bumps and the chip grid) adds to
them, so the chip shares out its budget of 3% at 1.25 times the workload's
power between its own path and the block. On each rail the block leaves you
the 3% less its estimate at 1.25 times the power.

Sign-off reads the drop at the workload's power. It counts each memory at its
Liberty power plus the specification's figure for the macro, which adds
0.1 mW to a set bank and nothing to a reorder buffer, since the reorder
buffer's Liberty power (5.6 mW) is already above the 1.5 mW that the
requirements count. The estimate (``scripts/ir_estimate``) counts the
memories at the requirements' 3.0 and 1.5 mW and the cells by Liberty at TT
with 0.2 transitions a cycle.

Test access
-----------

TAP segment
~~~~~~~~~~~

The block holds one 16-bit test-data register for the chip's IEEE 1149.1 TAP.
Decode an instruction of your TAP to it and drive ``tap_sel`` while it is
selected, with ``tap_capture``, ``tap_shift`` and ``tap_update`` from the TAP
controller's states and ``tap_reset`` in Test-Logic-Reset. The register
shifts toward bit 0, takes ``tap_tdi`` into bit 15 and drives ``tap_tdo``
from bit 0. Capture and shift act on the rising edge of ``tck`` and update on
the falling edge. ``tap_tdo`` changes after the rising edge, so retime it to
the falling edge in the TAP's output stage, as the standard requires for TDO.
All TAP ports have 8 ns outside the block.

To run memory BIST, shift a 1 into bit 0 and pass Update-DR. Then capture
and read until bit 0 (done) is 1, and read the fail flags of the 12 memories
in the same capture. A run powers the table up if it is off, and the loaded
list is invalid afterwards. The field of every bit, the rules of the start
bit and the exact length of a run are in the interface specification,
sections Test-data register and Memory BIST.

Scan chains
~~~~~~~~~~~

The block has 24 scan chains, each within one clock and one power domain,
stitched by location in the layout. ``scan_in[n]`` and ``scan_out[n]`` are
the ends of chain *n*.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 40 40

   * - chains
     - domain
     - clock
   * - 0 to 17
     - ``PD_TABLE``
     - ``core_clk``
   * - 18 to 22
     - ``PD_AON``
     - ``core_clk``
   * - 23
     - ``PD_AON``
     - ``tck``

A chain holds at most 600 flops. Both clocks shift at 100 MHz. Hold
``scan_mode`` at 1 for the whole test, and ``scan_en`` at 1 to shift and at 0
to capture.
``scan_mode`` enables every clock gate, holds the isolation enables inactive
and holds ``pwr_req`` at 1. Each flop's ``QN`` drives the next flop's scan
input, so a bit is inverted at every flop. The chain order file
``build/views/inlist_filter_chains.txt`` lists each chain's flops from
``scan_in`` to ``scan_out`` with that parity (``make chain-order``).

The end of every chain passes an AND gate with ``scan_mode``, in
``u_iso_scan`` for chains 0 to 17, whose gates are also their isolation
clamps, and in ``u_scan_gate`` for chains 18 to 23. Every bit of
``scan_out`` is therefore 0 outside scan mode, whether the table is powered
or not, as the interface specification, section Ports, describes.

Resets
------

``core_rst_n`` is active low and asynchronous at the pin. Hold it low for at
least 8 ``core_clk`` cycles. It is synchronized inside and resets the
always-on core-clock logic, which in turn powers the table down and resets
it. ``tap_reset`` is synchronous to ``tck`` and resets the test-data
register alone. Hold it high for at least 2 ``tck`` cycles. The two resets
need no order between them. What each reset clears, and when the ports
respond, is given in the interface specification, section Resets.

Figures and open items
----------------------

.. list-table:: Figures of run r28 (whole sign-off ``r28_pass``)
   :header-rows: 1
   :widths: 55 45

   * - figure
     - value
   * - worst setup slack, ``func``, ``bypass`` and ``mbist``
     - +17.1 ps at SS, +140.3 at TT, +195.8 at FF
   * - worst setup slack, ``shift``
     - +682.3 ps at SS, +782.5 at TT, +839.2 at FF
   * - worst hold slack, every mode
     - +8.5 ps at SS, +13.3 at TT, +8.6 at FF
   * - port skew of ``core_clk`` at the port registers (at most 50 ps)
     - 31.2 ps
   * - static IR drop at the workload's power (at most 2.4%)
     - ``VDD`` 2.20%, ``VDD_SW`` 2.08%, ``VSS`` 2.32%
   * - IR drop estimate at 1.25 times the power (at most 3%)
     - ``VDD`` 2.25%, ``VDD_SW`` 2.07%, ``VSS`` 2.12%
   * - total power on the workload at TT
     - 98.3 mW
   * - die, the bounding box of the L (at most 44,600 um2)
     - 44,529 um2
   * - utilization of the L (54% planned)
     - 54.3%
   * - flops per scan chain
     - 18 to 592

Some figures rest on models that the kit gives only in part, and are
estimates:

* Timing of every path through a memory, since the memories have a typical
  view only.
* Power and IR drop, since the memories' power is their Liberty figure plus
  the specification's figure per macro, and the activity comes from a run
  without cell delays.

The block is signed off: the whole sign-off of r28 passes every check, and
``signoff/pending`` is empty. ``VSS``'s static drop at the workload's
power, 16.2 mV (2.32%), lies 0.6 mV under its limit of 2.4%.
