==========================================
R4: make signoff from a clean checkout
==========================================

R4 is ``make FLOW_THREADS=8 signoff`` on a fresh clone of ad6b5c0 (the RTL
with the commit-flag fix of 1661c24, the stages of R3), with ``build/`` a
new folder.  Every result was rebuilt from the committed files, from
synthesis to GDS, and the whole ``signoff run`` followed.  It shows the
layout that the RTL and scripts of that commit give, before any of the
closure fixes.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 101
     - 0.3
   * - floorplan to detailed placement
     - 245
     - 1.4
   * - clock tree (SS) and hold (FF)
     - 143
     - 1.0
   * - global and detailed route
     - 5,036
     - 28.9
   * - fill, views, extracted timing at SS and FF
     - 187
     - 2.1
   * - ``signoff run`` (both modes, SS, TT, FF)
     - 1,162
     -

The whole ``make signoff`` took 7,558 s (2 h 6 min), with 28.9 GB at its
peak in the detailed router.  The detailed router needed seven iterations
(15,690, 2,022, 1,185, 20, 2, 2, 0 markers).

Sign-off
========

``SIGNOFF FAIL rigaudon_vre (not signed off): 23 passed; failed: gatesim,
rtl; open: slack, clocks, electrical``.

.. list-table::
   :header-rows: 1

   * - Check
     - R3 (8ec0aa8)
     - R4 (ad6b5c0)
   * - setup, SS
     - -26.7 ps, 2 endpoints (``load_valid`` into the copy gate)
     - -10.7 ps, 1 endpoint (``ag_position`` to ``n1_skip_l3``)
   * - hold, FF
     - -18.6 ps, 52 endpoints
     - -12.9 ps, 75 endpoints (a scan path is the worst)
   * - hold, TT
     - -1.5 ps
     - -1.5 ps (``scan_in[0]``)
   * - clock-pin slew, TT
     - 68.8 ps at 7 pins
     - 114.1 ps at 4 pins (``u_clock_divider.axi_clock_enable``)
   * - signal slew, SS
     - 62 pins, worst 423 ps
     - 52 pins, worst 421 ps
   * - gate simulation
     - fails from one random start of three
     - passes, so its pending row was stale
   * - rtl
     - pass
     - fails: 56 registers' next states differ

The gate simulation passes with the commit-flag fix.  The rtl check of R4
reports registers of the RTL without a partner (bits of
``u_lane1.u_trilinear.t2_x_partial``) and 56 step-unit registers whose
next states differ on random cycles, while equiv (final netlist against
``synth.v``) passes.  The netlist of R5's RTL passes the rtl check (run on
R5's global-route database), so R4's synthesis was not looked into
further.  The setup, hold and slew misses of R4 were closed in R5
(``r5_closure.rst``).

Own checks: SLVT 3.70%, outline and aspect pass, utilization 51.8%
(55.0% routed), bank access worst stage +56.6 ps.  The insertion delay
fails: 44 ``clk`` sinks arrive after 350 ps at SS (latest 352.0 ps, mean
313.9 ps).  That failure stopped the make call before
``check-targets-fault`` and the four-state runs, so ``make signoff`` was
changed to run each group of its own checks with ``-k`` (1ed5618).  The
insertion delay was brought back under the target in R5
(``c3_clock_pin_slew.rst``).  The scan shift passed on
all eight chains (2,294 cycles), and its fault (chain 0 one flop longer)
failed on chain 0 alone.
