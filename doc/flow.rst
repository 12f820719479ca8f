Running the flow
================

The flow builds ``inlist_filter`` from its RTL to the final database with
OpenROAD-flow-scripts for synthesis and the project's own Tcl stages after
it. Each stage saves a database under ``build/flow/``, and make reruns a
stage only when the content of its inputs changes. This page tells you what
each make target runs. The README gives the tools you need.

Test
----

``make test`` runs what CI runs on every landing. It runs the reference
model's tests, the check of the UPF's isolation strategies
(``scripts/upf_isolation_check``), ``signoff run signoff/inlist_filter.toml
--only lock,design,bench,mutants``, the held-data assertion and the BIST
fail-flag assertion on every bench run (``scripts/held_data_check``,
``scripts/bist_flags_check``), and the flow through global placement
(synthesis, floorplan with the scan flop swap, power grid, global placement
with the chain stitch, here by wire length alone). The flow's checks fail on
an unconstrained endpoint, a constraint that matches nothing, an illegal
macro or an unconnected supply. Then ``signoff run --early``, the floorplan
check, the scan chain check and the scan output check
(``scripts/scan_quiet``, ``scan_out`` at 0 with ``scan_mode`` at 0 through
a load and table traffic) read the placed database. The steps run side
by side as make jobs (``TEST_JOBS``, 4), so their lines interleave, and each
flow stage keeps its whole log in ``build/flow/logs/``. ``.ci/run`` installs
what it needs, starts from an empty ``build/`` and calls ``make test``.

Stages
------

``make synth``, ``floorplan``, ``pdn``, ``global-place`` and ``place`` run the
stages through detailed placement. Each saves a database under
``build/flow/``, or under the folder given as ``FLOW_BUILD=DIR`` on make's
command line (the sign-off configuration reads ``build/flow/``).

The power grid stage keeps the core grid's straps 2 um off each memory, so
the rows that end at a memory's halo would be fed along their thin M1 and M2
rails from a strap up to a whole 5.4 um pitch away. The stage builds the
grid, measures how far each such rail lies from an M5 strap of its net,
adds an M5 strap of that net beside the row ends wherever one lies farther
than 1.08 um, and builds the grid again with them (16 straps, each running
the core's height). It fails if a rail is still farther.

``make cts``, ``global-route``, ``detail-route``, ``eco`` and ``finish`` run
the back end, each saving a database. They run at ``BACKEND_THREADS``
threads, 8 by default as in the runs of record, because the router's and the
repairs' results follow the thread count. The detailed route and the ECO's
route peak at about 37 GB. ``global-route`` runs the first route, then the
repair and the second route.

The tree builder hangs the leaves of the left pocket on a long wire from
the bottom strip, so the clock tree stage feeds them from the clock's trunk,
which passes through the pocket, through a chain of the tree's buffers as
long as brings the pocket's port registers nearest the mean clock arrival at
the slow and the fast corner (``feed_pocket_leaves``). From the global route
on, each stage reads the constraints after the parasitics, and a routed
stage reads its extraction into the scene of each corner, as sign-off does.
The port budgets then count from the register nearest the mean clock
arrival, and the fast corner is timed on its own reductions.

``make eco`` swaps threshold flavours on the paths under a 10 ps setup
margin, and on the hold paths of both corners under 8 ps (``eco.tcl``), and
keeps the routed wires, since the flavours share their layout. With
``ECO_CELLS=1``, the default as in the runs of record, it also repairs with
added and resized cells where misses remain, each repair only for its own
kind of miss (slew within 10% of the limit on the extraction, setup, and
hold under 8 ps over the input guard band).
It then routes the design again (``eco_route.tcl``, about an hour at 8
threads, up to 21 router rounds). The route is rerun up to five times, and
each rerun leaves unrouted the net of every pin that the router found
without an access point. The pins of ``flow/eco_no_access.txt`` are left
unrouted from the start. Last, the ECO swaps flavours for hold once more on
the new extraction.

``make signoff`` runs every stage to GDS, then ``signoff run
signoff/inlist_filter.toml`` and the project's own checks on the final
database.

Other targets
-------------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make bench``
     - the testbench under ``signoff``
   * - ``make model``
     - the Murphi protocol models (outside CI)
   * - ``make views``
     - the hand-off views of the final database into ``build/views/`` (see the integration notes)
   * - ``make pin-table``
     - the outline and pin tables of the integration notes (``doc/pin_table.rst``) from the final database
   * - ``make chain-order``
     - the scan chain order of the final database (``build/views/inlist_filter_chains.txt``)
   * - ``make flow-timing``
     - slack of every mode at the slow corner on the placed design
   * - ``make ir-estimate``
     - IR estimate of the three supply nets from the bumps, with maps
   * - ``make congestion``
     - global route of the placed design, with the congestion picture
   * - ``make placement-picture``
     - the placement picture, cells coloured by unit and domain
   * - ``make chain-check``
     - the scan chain check on the placed database
   * - ``scripts/held_data_check``
     - every bench run with the held-data assertion on the hash matrices and ``c0`` bound into the RTL (``--bound N`` to see it fail)
   * - ``scripts/chain_flush DB``
     - shifts a pattern through every chain of a database's netlist
   * - ``scripts/exit_criterion``
     - four-state netlist run with the table unknown and isolation on
   * - ``scripts/slvt_share``
     - SLVT share of the standard cells
   * - ``scripts/four_state_reset.sh``
     - four-state Icarus run, in which no control output may be unknown after the resets
