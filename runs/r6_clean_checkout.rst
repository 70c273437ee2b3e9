===========================================
R6: make signoff from a clean checkout
===========================================

R6 is ``make FLOW_THREADS=8 signoff`` on a fresh clone of e56ab41, with
``build/`` a new folder under ``/var/cache``.  R5, the layout that closed
every sign-off miss, was built over several make calls in one folder,
restarting from the stage that each fix changed.  R6 rebuilds the same
sources in one call from nothing, so it shows that the committed files
alone give the signed-off layout.

Between the stages of R5 (6bc2f48) and e56ab41 only documents changed, so
we expected the same layout, and got it bit for bit at a fixed thread
count: the synthesized netlist, the global route databases, ``routed.odb``
(sha256 04d3ac62f05b…) and ``final.odb`` (6fc13c789bd8…) of R6 are the
files of R5.  Every figure of R5 therefore stands for R6, and the views
written by R6 equal the committed ones.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 104
     - 0.3
   * - floorplan to detailed placement
     - 291
     - 1.4
   * - clock tree (SS) and hold (FF)
     - 184
     - 1.1
   * - global route with repair (SS) and hold (FF)
     - 787
     - 1.8
   * - detailed route
     - 4,900
     - 27.2
   * - ECO: extraction, SS stage, extraction, FF stage
     - 173
     - 1.4
   * - fill, views, extracted timing at SS and FF
     - 180
     - 2.4
   * - ``signoff run`` (both modes, SS, TT and FF) and own checks
     - about 2,000
     -

The whole ``make signoff`` took 8,621 s (2 h 24 min), with 27.2 GB at its
peak in the detailed router (eight iterations, 16,015 markers in the first
and 0 in the last).  The ECO swapped the same 100 cells to SLVT as in R5,
and routed nothing.

Sign-off and own checks
=======================

``make signoff`` ended with status 0.  Its ``signoff run`` gave::

    SIGNOFF PASS rigaudon_vre: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The record check now passes against ``signoff.csv`` of R5, which is why
29 checks pass where R5's recorded run counted 28.  Slack figures from its
``report.json``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +8.4 ps
     - +28.5 ps
     - +18.4 ps
     - +1.4 ps
   * - ``shift``
     - +784.6 ps
     - +28.5 ps
     - +18.4 ps
     - +1.4 ps

The project's own checks, from the same log::

    PASS: SLVT share 3.43 % (1978 of 57699 cells), limit 25 %
    PASS: core 283.122 x 203.040 um, frozen outline 283.122 x 203.040 um
    PASS: aspect 1.394, target 1.4
    PASS: utilization of the synthesized netlist 51.8 %, target 52 % (final layout 55.1 %)
    PASS: insertion delay of clk at SS: 8769 sinks, latest 348.6 ps, mean 308.5, earliest 262.3, skew 86.3, 0 over 350 ps
    PASS: insertion delay of axi_clk at SS: 170 sinks, latest 357.3 ps, mean 350.6, earliest 328.1, skew 29.2, 0 over 420 ps
    PASS: bank access: worst stage slack 90.3 ps over the 16 banks at SS (5 edges each, limit 7 cycles)
    fourstate: PASS (4 reset and 200 later cycles, 18 control outputs known)
    bank table: PASS (16 banks, 5 edges each, setup at SS and hold at FF met; farthest u_lane1.u_bank0.u_ram)
    scan shift: PASS (8 chains, 2294 cycles at 10.0 ns)

Each fault run failed its check as it must: the four target faults, the
four-state run without reset, the three bank table faults, the two view
faults and the scan chain of wrong length.

The bank table written by R6 differs from the committed one only in its
run label (``build/flow`` in place of R5), since ``make signoff`` leaves
the label at its default.

What this run does not show
===========================

R6 repeats R5, so it adds no margin.  The items that R5 left open stay
open: ``clk`` insertion keeps 1.4 ps, FF hold keeps under 5 ps at 13
endpoints, and the ECO's route of new cells is still not exercised,
because the layout needs only Vt swaps.
