====
Runs
====

Each run of the flow that decided something is listed here, with a short
record beside it.  Slack is at SS (0.63 V, 100 C) with 5% OCV, 10% on the
macros and 28 ps of setup uncertainty, with ideal clocks before the clock
tree.  R1 is the first run past placement, and its figures after the tree
use propagated clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - P1
     - 44e30e7, with edits
     - global placement
     - -428.6
     - -117,966
     - 20.9
     - not routed
     - not routed
     - 9,444
     - ``p1_first_placement.rst``
   * - P2
     - lane split, before 0eccee7
     - global placement
     - -44.1
     - -119
     - 20.9
     - not routed
     - not routed
     - 8,432
     - ``p1_first_placement.rst``
   * - P3
     - 0eccee7
     - global placement
     - -73.4
     - -620
     - 20.9
     - not routed
     - not routed
     - 7,907
     - ``p1_first_placement.rst``
   * - P4
     - f16c846
     - global placement
     - -43.5
     - -294
     - 20.9
     - not routed
     - not routed
     - 7,901
     - ``p4_placement_contexts12.rst``
   * - P5
     - a750da5
     - global placement
     - -8.6
     - -10
     - 20.9
     - not routed
     - not routed
     - 7,914
     - ``p5_placement_head.rst``
   * - R1
     - P4's database, 20b02ca
     - global route (detailed route stopped in pass 3)
     - -176.7
     - not read
     - -187.9 (two corners loaded)
     - 0
     - not finished
     - not read
     - ``r1_first_clock_tree_and_route.rst``
   * - R2
     - P5's netlist, a170c2d
     - detailed route (stopped in iteration 0)
     - -55.7 (global route, after repair)
     - -187
     - +6.5 at FF (after repair, 2,745 buffers)
     - 0
     - not finished
     - not read
     - ``r2_clock_tree_from_floorplan.rst``
   * - R3
     - 8ec0aa8 (RTL freeze), stages of 6e8ae11
     - routed, filled, GDS; whole ``signoff run``
     - -26.7 (signoff, SS)
     - -38
     - -18.6 at FF, -1.5 at TT (signoff)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,400
     - ``r3_first_routed_signoff.rst``
   * - R4
     - ad6b5c0, clean checkout, ``make signoff``
     - routed, filled, GDS; whole ``signoff run``
     - -10.7 (signoff, SS)
     - -11
     - -12.9 at FF, -1.5 at TT (signoff)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,389
     - ``r4_clean_checkout.rst``
   * - R5
     - RTL cf3c9b9, stages of 6bc2f48
     - routed, ECO, filled, GDS, views; whole ``signoff run``, recorded
     - +8.4 (signoff, SS; -21.1 before the ECO)
     - 0
     - +1.4 at FF, +18.4 at TT (signoff)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,423
     - ``r5_closure.rst``, ``c1`` to ``c5``
   * - R6
     - e56ab41, clean checkout, ``make signoff``
     - routed, ECO, filled, GDS, views; whole ``signoff run``; own checks
     - +8.4 (signoff, SS), the same layout as R5 bit for bit
     - 0
     - +1.4 at FF, +18.4 at TT (signoff)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,423
     - ``r6_clean_checkout.rst``
   * - R7
     - 4e40e97 (release 1.0), clean checkout, ``make signoff``
     - routed, ECO, filled, GDS, views; whole ``signoff run``; own checks
     - +8.4 (signoff, SS), the same layout as R5 bit for bit
     - 0
     - +1.4 at FF, +18.4 at TT (signoff)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,423
     - ``r7_release.rst``
   * - R8
     - ECO stages of 4e88a0a, on a copy of R7's build folder
     - hold ECO on 1.0's ``final.odb`` (release 1.1's layout): 94 delay
       cells, full reroute; whole ``signoff run`` of the ECO configuration,
       recorded; own checks
     - +6.7 (signoff, SS)
     - 0
     - +9.6 at FF, +20.5 at TT (signoff)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,430
     - ``r8_hold_eco.rst``
   * - R9
     - d4cb072 (release 1.1), clean checkout, ``make signoff``
     - 1.0's chain and signoff as R7; the hold ECO as R8, signed off;
       own checks on both
     - +6.7 (signoff, SS; 1.0: +8.4), both layouts bit for bit as R7's
       and R8's
     - 0
     - +9.6 at FF, +20.5 at TT (signoff; 1.0: +1.4, +18.4)
     - 0
     - 0 router markers, DRC and LVS pass
     - 8,430
     - ``r9_release.rst``
   * - R10
     - 2a4dbaf to 94d3e88 and the commit after it, on R9's release 1.1
       layout
     - release 1.2 ECO: patch, spares, clock, scan, sizing, hold cells,
       route of the changed nets, SLVT twins on the routed database
       (attempts A to L); ``signoff run`` on J
     - +6.2 (J, signoff; E: -604.6, I before ``vt.tcl``: -38.3)
     - 0
     - +8.5 at FF, +17.9 at TT, +34.2 at SS (J, signoff)
     - 0
     - 0 router markers; signoff: 439 routing and 173 DRC markers (J)
     - 8,577.6
     - ``r10_counters_eco.rst``
   * - R11
     - c20c867 (release 1.2), clean checkout, ``make signoff``
     - 1.0, 1.1 and 1.2 built and signed off in one chain (1.2's
       ``signoff run`` killed for memory and run again alone); own checks
       on all three
     - +6.2 (1.2, signoff); 1.0 and 1.1 as R9, all three layouts bit for
       bit as R9's and R10 J's
     - 0
     - +8.5 at FF (1.2, signoff; 1.1: +9.6)
     - 0
     - 1.2's route 0 router markers in 1,609 s; signoff: 439 routing and 173 DRC markers (1.2), 1.0 and 1.1 clean
     - 8,577.6
     - ``r11_release.rst``
   * - R12
     - 491ea4e (release 2.0), development build folder, ``make signoff``'s
       targets
     - the flow from RTL with the counters and the mends of review rows 16
       and 17, and the hold ECO on its layout, both signed off; own checks
       on both
     - +3.4 (hand-off, signoff, SS; flow's layout +8.7, -30.7 at global
       route, -12.2 routed before the timing ECO)
     - 0
     - +9.7 at FF, +20.7 at TT (hand-off, signoff; flow's layout +2.0)
     - 0
     - 0 router markers in both routes (5,539 and 5,459 s), DRC and LVS
       pass
     - 8,465.8
     - ``r12_release.rst``
   * - R13
     - f3983c7 (release 2.0's stages), clean clone, ``make signoff``
     - both layouts and sign-off runs, bit for bit as R12; own checks on
       both
     - +3.4 (hand-off, signoff, SS; flow's layout +8.7)
     - 0
     - +9.7 at FF, +20.7 at TT (hand-off, signoff; flow's layout +2.0)
     - 0
     - 0 router markers in both routes (4,780 and 5,081 s), DRC and LVS
       pass
     - 8,465.8
     - ``r13_clean_checkout.rst``

The whole sign-off run of R5 is recorded in ``signoff.csv`` (``signoff run
--record``), which replaced R3's record.  The closure of each class of
R3's misses has a record of its own: hold (``c1_hold_on_global_route.rst``),
port paths into clock gates (``c2_port_paths_into_clock_gates.rst``),
clock-pin slew (``c3_clock_pin_slew.rst``), signal slew
(``c4_signal_slew.rst``) and the routed-database ECO (``c5_routed_eco.rst``).
The mutant survivors and the memory watch that catches them are in
``mutants.rst``.  R8's ``signoff run`` of ``signoff/rigaudon_vre-eco.toml``
added that configuration's rows to ``signoff.csv``; its record also holds
the route attempts A to C and the first hold margin, which missed.  R9,
the release run of 1.1, passed both record checks against those rows.
R10's ``signoff run --record`` on attempt J added 1.2's rows, and R11,
the release run of 1.2, passed all three record checks.  R12's runs with
``--record`` replaced the rows of ``rigaudon_vre`` and
``rigaudon_vre-eco`` with release 2.0's figures; 1.2's rows stay for its
commit.  R13, ``make signoff`` from a clean clone, passed both record
checks against R12's rows.

Bench figures come from ``signoff run signoff/rigaudon_vre.toml --only
lock,design,bench`` on the same commits: 1.99 samples per cycle at
fe4bb64 and a750da5.
