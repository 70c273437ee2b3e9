================================================
R13: release 2.0, make signoff at a clean clone
================================================

R13 is ``make FLOW_THREADS=8 signoff`` on a fresh clone of f3983c7, with
``build/`` a link to a new, empty folder under ``/var/cache``.  The
stages' inputs are those of release 2.0 (491ea4e) except the hold ECO's
picture rule, which 931d18e changed so that it fails without a picture.
The commits after 491ea4e change only that rule, documents and records.

Every database came out as R12's, which was built by the same targets in
a development folder.  The flow's stages from ``2_1_floorplan.odb`` to
``routed.odb`` (sha256 85b73c7fea09…) and ``final.odb`` (c6d4665faae8…),
the hold ECO's ``cells.odb`` (68da2710c50a…) and ``final.odb``
(808d6230a265…), the five views of each layout and the three pictures
equal R12's byte for byte, as do both netlists.  The extracted SPEF files
differ from R12's only in their ``*DATE`` line and the GDS files only in
their date stamps (KLayout's ``LayoutDiff`` finds both layouts' geometry
equal).  The ECO's views equal the committed
``views/`` (signoff's ``rebuilt`` check), and the clone had no changed
file at the end.

Stage times
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 83
   * - floorplan to detailed placement, scan swap and stitching
     - 212
   * - clock tree and hold repair at FF
     - 120
   * - global route with repair at SS, then hold repair at FF
     - 575
   * - detailed route
     - 4,780
   * - timing ECO (58 SLVT swaps), fill, views, final timing
     - 310
   * - hold ECO: extraction, 26 cells
     - 109
   * - hold ECO: route of the whole block from kept guides
     - 5,181
   * - hold ECO: views, timing tables, picture
     - 788
   * - flow's ``signoff run``, beside ``make eco-checks``
     - 898
   * - hold ECO's ``signoff run``
     - 799

The whole ``make signoff`` took 13,944 s (3 h 52 min) and ended with
status 0.  The flow's project checks ran beside the ECO's route.  Both
detailed routes left the same markers after each iteration as in R12
(16,806, 2,050, 1,324, 43, 5, 5, 0 and 16,746, 2,109, 1,415, 49, 5, 5,
0)::

    detailed route: 5081 s, 0 markers, 0 nets without wires

The flow's route took 4,780 s against R12's 5,539 s, which ran beside a
CI run.  The machine's peak was 29.5 GB in use, sampled every 15 s, set
by the hold ECO's route (29.5 GB resident); R12's 42.1 GB came from
running the flow's sign-off beside that route, which ``make signoff``
does not do.

Sign-off
========

::

    SIGNOFF PASS rigaudon_vre: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS rigaudon_vre-eco: 30 passed; not applicable: lock, antenna, levels, faults
    PASS  rebuilt      3 of 3 items passed, 0 s
    PASS  frozen       6 of 6 items passed, 223 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Both record checks passed against the rows that R12 wrote into
``signoff.csv``, so every recorded figure of both configurations repeats:
setup +3.4 ps at SS and hold +9.7 ps at FF on the hand-off, 57,935 placed
cells, 443,753 um of wire and 84.8 mW.  The lock check was not applicable,
because the clone has no lock folder beside it; CI compares the lock on
every landing.  The ECO's frozen figures: 26 cells added, none removed,
resized or moved, 22,629 nets rerouted.

Own checks
==========

From the same ``make signoff``, on the hand-off layout::

    PASS: SLVT share 3.37 % (1953 of 57935 cells), limit 25 %
    PASS: utilization of the synthesized netlist 51.9 %, target 52 % (final layout 55.2 %)
    PASS: insertion delay of clk at SS: 8835 sinks, latest 341.0 ps, mean 306.2, earliest 263.7, skew 77.4, 0 over 350 ps
    PASS: insertion delay of axi_clk at SS: 183 sinks, latest 370.6 ps, mean 363.5, earliest 349.5, skew 21.2, 0 over 420 ps
    PASS: bank access: worst stage slack 28.8 ps over the 16 banks at SS (5 edges each, limit 7 cycles)
    bank table: PASS (16 banks, 5 edges each, setup at SS and hold at FF met; farthest u_lane0.u_bank0.u_ram)
    scan shift: PASS (8 chains, 2312 cycles at 10.0 ns)

The same checks passed on the flow's layout (clk insertion 339.3 ps, bank
access 27.2 ps), as did the FF view's hold check, the four-state reset
run, and every fault run on both layouts: four target faults, three bank
table faults, two view faults, the raw FF model in the view hold check,
the run without reset and the scan chain of wrong length.

Not run here
============

``make test`` is not part of ``make signoff`` and did not run in R13; CI
runs it on every landing.  The comparison with R12 covered every ``.odb``,
netlist, SPEF and GDS of both build folders and the views, pictures and
sign-off figures named above.
