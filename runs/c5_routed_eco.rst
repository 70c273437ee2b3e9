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
