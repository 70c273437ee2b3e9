============================================================
R12: release 2.0, one layout from the flow and its hold ECO
============================================================

R12 builds release 2.0: the flow from RTL that holds the work counters
and two mends, the hold ECO on the flow's ``final.odb``, both sign-off
runs and the project's own checks on both layouts.  It replaces release
1.2's functional ECO on 1.1's layout, whose routing and DRC markers stayed
open (R10, R11), by one run of the flow.

What changed
============

Configuration copy
------------------

A block without a copy took the registers into its copy whether or not
they were committed.  With ``STEP_Z`` at 0.5 committed, a write of 0.25
and the first beat one cycle after its write edge, the chunk started
along 0.25 with the reciprocal of 0.5, and the ray (16, 16, 1) left at
z = 16.25 after 61 slots instead of 31.0 after 60.  The copy now follows
the registers only in load-phase cycles in which the core sees the flag
set, and the first accepted beat sets ``copy_valid``.  Without a copy,
``load_ready`` rises only after such a cycle, so the copy is taken before
any beat.  A first version that kept ``load_ready`` as the arming term
left ``copy_valid`` clear after a beat in the last ready cycle and
stalled the load, and the next one lowered ``load_ready`` for one cycle
after that beat.  Both were found by simulation before the run and are
not in R12's RTL.

AXI4-Lite reset into the core
-----------------------------

The core took ``committed & axi_active``, and ``axi_active`` falls at
once when ``axi_rst_n`` is asserted, so the reset reached ``load_ready``
and the copy's clock gate at any point in a ``clk`` cycle.  The core now
takes ``committed & core_axi_active``, from a two-flop synchronizer on
``clk`` that ``rst_n`` clears.  The register file takes its reset from
``registers_active``, a register on ``axi_clk`` one edge after
``axi_active``.  Without it the flag itself cleared at the first
``axi_clk`` edge after the assertion, from a D input that changes
asynchronously, and the core saw that before its synchronizer did
(``load_ready`` low at c + 2 when cycle c ended at an ``axi_clk`` edge).
Now ``load_ready`` falls at c + 3 in both phases.  A write whose write
edge is the first ``axi_clk`` edge after the assertion still takes
effect, and the specification and the counters' bench say so.

Shift-mode constraints
----------------------

``constraints/shift.sdc`` held ``scan_en`` and ``test_mode`` at 1 on
their ports.  OpenSTA passes no edge through an ICG whose enable or test
enable is constant 1, so every register behind a gate had no clock in
shift mode, and ``axi_clk`` started at the divider's gate with no source
latency.  ``scan_en`` is now held at the scan flops' SE pins and
``test_mode`` is left free.  On the clock-tree database of the first,
stopped start of this run, SE held at the flops with ``test_mode`` still
at 1 read hold -144.5 ps at the shift
paths from the AXI4-Lite registers into the core, because ``axi_clk``
lacked 222 ps of latency; with ``test_mode`` free the worst there is
+24.7 ps.  The flow's shift check now fails on any unclocked register or
unconstrained endpoint, and on the placed database it finds none.
The hold ECO frees both test controls when it picks endpoints, as the
flow's hold repair does, so that the paths from ``scan_in`` get cells.

How it was run
==============

R12 was built in one build folder, ``build/`` a link to a new folder
under ``/var/cache``, by the Makefile's targets in the order of ``make
signoff``: ``make FLOW_THREADS=8 final built-views``, then ``make -k -j2
FLOW_THREADS=8 eco-built-views checks-flow``, then the two ``signoff run``
and ``make eco-checks``.  The sign-off runs were given ``--record``,
because every figure of both configurations changed with the new
netlist.  The flow's run went beside the ECO's route with ``-j 4`` (a
single run peaks near 27 GB, and the machine reached 42.1 GB), and the
ECO's run beside ``make eco-checks``.  The stages' inputs are those of
491ea4e: ``make final built-views eco-built-views`` at that commit redid only
the ECO's picture (below) in that folder, but
no ``make signoff`` has run from a clean checkout of it yet.

Before the run that counts, the flow was started three times on earlier
forms of the RTL and stopped in the global route, in synthesis and in the
detailed route, each time when simulation found a fault of the earlier
form (the configuration-copy faults and the flag's clearing described
above).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis (51,505 cells)
     - 103
   * - floorplan to detailed placement, scan swap and stitching
     - 256
   * - clock tree and hold repair at FF
     - 115
   * - global route with repair at SS, then hold repair at FF
     - 695
   * - detailed route
     - 5,539
   * - timing ECO (58 SLVT swaps), fill, views, final timing
     - 320
   * - hold ECO: extraction, 26 cells
     - 132
   * - hold ECO: route of the whole block from kept guides
     - 5,569
   * - hold ECO: views, timing tables, picture
     - about 700

The detailed route ended after seven iterations with 16,806, 2,050,
1,324, 43, 5, 5 and 0 markers, and the ECO's with 16,746, 2,109, 1,415,
49, 5, 5 and 0 (``reports/eco_route.txt``)::

    detailed route: 5459 s, 0 markers, 0 nets without wires

Both routes took longer than R9's (4,388 and 4,478 s): the flow's ran
beside the project's CI run and the ECO's beside the flow's sign-off run.

Timing through the flow
=======================

