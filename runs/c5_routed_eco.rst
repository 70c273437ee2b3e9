==============================
Timing ECO on the routed block
==============================

The ECO is two stages on ``routed.odb``, one corner a session: ``eco.tcl``
at SS (slew, setup, hold) and ``eco_hold.tcl`` at FF (hold), each followed
by a session that extracts its SPEF (``eco_extract.tcl``).  Fill comes
after them.  The ECO has been part of the chain to ``final.odb`` since
13eb432.

A timer that agrees with sign-off
=================================

In R3 the ECO session read +56 ps of setup slack where sign-off read
-26.7 ps.  The SDC picks its port reference register from the arrivals
it sees when it is read (``at_mean_arrival``), and the session read it
before its parasitics.  Extraction inside the session also drops the
router's patches from the database in memory.  The ECO therefore extracts
in a session of its own that saves no database and writes the SPEF with
the platform's via resistance on the cut layers, and the repair sessions
read that SPEF before the SDC, as sign-off does.  On
R3's routed database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Figure
     - ECO session
     - ``signoff``
   * - SS
     - setup WNS, TNS, endpoints
     - -26.7 ps, -37.9 ps, 2
     - -26.7 ps, -37.9 ps, 2
   * - SS
     - pins over the slew limit
     - 62
     - 62
   * - FF
     - hold WNS, TNS, endpoints
     - -18.6 ps, -172.7 ps, 52
     - -18.6 ps, -172.7 ps, 52
   * - TT
     - hold WNS, endpoints
     - -1.5 ps, 1
     - -1.5 ps, 1

Routing only what changed
=========================

The incremental global route was replaced: the changed nets lose their
wires and guides and are routed globally alone (``grt::add_net_to_route``,
then ``global_route``), and every other net keeps its wires.  That routed
87 nets on R3 without overflow.  The detailed router, however, works
through every tile of the die in its first iteration whatever the size of
the change.  On R5 an ECO of 23 buffered and resized cells (48 nets)
went this way::

    [ERROR DRT-1231] Pin u_lane1.u_context_file.g_context\[1\].tag_value\[11\]$_DFF_P_/SE does not have access point
    eco route: round 1 stopped at ..., net net11001 routed again
    [INFO DRT-0199]   Number of violations = 1708.          (iteration 0, 20 minutes, 27 GB)

The first round stopped in pin access on a net that the ECO had not
touched.  Such a net is now routed again too, and the route restarts, as
``signoff help closing`` describes.  The second round was killed by the
kernel's out-of-memory killer in iteration 1 (28.3 GB), while a sign-off
run shared the machine.  It was not run again, so an ECO route of new
cells to 0 markers has not been shown.

The ECO that R5 used
====================

A cell's SLVT twin has the same footprint and pins, so a swap needs no
placement and no routing.  ``eco.tcl`` therefore meets setup first by
swapping the combinational cells of the worst path to SLVT, path by path,
up to 200 cells, and only then sizes and buffers.  ``changed_cells`` leaves
flavour swaps out of the cells to place and route.  ``repair_design`` and
the hold repair run only where the timer reports a miss.  On R5:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed (ECO session)
     - After the SS stage (ECO session)
   * - setup WNS, TNS, endpoints at SS
     - -21.1 ps, -78.2 ps, 8
     - +8.4 ps, 0, 0
   * - hold WNS at SS / FF
     - +28.5 ps / +1.4 ps
     - +28.5 ps / +1.4 ps
   * - pins over the slew limit at SS
     - 0
     - 0
   * - cells swapped to SLVT
     -
     - 100
   * - cells added or resized, nets routed
     -
     - 0, 0

The SS stage took 62 s and the FF stage 59 s, with no detailed route.
Sign-off's figures after the ECO are in ``runs/r5_closure.rst``.

Sizing and buffering after R7
=============================

The path that sizes and buffers has not been used since the Vt swaps came
first, so we ran it on R7's routed database with the swaps left out
(``tests/eco/resize_probe.sh``, which runs ``eco.tcl`` without its
``swap_to_slvt`` line and writes nothing into the build folder).  It
crashes at the first resize, before any routing::

    [INFO RSZ-0099] Repairing 13 out of 13 (100.00%) violating endpoints...
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
     4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
     5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin
     6# rsz::SizeUpMove::doMove(sta::Path const*, float) in /usr/local/bin/openroad.bin

