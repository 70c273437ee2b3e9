========================================
R7: release 1.0, make signoff at 4e40e97
========================================

R7 is ``make FLOW_THREADS=8 signoff`` on a fresh clone of 4e40e97, with
``build/`` a new folder under ``/var/cache``, and it is the run behind
release 1.0.  Since R6, the scripts' comments were cut back, unused
procedures were taken out of ``settings.tcl``, and ``make signoff`` now
builds the hand-off views in the build folder without copying them over
``views/``.  Sign-off's rebuilt check therefore compares the committed LEF
and Liberty views with the ones this run wrote, where before the copy
made the check pass by construction.

None of these changes touches a command that the flow runs, and the
layout came out as R5's and R6's once more: ``routed.odb`` (sha256
04d3ac62f05b…) and ``final.odb`` (6fc13c789bd8…) are the same files.
The GDS checksums of R6 and R7 differ.  A GDS header carries the time it
was written, and we did not compare the two further.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 93
     - 0.3
   * - floorplan to detailed placement
     - 242
     - 1.4
   * - clock tree (SS) and hold (FF)
     - 112
     - 1.1
   * - global route with repair (SS) and hold (FF)
     - 625
     - 1.8
   * - detailed route
     - 4,526
     - 27.8
   * - ECO: extraction, SS stage, extraction, FF stage
     - 158
     - 1.4
   * - fill, views, extracted timing at SS and FF
     - 182
     - 2.4
   * - ``signoff run`` (both modes, SS, TT and FF) and own checks
     - about 2,180
     -

The whole ``make signoff`` took 8,117 s (2 h 15 min) and ended with
status 0, with 27.8 GB at its peak in the detailed router.  The router's
eight iterations left 16,015, 1,880, 1,413, 36, 17, 7, 2 and 0 markers.
The ECO swapped 100 cells to SLVT and routed nothing, as in R5.

Sign-off
========

::

    SIGNOFF PASS rigaudon_vre: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    PASS  rebuilt      3 of 3 items passed, 0 s

.. list-table:: Worst slack from sign-off's ``report.json`` (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - ``func``
     - +8.4
     - +140.7
     - +199.5
     - +28.5
     - +18.4
     - +1.4
   * - ``shift``
     - +784.6
     - +832.1
     - +857.8
     - +28.5
     - +18.4
     - +1.4

The record check passes against ``signoff.csv``, which was recorded from
R5, so every recorded figure is the same in R7.

Own checks
==========

From the same ``make signoff``::

    PASS: SLVT share 3.43 % (1978 of 57699 cells), limit 25 %
    PASS: core 283.122 x 203.040 um, frozen outline 283.122 x 203.040 um
    PASS: aspect 1.394, target 1.4
    PASS: utilization of the synthesized netlist 51.8 %, target 52 % (final layout 55.1 %)
    PASS: insertion delay of clk at SS: 8769 sinks, latest 348.6 ps, mean 308.5, earliest 262.3, skew 86.3, 0 over 350 ps
    PASS: insertion delay of axi_clk at SS: 170 sinks, latest 357.3 ps, mean 350.6, earliest 328.1, skew 29.2, 0 over 420 ps
    PASS: bank access: worst stage slack 90.3 ps over the 16 banks at SS (5 edges each, limit 7 cycles)
    targets: 7 passed, 0 failed
    fourstate: PASS (4 reset and 200 later cycles, 18 control outputs known)
    bank table: PASS (16 banks, 5 edges each, setup at SS and hold at FF met; farthest u_lane1.u_bank0.u_ram)
    scan shift: PASS (8 chains, 2294 cycles at 10.0 ns)

Every fault run was caught: four target faults, the four-state run
without reset, three bank table faults, two view faults and the scan
chain of wrong length.  The only file of the clone that the run changed
is ``doc/bank_table.rst``, in its run label alone (``build/flow`` in
place of R5).  The three committed views equal the built ones byte for
byte.

Open at release
===============

R7 repeats R5, so the items left open there stand: ``clk`` insertion keeps
1.4 ps against 350 ps, FF hold keeps under 5 ps at 13 endpoints, and
mutants 98 and 99 survive sign-off's mutant check while the memory watch
catches both.  The ECO's path for new cells, which this layout does not
need, was run on R7's routed database after the release run and crashes
at its first resize (``c5_routed_eco.rst``).