The flow's stages at SS (setup) and FF (hold), from ``reports/``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - global route, after repair
     - -30.7
     - +24.7 (SS)
   * - global route, after hold repair at FF
     - +144.4 (FF)
     - +14.6
   * - routed, extracted
     - -12.2
     - +33.9 (SS)
   * - after the timing ECO's 58 SLVT swaps
     - +8.7
     - +2.0 (FF)

The hold ECO found 26 endpoints under 11 ps at FF with the test controls
freed: 15 scan inputs of chain flops, 9 macro address, write-enable and
data pins and 2 flop data pins, the worst at +2.0 ps (lane 0 bank 2
``addr_in[0]``).  Every cell kept its setup at SS (``reports/eco_route.txt``,
the tightest 536 ps).  Its timing before and after, from
``flow/eco/timing.tcl`` on extracted parasitics (start / final):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Hold WNS (ps)
     - Hold TNS (ps)
     - Hold under 6 ps
     - Setup WNS (ps)
   * - func
     - FF
     - 2.0 / 9.7
     - 0.0 / 0.0
     - 2 / 0
     - 175.3 / 174.1
   * - func
     - TT
     - 20.5 / 20.7
     - 0.0 / 0.0
     - 0 / 0
     - 119.5 / 118.4
   * - func
     - SS
     - 33.9 / 35.6
     - 0.0 / 0.0
     - 0 / 0
     - 8.7 / 3.4
   * - shift
     - FF
     - 2.0 / 9.7
     - 0.0 / 0.0
     - 2 / 0
     - 207.4 / 206.6
   * - shift
     - TT
     - 20.5 / 20.7
     - 0.0 / 0.0
     - 0 / 0
     - 154.6 / 153.8
   * - shift
     - SS
     - 33.9 / 35.6
     - 0.0 / 0.0
     - 0 / 0
     - 51.3 / 50.6

Each cell: before the ECO / after it. ECO cells: 26


Sign-off
========

::

    SIGNOFF PASS rigaudon_vre: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rigaudon_vre-eco: 30 passed; not applicable: antenna, levels, faults, record
    PASS  goals        4 of 4 items passed, 0 s
    frozen logic, clock_tree, pins, pin_order, outline, placement: 0 changes

Both runs used ``--record``, so the record check wrote 15 figures of each
configuration into ``signoff.csv`` instead of comparing them.  The lock
check passed in both.  ``rtl`` passes without any ``[[retimed]]`` entry:
6 of 29,752 compare points rest on 20,000 random cycles (lane carries of
the step unit).

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow's layout
     - Hand-off (hold ECO)
   * - setup WNS at SS, func (ps)
     - +8.7
     - +3.4
   * - setup WNS at SS, shift (ps)
     - +51.3
     - +50.6
   * - hold WNS at FF, TT, SS, both modes (ps)
     - +2.0, +20.5, +33.9
     - +9.7, +20.7, +35.6
   * - port-register skew at SS (ps, limit 46.9)
     - 37.3
     - 38.2
   * - clock-pin slew at TT (ps, limit 60)
     - 47.7
     - 47.8
   * - placed cells
     - 57,909
     - 57,935
   * - cell area (um2)
     - 8,463.9
     - 8,465.8
   * - wire length (um)
     - 443,707
     - 443,753
   * - IR drop, power at TT
     - 1.62%, 84.8 mW
     - 1.62%, 84.8 mW

Shift-mode setup at SS reads +51 ps against a 10 ns period because
``test_mode`` is free in the shift constraints: the divider's gate then
also carries its functional enable path, which is timed against the
shift clock.

Own checks
==========

``make checks-flow`` and ``make eco-checks`` passed with their faults on
both layouts.  From the hand-off's run:

::

    PASS: SLVT share 3.37 % (1953 of 57935 cells), limit 25 %
    PASS: utilization of the synthesized netlist 51.9 %, target 52 % (final layout 55.2 %)
    PASS: insertion delay of clk at SS: 8835 sinks, latest 341.0 ps, mean 306.2, earliest 263.7, skew 77.4, 0 over 350 ps
    PASS: insertion delay of axi_clk at SS: 183 sinks, latest 370.6 ps, mean 363.5, earliest 349.5, skew 21.2, 0 over 420 ps
    PASS: bank access: worst stage slack 28.8 ps over the 16 banks at SS (5 edges each, limit 7 cycles)
    bank table: PASS (16 banks, 5 edges each, setup at SS and hold at FF met; farthest u_lane0.u_bank0.u_ram)
    PASS: view hold check of rigaudon_vre_ff.lib: 154 clock-to-output and 408 hold tables, 0 optimistic, closest -0.00 ps
    scan shift: PASS (8 chains, 2312 cycles at 10.0 ns)

The chains hold 1,124 flops (chains 0 to 5) and 1,123 (chains 6 and 7),
8,990 in all.  ``make test`` and the CI run (``.ci/run`` on a clean clone
of ae40d7e with an empty HOME) passed; the CI run took 1,442 s beside the
hold ECO's route.

Not done
========

No ``make signoff`` has run from a clean checkout of the release commit,
so the bit-for-bit repeat that R7, R9 and R11 showed for earlier releases
is still to come.  The flow's detailed route took 92 minutes here against
73 in R9, with other jobs on the machine, and the hold ECO's 91 minutes
against 75.

The ECO's picture stage looked for cells at lane 1's bank 2, where R8's
cells were, and found none here; its GUI session exits 0 even on an
error, so the stage passed without a picture.  It now draws the macro
that most of the ECO's cells drive (lane 0's bank 2 in R12), and the make
rule fails when no picture was written.