``repair_timing`` starts the global router's incremental mode on this
database, whose nets have no global route in the session, and the
router's callback fails on the first changed cell.  Two probes narrowed it
down.  A ``swapMaster`` by hand after loading, after the estimates and
after ``set_routing_layers`` passes, so the callback comes in with
``repair_timing`` itself.  Clearing every net's guides first still
crashed.  A full ``global_route -allow_congestion`` ahead of the repair
avoided the crash, but the repair then stopped on the first buffered net::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_lane1.t1_weight\[3\]$_DFF_P_/QN' and net '_05462_' at grid (145635, 71535): found route to 1 pins, expected 4

So, in the installed OpenROAD, the ECO can today only swap Vt flavours,
which R5 to R7 needed, and a layout that needs a resize or a buffer after
routing would stop the chain.  The hold repair goes through the same
``repair_timing`` and is likely to fail the same way.  It is called only
on a miss, and R5 to R7 had none after routing, so it was not exercised.
The ECO's path for new cells stays open.  Next attempts are a resize by
``replace_cell`` from a list of the worst path's cells (which the Vt swap
already uses without a crash), and buffers placed with ``insert_buffer``
ahead of ``route_eco_changes``.

A resize that avoids ``repair_timing`` was then tried to reach the route
(``tests/eco/size_route_probe.tcl``, on R7's routed database).  It upsizes
up to three cells of the worst path at a time with ``replace_cell``, as
the Vt swap does, and hands the result to ``route_eco_changes``.  The
resizes went through, 12 cells in all.  The naive choice of cells made
setup worse (-21.1 to -49.5 ps), which does not matter for the route
test.  The route did not finish:

.. list-table::
   :header-rows: 1

   * - Round
     - What happened
   * - 1
     - 27 nets routed globally in 4 s, then DRT-1231 in pin access on
       ``g_context[1].tag_value[11]``'s scan input, a net the ECO did not
       touch
   * - 2
     - that net rerouted too, then iterations 0 and 1 over the whole die
       with 1,454 and 1,351 markers (15 to 20 min each, 27 GB), then
       DRT-1231 on ``b5_low_position[7]``'s scan input, another untouched
       net
   * - 3
     - stopped by hand as it began, since each round starts again from
       iteration 0

So the route of a real resize, 12 cells and 29 nets, costs a whole-die
detailed route and trips over pin access of untouched scan inputs one net
at a time.  Routing only the changed nets in a window of the die, or
taking the wires off every net around each changed cell, are the next
things to try.

Why the router stopped on untouched scan-enable pins
=====================================================

The two pins of the rounds above are the SE pins of ``SDFHx1`` flops,
and the first ECO run of release 1.1 (``runs/r8_hold_eco.rst``) stopped
on the first of them again, although a ``pin_access`` pass on 1.0's
final database had found every signal pin with a preferred access point.
The pin's geometry and a reading of the router's worker set-up
(``FlexDRWorker::initNet_term_helper`` in the OpenROAD source) explain
it; the mechanism was not traced in a debugger.  ``g_context[1].tag_value[11]``'s SE pin spans x =
230.413 to 231.452 um and has a single access point, at x = 231.417 um.
The router's workers are tiles of 7 global-route cells of 0.570 um, so a
worker boundary lies at x = 231.420 um, 3 nm beyond the access point.
With wires already in the database, the router runs its first three
iterations in incremental mode, and a worker collects a net whose
existing shapes (here the via on the access point) reach into its box,
together with the pins those shapes touch.  It then keeps only the
access points inside its own box, finds none for the SE pin, and stops
with DRT-1231.  A net without wires is collected from its guides
instead, like a new one.

The first fix tried in R8 took the wires off the nets on every scan
flop's SE pin (498 nets) along with the ECO's own, and kept every other
net's wires and guides (the probes above had cleared the guides).  It
cleared the SE pins, but stopped in the third iteration on the D pin of
``g_context[7].position_value[22]``, another ``SDFHx1`` pin on M2 with
few access points.  The M2 pins of the scan flops (D, SI, SE), the clock
gates' CLK pins and a few others are all of that kind: 2,743 nets, 56 of
them clock nets, have an M2 pin across a boundary of the workers of the
first three iterations, among them both D and SE pins that stopped the
router.  A prediction from the access points themselves was not
possible, since the installed OpenROAD gives Tcl and Python only a pin's
preferred access point.  The ECO of release 1.1 therefore takes every
wire off and keeps every guide, so that the router works as 1.0's route
stage did, from the global-route stages' guides, with the ECO's nets on
guides of their own (``runs/r8_hold_eco.rst``).
