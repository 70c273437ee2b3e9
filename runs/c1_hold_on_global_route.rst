========================================
Hold repaired on global-route parasitics
========================================

Cause
=====

R3 repaired hold once, at FF on placement parasitics, with 10 ps of margin,
and routing took more than that margin away.  Sign-off then read -18.6 ps
on 52 ``load_data`` inputs of ``u_loader.bank_write_data`` at FF and
-1.5 ps at TT (both modes).  Part of the loss came from the port budgets
themselves: every stage read ``func.sdc`` before its parasitics, and the
SDC's ``at_mean_arrival`` picks its reference register from the arrivals
it sees when it is read.  On R3's final database with sign-off's SS SPEF::

    SDC read after read_spef    worst slack max -26.7   tns max -37.9   (sign-off: -26.7, -37.9)
    SDC read before read_spef   worst slack max -24.4   tns max -33.3

Fix
===

Every stage now loads its parasitics before it reads the SDC (fd6cb9d).
Routing is split in three stages: ``groute.tcl`` (SS) routes globally and
repairs slew, capacitance and setup on those parasitics,
``groute_hold.tcl`` (FF alone, as sign-off times it) routes globally
again and repairs hold with 15 ps of margin, and ``route.tcl`` only routes
in detail on the saved guides.  From ``groute_hold.log`` of R5::

    [INFO RSZ-0046] Found 1331 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 794 hold buffers.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (8ec0aa8)
     - R5 (a2f6402 stages), routed, before the ECO
   * - hold buffers, placement stage (FF)
     - 3,161
     - 2,990
   * - hold buffers, global-route stage (FF)
     - none
     - 794 (hold -12.6 ps on 43.8 ps TNS before, +13.6 ps after)
   * - hold WNS at FF, sign-off
     - -18.6 ps, 52 endpoints
     - +1.4 ps, 0 endpoints
   * - hold WNS at TT, sign-off
     - -1.5 ps, 1 endpoint
     - +18.4 ps
   * - hold WNS at SS, sign-off
     - +16.7 ps
     - +28.5 ps
   * - shift mode, FF and TT
     - as func
     - as func, all met
   * - router markers
     - 0
     - 0

The 15 ps margin at global route came out as 1.4 ps after the detailed
route, so about 12 ps of hold still moves between the two.  The
fakeram inputs' 50 ps windows are met at every corner.  R5's figures are
from ``signoff run`` on its routed database with fill and no ECO
(``runs/r5_closure.rst``).
