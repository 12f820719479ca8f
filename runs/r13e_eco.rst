r13e: the ECO on r13's routed database
======================================

The ECO stage run on r13's detailed route (``5_3_detail_route.odb`` and its
SPEF), from a fixed checkout at 8 threads: ``eco.tcl`` and
``backend.tcl`` as at ``ddb88e5`` for the repair, split into repair and
route (``96ba495``) after the first try. The implementation constraints
include ``c0`` in the held data (``ee1e9ae``). It ended without a routed
database: the route part stopped twice on a pin without an access point
and was stopped after the second stop, since a third attempt would not
have finished within the session. r13's final database, from the detailed
route before any ECO, is what the whole sign-off ran on.

Repair
------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - TNS (ns)
     - hold FF (ps)
     - hold SS (ps)
   * - start (extracted parasitics)
     - -136.2
     - -6.57
     - +4.4
     - -9.7
   * - hold guard band of 15 ps on the 597 registers that inputs reach
     - -136.2
     - -6.57
     - -8.6
     - -9.7
   * - clock fixes
     - -136.2
     - -6.63
     - -11.1
     - -9.7
   * - after repair and legalization
     - +0.1
     - 0
     - +1.3
     - +12.2

With ``c0`` in the held data the extracted setup starts at -136.2 ps where
r13's stage report read -191.6 ps. The clock fixes moved 2 registers to a
nearer leaf of their tree (bank 2's ``data_pin[43]``, 127 um from its leaf,
and a lane queue register, 41 um) and put 48 buffers ahead of 39 leaves
whose earliest port register was clocked 40.7 to 63.5 ps before the mean
at SS (one buffer, or two at -57.0 ps and earlier). ``repair_design`` added 306 buffers in 267
nets, setup repair met at +0.1 ps, and hold repair stopped at its bound of
2% (RSZ-0060) at +1.3 ps: 2,875 cells added or resized in all, 1,056 of
them in the always-on rows (the guard band also lengthens the scan paths
into the guarded registers). 5,679 nets lost their wires for rerouting.
The repair took 30 min (4.3 GB). The figures after repair use placement
estimates for the changed nets.

Route
-----

The router took the repaired database as a new route from the guides, not
as a change to the existing wires: its round 0 took 31 min 22 s and left
59,242 markers (r13's round 0: 50,218), round 1 27 min 18 s and 21,841
(r13: 19,759), at a peak of 40.8 GB. It stopped twice with DRT-1231, a
pin without an access point, each time on a flop's scan enable beside
cells that the ECO had added:

* first try, inside the repair session, round 0 after about 5 minutes:
  ``u_table/g_lane[1].u_lane_frontend/queue_key[0][10]$_DFFE_PP_/SE``;
* attempt 1 of the route part (with that pin's net unrouted), round 2
  after about 9 minutes:
  ``u_table/g_bank[5].u_set_bank/sample_key[50]$_DFF_P_/SE``.

Attempt 2 started with both nets unrouted and was stopped in its round 0,
since it needed about 2 h 40 min and sign-off another hour. The pin of
the first try was listed for attempt 1 by hand, from the first try's log,
as the recipe in ``flow/backend.mk`` now does by itself.

What follows
------------

* The route part needs as long as a detailed route from the global route
  and can stop more than once; on this design each attempt costs hours.
  The hold guard band and the clock fixes now run in the clock tree and
  global route stages (r14 onward), so that an ECO after routing has less
  to change.
* Why the scan enables of unchanged flops lose their access points next to
  new cells was not found.
