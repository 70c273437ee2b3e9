=====================================================
R10: release 1.2's counters as an ECO on release 1.1
=====================================================

R10 is the development build of the work counters (``flow/counters``) on
the final layout of release 1.1 that R9 built (``runs/r9_release.rst``).
Its stages were run one by one, with the commands of
``flow/counters/flow.mk``, in a build folder of their own, at commits
2a4dbaf to the commit after addb9e1.  It is not a clean-checkout run, and ``make signoff``
has not yet built release 1.2 end to end.  Attempts A to L decided
the route method, the hold and sizing stages, the counters' adder, the scan
stitch and the routed-database Vt stage.

The patch
=========

The patched synthesis (1.0's settings) has 76 registers that 1.1's
database lacks: the 64 counter flops, ``clear_counts`` and the read-data
bits 20 to 31 except 28, which 1.0's synthesis had merged into bit 28 or
tied.  23 registers keep their names and change their next state: the
read data and the two response codes.  ``patch_cones.py`` copies their
fan-in cones (442 gates with the Kogge-Stone adder, 462 with the first
``+``), ``place.tcl`` sweeps 149 dead gates of the old read multiplexer
and the ties of the read-data ports, and 546 new cells are placed by
their connections, 3.4 um on average from the mean of their pins and
17.8 um at most.  The counters land beside the register file, so the
lanes' four flags cross the die.

``clock.tcl`` cloned each counter's gate into three (10 or 11 flops each)
on free-running ``clk`` nets between 243 and 269 ps at SS, and hung the
11 new read-data flops on a buffer beside the read data's leaf buffer.
``scan.tcl`` put the 76 new flops into the nearest chains that could
still grow: 1,124, 1,124, 1,124, 1,124, 1,124, 1,123, 1,123 and 1,123
flops.  ``spares.tcl`` placed 48 groups of spares, 528 cells with their
ties.  The frozen check on attempt C's layout passed 6 of 6 with the
exceptions of ``signoff/rigaudon_vre-counters.toml`` (149 removed, 131
added to the clock tree: 76 flops, 48 spare flops, six gates and a
buffer; ``nets_rerouted`` 2,249).

Route
=====

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed
     - Detailed route
     - Result
   * - A
     - 852 (every net the patch changed), all others held
     - ten iterations, about 35 min, stopped by hand
     - 43 markers left, none falling: 41 shorts and end-of-line
       spacing between new pins and held M1 and M2 wires over them
   * - B
     - 2,238 (852 and 1,386 held nets with M1 or M2 metal within
       0.072 um of a new cell)
     - 1,694 s, 0 markers
     - the session stopped after fill on an unrelated Tcl error
       (STA-0564); route.tcl had been edited while it ran.  Run again
       and stopped by hand for the hold stage
   * - C
     - 2,265 (20 hold cells added)
     - 1,721 s, 0 markers, 0 antenna violations
     - setup at SS -601.0 ps: the counters' ``+`` mapped to a chain of
       OR gates
   * - D
     - (Kogge-Stone adder, 39 hold cells)
     - stopped by hand
     - three hold cells in series left a read-data scan input at
       3.3 ps (estimate)
   * - E
     - 2,219 (40 hold cells, up to five in series)
     - 1,826 s, 0 markers
     - setup at SS -604.6 ps: the Kogge-Stone adder folded to the same
       chain once its constant inputs were propagated
   * - F
     - (``vre_increment`` with its prefix AND tree kept, 12 hold cells)
     - stopped by hand
     - setup at SS -319.8 ps on the placed ECO (estimates): the flags
       still fed the adder's carry into every bit
   * - G
     - (count + 1 and count + 2 from the count alone, the flags only
       choose; 8 hold cells)
     - not routed
     - setup at SS -168.6 ps on the placed ECO (estimates), now inside a
       counter: clock to output 279.6 ps into the kept tree, five levels
       of x1 NAND and NOR, the choice and the clear, with the counter's
       own flops 76 ps apart (gates on tree nets from 243 to 269 ps)
   * - H
     - 2,737 (1,167 changed, 1,570 held nets released); all gates of a
       counter on one tree net, 17 of the patch's gates resized at SS
       with every start cell dont_touch (``size.tcl``), 6 hold cells
     - started at 09:57 at 8 threads; 4,322, 1,604, 1,353, 253, 98, 35
       and 12 markers after iterations 0 to 6, then 12 for three more
       iterations; still running when this record was written
     - setup at SS on the placed ECO -147.8 ps before sizing and +6.7 ps
       after it (estimates, 1.1's own worst path); not landed, stopped
       with the session
   * - H (again)
     - 2,737
     - 3,020 s at 8 threads, 0 markers
     - setup at SS -89.8 ps, at 36 endpoints, all but two in the
       counters: see below
   * - I
     - 2,776 (1,174 changed, 1,602 released)
     - 2,553 s, 0 markers
     - counter flops kept by their counter, counter flops at ``SDFHx3``,
       the new flops stitched in one stretch a chain, sizing margin
       80 ps: setup -38.3 ps routed; 42 own gates to SLVT on the routed
       database (``vt.tcl``) then +4.9 ps.  ``signoff run``: routing,
       grid, electrical and rtl fail (below)
   * - J
     - 2,783 (I with the fill's supplies connected, the gates' test enable
       from the nearest existing gate, input ports read after their
       buffers)
     - 2,725 s, 0 markers
     - setup -34.1 ps routed, +6.2 ps after 33 SLVT swaps; ``signoff``
       opens only routing and DRC (439 and 173 markers)
   * - K
     - 636 (both nets of the 523 router DRC markers at a rerouted net)
     - stopped on DRT-1231 after 9 minutes
     - second round on J's layout, not used
   * - L
     - 268 (the rerouted net of each of those markers), 523 obstructions
     - stopped on DRT-1231 at the same pin after 19.5 minutes
     - not used

Each route spends about five minutes on pin access for the whole block
and then two to fourteen minutes an iteration, because every worker loads
the held metal as special wires (about 986,000 shapes).  Routing only the
changed nets works and holds every other wire, but it takes about 30
minutes, not the few minutes that the method gave on a 17,000-cell block.

Setup on the routed layout
==========================

H's placed estimate (+6.7 ps) came out at -89.8 ps once routed.  Three
causes showed in the worst paths at SS::

    11   21.1  115.5   66.2  339.1 ^ u_work_counters.u_skip_gate.u_icg/GCLK (ICGx2_ASAP7_75t_SL)
     7   31.1  481.9  310.3  652.7 ^ u_work_counters.skips[12]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
    16   39.2  611.9  333.7  618.6 ^ u_lane0.u_trilinear.t3_x_result[30]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)

The lowest skip bit had started beside the lanes' flags, 58.7 um from its
counter, so its gate drove 21 fF of clock wire (116 ps of slew) and its 11
flops arrived 72 ps after the other gates' flops.  The scan stitch had put
new flops after chained flops up to 152 um away, so a counter flop's output
and an existing flop's output each carried a long scan wire: the lane
multiplier's endpoint behind t3_x_result went from +152.3 to -6.6 ps, while the
timing of the placed ECO read that net's parasitics from 1.1's SPEF and
missed the new load.  Attempt I keeps every counter flop within 10 um of
its counter's median place, stitches the new flops as one stretch a chain
with a ``BUFx4f`` at the start of any link over 20 um (13 buffers, links of
up to 159 um), sizes the counter flops to ``SDFHx3`` and asks the sizing
for 80 ps of margin (counters' own paths +71.9 ps, estimates).  Routed,
the worst path was -38.3 ps, all 14 failing endpoints in the counters.
``vt.tcl`` then swapped 42 of the patch's gates to their SLVT twins on the
routed database, which keeps every wire, and setup at SS came to +4.9 ps,
on a path of 1.1's ray setup.

Sign-off of attempt I
=====================

``signoff run signoff/rigaudon_vre-counters.toml`` on attempt I passed
lock, rebuilt, size, structure, crossings, equiv, design, frozen,
coverage, placement, parasitics, corners, LVS, bench, constrained,
exceptions, clocks, sdc, power, macros and gatesim, and slack (the
pending row for setup then had nothing under it).  It failed:

* routing: 441 markers, 438 of them corner spacing and end-of-line rules
  between a rerouted net and a held one (382 of those at nets released
  for being near a new cell, most of which are spares).  The detailed
  router had reported 0 markers, since it keeps these rules only in part
  against the held wires that it sees as special metal.
* grid: the fill's supply pins were on no net, since the route's session
  from DEF had no global connection rules.
* electrical: the six counter gates' test enables hung on the
  unbuffered ``scan_en`` port net (402 ps of slew against 320), and
  ``s_axi_bready`` reached a new gate with no input buffer between, both
  because the patch took the synthesis's port nets.
* rtl: 112 registers of the lanes' step units (``n1_carry``, ``n1_sum``,
  ``n2_fraction_carry``) are unmatched, downstream of ``u_lane0.recip[0]``
  and ``[32]`` (and lane 1's), for which the check finds no partner on
  1.2's layout.  On the same layout against release 1.0's RTL it finds
  the partner of ``recip[0]`` but not of ``recip[32]``; on 1.1's layout
  it found both.  The lanes' logic is the same in both layouts, and equiv
  (the layout against the patched synthesis) passes.  The cause is not
  found.

J fixes the first three in the stages: the route defines the supply
connections before ``global_connect``, ``clock.tcl`` gives each counter
gate the test enable of the nearest existing gate on the ``scan_en`` tree,
and ``patch.tcl`` reads an input port after its input buffer.

Timing
======

``flow/counters/timing.tcl`` gives the same figures as ``signoff`` on
1.1's layout in func mode (setup at SS +6.7 ps, hold at FF +9.6 ps, TT
+20.5 ps, SS +34.4 ps, latest ``clk`` sink at SS 348.7 ps).  In shift
mode it holds ``scan_en`` at 1 on the scan flops' SE pins only and leaves
``test_mode`` free, so the clock gates pass the clock and the gated
registers are timed.  Its hold from registers at FF is then +9.6 ps on
1.1's layout, as ``signoff`` gives in shift mode; over all endpoints it
is -4.0 ps, at 84 paths from ``scan_in`` to the first flop of a chain,
which are gated flops and whose budget the SDC takes from the mean
arrival it sees while the gated registers are untimed.  Generated clocks
at the 261 gate outputs instead made a session run past 20 minutes, and
with ``test_mode`` held at 1 the timer traced no source latency to
``axi_clk`` (the AXI4-Lite side came out 130 ps early).

Release 1.1 (start) against attempt J (final), from ``flow/counters/timing.tcl``
on extracted parasitics, ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Hold WNS
     - Hold under 6 ps
     - Hold from registers
     - Latest ``clk`` sink
     - Latest ``axi_clk`` sink
   * - func
     - SS
     - +6.7 / +6.2
     - +34.4 / +34.2
     - 0 / 0
     - +34.4 / +34.2
     - 348.7 / 349.0
     - 357.3 / 365.9
   * - func
     - TT
     - +145.5 / +145.5
     - +20.5 / +17.9
     - 0 / 0
     - +20.5 / +20.3
     - 279.8 / 280.1
     - 285.3 / 291.9
   * - func
     - FF
     - +202.5 / +204.1
     - +9.6 / +8.5
     - 0 / 0
     - +9.6 / +9.4
     - 245.0 / 245.3
     - 250.2 / 254.3
   * - shift
     - SS
     - +786.1 / +781.7
     - +34.4 / +34.2
     - 0 / 0
     - +34.4 / +34.2
     - 348.7 / 349.0
     - 357.3 / 365.9
   * - shift
     - TT
     - +833.1 / +829.0
     - +12.1 / +12.2
     - 0 / 0
     - +20.5 / +20.3
     - 279.8 / 280.1
     - 285.3 / 291.9
   * - shift
     - FF
     - +858.6 / +855.2
     - -4.0 / -3.5 (registers +9.6 / +9.4)
     - 84 / 81
     - +9.6 / +9.4
     - 245.0 / 245.3
     - 250.2 / 254.3

``signoff`` on attempt J gives the same setup and hold in both modes
(setup +6.2 ps at SS, hold +8.5 ps at FF, +17.9 at TT, +34.2 at SS).  The
ECO spends 0.5 ps of 1.1's +6.7 ps of setup (the worst path is now one of
1.1's own, in the ray setup) and 1.1 ps of its +9.6 ps of hold at FF.  The
shift session's all-endpoint hold at FF stays at the 81 to 84 paths from
``scan_in`` that the SDC budgets from the mean arrival; from registers it
agrees with ``signoff``.

Before and after, from ``signoff`` (R9's record for 1.1, attempt J for
1.2):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2 (J)
   * - setup WNS at SS, func / shift (ps)
     - +6.7 / +786.1
     - +6.2 / +781.7
   * - hold WNS at FF, TT, SS (ps), both modes
     - +9.6, +20.5, +34.4
     - +8.5, +17.9, +34.2
   * - endpoints under 6 ps of hold at FF
     - 0
     - 0
   * - placed cells
     - 57,793
     - 59,061 (1,417 added, 155 removed)
   * - cell area (um2)
     - 8,429.9
     - 8,577.6
   * - nets rerouted (frozen check)
     - 22,767 (1.1 against 1.0)
     - 2,759 (of 2,783 routed)
   * - router markers, detailed route time
     - 0, 4,478 s
     - 0, 2,725 s (signoff: 439 markers, see above)
   * - latest ``clk`` sink at SS (ps)
     - 348.7
     - 349.0
   * - port-register skew (ps)
     - 25.6
     - 25.8
   * - clock-pin slew (ps)
     - 44.0
     - 52.2
   * - power at TT (mW)
     - 84.71
     - 84.81
   * - IR drop (%)
     - 1.50
     - 1.50

Sign-off of attempt J
=====================

The last ``signoff run --record`` on J, at 89ebf05 with the
``[[retimed]]`` entry and the pending rows below, ended in::

    SIGNOFF OPEN rigaudon_vre-counters (not signed off): 28 passed; open: routing, drc; not applicable: antenna, levels, faults, record

and wrote 1.2's rows into ``runs/signoff.csv``.  The first run on J passed 25 groups: the frozen table (1,417 cells
added, 155 removed, none moved or resized, 2,759 nets rerouted against a
goal of 2,804), grid, electrical, slack, clocks, IR drop, power, LVS,
gate simulation, bench, coverage (100%), mutants (28 of 30 as in ``make
test``), equiv and the rest.  It failed routing (439 markers, every one
between a rerouted and a held net, 374 of them at nets released for lying
near a new cell) and DRC (173 corner-to-corner and M4 spacing markers in
the deck's sampled windows, the same cause), and rtl as on I.  With the
four merged reciprocal bits listed under ``[[retimed]]``, as the check's
help gives for registers that synthesis moved, rtl passes, with 119
compare points resting on 20,000 random cycles, 13 of which never changed
in those cycles.

Attempt K, a second round of the route on J's layout
(``flow/counters/route_clean.tcl``), found 1,169 markers with the router's
own DRC check in 273 s, 523 of them at a rerouted net, and took both nets
of each, 636 nets, off again with every other wire held.  The detailed
route stopped nine minutes in::

    [ERROR DRT-1231] Pin u_lane1.u_context_file.g_context\[1\].tag_value\[11\]$_DFF_P_/SE does not have access point

the same stop that ended release 1.1's incremental routes, here on a
scan-enable net that the round had released.  Attempt L kept the held
side of each marker held, routed only the 268 rerouted nets of the 523
markers again and put a routing obstruction 0.05 um around each marker on
its layer.  It stopped at the same pin after 19.5 minutes (check 255 s):
that scan-enable net is one of the ECO's own (the new flops take their
enable from it), and in a second round the held nets that the first round
had released around its pins block them again.  The next round should
release, as the first does, the held nets with M1 or M2 metal beside the
pins of every net that it routes.  ``route_clean.tcl`` (L's version) is
not in the make chain.

The project's own checks on J's layout pass: targets with their four
faults (SLVT 3.42%, latest ``clk`` sink 349.0 ps, bank access +86.8 ps),
the bank table with its faults, the views' faults and the FF view's hold
check with its fault, the scan shift through all eight chains (1,124 and
1,123 flops, 48 spare flops apart) with its fault, and the floorplan check
(19 passed; utilization is not judged on a final layout).

Open after R10
==============

* Routing and DRC on 1.2's layout: 439 router markers and 173 deck
  markers, all where a rerouted wire meets a held one.  Next to try: a
  second round that reroutes only the rerouted side of each marker, with
  a routing obstruction over the marker on its layer so that the router
  keeps away from the held wire, or spares placed only on sites that no
  held M1 or M2 wire crosses, so that fewer held nets are released (374
  of the 439 markers are at released nets).  Listed in
  ``signoff/pending``.
* The route of only the changed nets takes 42 to 51 minutes at 8 threads,
  not minutes.  Listed in ``signoff/pending`` as an own row.
* rtl passes only with the four merged reciprocal bits under
  ``[[retimed]]``; why the check pairs them on 1.1's layout and not on
  1.2's is not known, and 13 of the 119 points behind them never changed
  in the random cycles.
* R10 is a development build: its stages were run by hand with the
  committed scripts, in one build folder.  No clean-checkout ``make
  signoff`` has built the three releases in one chain yet.
