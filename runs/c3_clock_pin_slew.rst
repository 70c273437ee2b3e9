================
Clock-pin slew
================

Cause
=====

Sign-off holds every clock pin to 60 ps of slew at TT.  R3 missed it at 7
pins (68.8 ps, ``u_lane1.u_trilinear.t2_x_partial``) and R4 at 4 pins
(114.1 ps, ``u_clock_divider.axi_clock_enable``).  R3's pins sat on a
branch net of a gated trilinear tree, 30 um from its ``BUFx12f``, which
also drove a ``CKINVDCx6p67`` dummy load, one of 665 that the builder had
added for balance.  R4's pin sat on a 77 x 83 um branch net of the
ungated register tree.  The flow never read the clock slew before
sign-off.

Fix
===

``cts.tcl`` (c7c9967, a2f6402) builds the tree without dummy loads and
with leaf clusters of at most 12 sinks over 25 um, upsizes a tree buffer
whose slowest clock pin is over 52 ps at SS on placement parasitics, and
gives a net still over it a copy of its driver for its farther half.
Every clock report of the flow now prints the worst clock-pin slew.  The
cluster bound was set by two tree runs on R5's placement:

.. list-table::
   :header-rows: 1

   * - Tree (R5's placement, SS, placement parasitics)
     - Mean insertion (ps)
     - Latest (ps)
     - Delay buffers
     - Worst clock pin (ps)
   * - clusters of 16 over 40 um
     - 323
     - 391
     - 116
     - 159.6 (a 62 x 77 um branch net of lane 1's direction tree)
   * - clusters of 12 over 25 um (chosen)
     - 295
     - 361
     - 103
     - 48.6

With 16 over 40 the wide direction tree set the balance target, and every
other tree was delayed up to it.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - R3
     - R5, routed, before the ECO
   * - clock-pin slew at TT, sign-off
     - 68.8 ps, 7 pins over 60
     - 46.6 ps, none over
   * - worst clock pin at SS, flow (tree / global route)
     - not read
     - 48.6 ps / 52.6 ps
   * - ``clk`` insertion at SS, latest and mean (``check_targets``)
     - 343.7 ps, 306.3 ps
     - 348.6 ps, 308.5 ps
   * - port-register skew, sign-off
     - 27.5 ps
     - 25.8 ps

The insertion delay keeps only 1.4 ps against its 350 ps target in R5, so
any later change to the tree has to be checked against it.
