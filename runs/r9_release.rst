========================================
R9: release 1.1, make signoff at d4cb072
========================================

R9 is ``make FLOW_THREADS=8 signoff`` on a fresh clone of d4cb072, with
``build/`` a new folder under ``/var/cache``, and it is the run behind
release 1.1.  One ``make`` builds release 1.0's chain, signs it off with
``signoff/rigaudon_vre.toml`` while the hold ECO (``flow/eco``) runs on
its ``final.odb`` in ``build/eco``, then signs the ECO's layout off with
``signoff/rigaudon_vre-eco.toml`` beside the project's own checks on it.

Both layouts came out as before.  Release 1.0's ``routed.odb`` (sha256
04d3ac62f05b…) and ``final.odb`` (6fc13c789bd8…) are R5's to R7's, and
the databases of every stage before them equal R7's too.  The ECO's
``cells.odb`` (65cb63897e08…) and ``final.odb`` (b3e8df997abb…) are R8's,
which was built stage by stage on a copy of R7's build folder
(``r8_hold_eco.rst``).  The three committed views of each release
(``views/`` and ``views/1.1``) equal the built ones byte for byte, and
the ECO's picture equals ``r8_eco_cells.png``.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Peak memory (GB)
   * - synthesis
     - 89
     - 0.3
   * - floorplan to detailed placement
     - 250
     - 1.4
   * - clock tree (SS) and hold (FF)
     - 122
     - 1.1
   * - global route with repair (SS) and hold (FF)
     - 545
     - 1.8
   * - detailed route
     - 4,537
     - 28.4
   * - 1.0's ECO: extraction, SS stage, extraction, FF stage
     - 157
     - 1.4
   * - fill, views, extracted timing at SS and FF
     - 165
     - 2.4
   * - hold ECO: extraction, cells at FF
     - 141
     - 2.4
   * - hold ECO: setup check at SS and route
     - 4,592
     - 29.2
   * - 1.0's ``signoff run`` and own checks, beside the hold ECO's route
     - about 2,000
     -
   * - hold ECO's views, timing, ``signoff run`` and own checks
     - about 1,300
     -

The whole ``make signoff`` took 12,106 s (3 h 22 min) and ended with
status 0.  1.0's detailed route left 16,015, 1,880, 1,413, 36, 17, 7, 2
and 0 markers, as in R7.  The ECO's route took every wire off and kept
every guide, and left 15,954, 1,892, 1,328, 14, 5, 5 and 0 markers in
4,478 s (``reports/eco_route.txt``)::

    detailed route: 4478 s, 0 markers, 0 nets without wires

That is 112 s more than R8's 4,366 s for the same result, since 1.0's
``signoff run`` used the other cores and up to 16 GB during its first
half hour.  The machine's peak was 37.7 GB in use, sampled every 15 s.

Sign-off
========

::

    SIGNOFF PASS rigaudon_vre: 29 passed; not applicable: lock, frozen, antenna, levels, faults
    SIGNOFF PASS rigaudon_vre-eco: 30 passed; not applicable: lock, antenna, levels, faults
    PASS  frozen       6 of 6 items passed, 198 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

The lock check was not applicable, because the clone has no lock folder
beside it; CI compares the lock on every landing.  Both record checks
pass against ``signoff.csv``: 1.0's rows come from R5 and the ECO's from
R8, so every recorded figure is the same in R9.  The ECO's frozen
figures: 94 cells added, 0 removed, resized or moved, 22,767 nets
rerouted.

Before (release 1.0) and after (release 1.1), both from this run's
``signoff`` reports (``flow/eco/signoff_table.py``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Hold under 6 ps
   * - func
     - FF
     - 1.4 / 9.6
     - 0.0 / 0.0
     - 26 / 0
   * - func
     - TT
     - 18.4 / 20.5
     - 0.0 / 0.0
     - 0 / 0
   * - func
     - SS
     - 28.5 / 34.4
     - 0.0 / 0.0
     - 0 / 0
   * - shift
     - FF
     - 1.4 / 9.6
     - 0.0 / 0.0
     - 26 / 0
   * - shift
     - TT
     - 18.4 / 20.5
     - 0.0 / 0.0
     - 0 / 0
   * - shift
     - SS
     - 28.5 / 34.4
     - 0.0 / 0.0
     - 0 / 0

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - setup WNS at SS, func (ps)
     - 8.4
     - 6.7
   * - setup WNS at SS, shift (ps)
     - 784.6
     - 786.1
   * - port-register skew (ps)
     - 25.8
     - 25.6
   * - clock-pin slew (ps)
     - 46.6
     - 44.0
   * - placed cells
     - 57,699
     - 57,793
   * - cell area (um2)
     - 8,423.1
     - 8,429.9
   * - wire length (um)
     - 437,910
     - 438,135
   * - power at TT (mW)
     - 84.70
     - 84.71
   * - IR drop (%)
     - 1.50
     - 1.50

Own checks
==========

From the same ``make signoff``, on 1.0's layout and then on the ECO's::

    PASS: SLVT share 3.43 % (1978 of 57699 cells), limit 25 %
    PASS: insertion delay of clk at SS: 8769 sinks, latest 348.6 ps, mean 308.5, earliest 262.3, skew 86.3, 0 over 350 ps
    PASS: bank access: worst stage slack 90.3 ps over the 16 banks at SS (5 edges each, limit 7 cycles)
    targets: 7 passed, 0 failed

    PASS: SLVT share 3.42 % (1978 of 57793 cells), limit 25 %
    PASS: insertion delay of clk at SS: 8769 sinks, latest 348.7 ps, mean 308.1, earliest 263.0, skew 85.7, 0 over 350 ps
    PASS: insertion delay of axi_clk at SS: 170 sinks, latest 357.3 ps, mean 350.7, earliest 328.2, skew 29.1, 0 over 420 ps
    PASS: bank access: worst stage slack 85.4 ps over the 16 banks at SS (5 edges each, limit 7 cycles)
    targets: 7 passed, 0 failed
    PASS: view hold check of rigaudon_vre_ff.lib: 154 clock-to-output and 408 hold tables, 0 optimistic, closest -0.00 ps
    bank table: PASS (16 banks, 5 edges each, setup at SS and hold at FF met; farthest u_lane1.u_bank0.u_ram)
    scan shift: PASS (8 chains, 2294 cycles at 10.0 ns)

The four-state reset run on the RTL passed (18 control outputs known),
and its run without reset failed as it must.  Every fault run was caught
on both layouts: four target faults, three bank table faults, two view
faults, the raw FF model in the view hold check, and the scan chain of
wrong length.

The only file of the clone that the run changed is
``doc/bank_table.rst``, in its run label alone (``build/flow`` in place
of R5), as in R7.  ``doc/bank_table_1.1.rst`` came out unchanged, run
label ``R8 (ECO)`` included, since the ECO's hand-off rules name that
run.

Open at release
===============

R9 repeats R7 and R8, so the items left open there stand.  ``clk``
insertion keeps 1.3 ps against 350 ps.  The ECO's detailed route takes
75 minutes at 8 threads against about an hour, because it routes the
whole block: with wires left in place the router's incremental
iterations stopped on DRT-1231 (``c5_routed_eco.rst``), and they also
cover the whole die, at 21 and 22 minutes each in R8's attempt B.  The
ECO's own timing sessions cover func mode only; shift rests on
``signoff``.  Mutants 98 and 99 survive sign-off's mutant check while
the memory watch catches both, and 106 survives as an equivalent mutant
(``mutants.rst``).
