==============
Signal slew
==============

Cause
=====

Liberty's 320 ps slew limit binds at SS.  R3 had 62 pins over it (worst
423 ps, ``_55068_/Y``), and R4 52 (worst 421 ps): nets that routing
lengthened beyond the placement estimate, and no stage repaired slew
after placement.

Fix
===

``groute.tcl`` runs ``repair_design`` with 15% slew and capacitance
margins on global-route parasitics, ahead of the setup repair.  From R5's
log::

    [INFO RSZ-0034] Found 47 slew violations.
    [INFO RSZ-0039] Resized 6 instances.
    [INFO RSZ-0038] Inserted 101 buffers in 47 nets.

The ECO at SS runs ``repair_design`` again on extracted parasitics, for
what the detailed route adds, but only when the timer reports a pin over
the limit and then without margins (``runs/c5_routed_eco.rst``).  On R5
it reported none.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R4
     - R5, routed, before the ECO
   * - pins over 320 ps at SS, sign-off
     - 62 (worst 423 ps)
     - 52 (worst 421 ps)
     - 0
   * - buffers added for slew
     - none
     - none
     - 101 at global route
