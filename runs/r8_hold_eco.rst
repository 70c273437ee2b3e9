=====================================
R8: hold ECO on release 1.0's layout
=====================================

Cause
=====

Release 1.0 (4e40e97, R5 to R7) signs off with hold at FF at +1.4 ps,
and 26 endpoints under 6 ps at FF in both modes (``signoff`` on R7):
21 write-data pins of ``u_lane1.u_bank2`` and the scan inputs of five
flops, one of them fed by ``scan_in[6]``.  ``signoff help closing`` reports that on this kit
hold inside a block reads 4 to 6 ps worse in a SoC's flat timing than
alone, so the block is to keep 6 ps at FF.  Each of these paths has more
than 300 ps of setup slack at SS.

Method
======

The ECO is ``flow/eco`` (``make hold-eco``), run here on a copy of R7's
build folder (``final.odb`` 6fc13c789bd8, the release 1.0 layout) with
``FLOW_THREADS=8``, scripts as in this record's commits.

1. ``hold_cells.tcl`` at FF: every endpoint under 8 ps gets an RVT
   ``BUFx2`` at its input pin, in the free sites nearest the pin (the RVT
   fill cells under it are deleted), with no other cell moved and no
   ``repair_timing``.  The ECO session's slack on 1.0's database equalled
   sign-off's to 0.1 ps at each of the 26 endpoints (1.4, 2.0, 2.1, ...).
2. ``route.tcl`` at SS: a cell is kept only if the worst path through it
   meets setup; the nets on the kept cells get global routes of their
   own; then the detailed route.

Cells, first margin (8 ps)
==========================

42 endpoints were under 8 ps, and one ``BUFx2`` each lifted all of them
over 8 ps on estimated parasitics, in one round.  The cells lie 0.2 to
2.4 um from their pins (``reports/eco_cells.txt``); 126 fill cells gave
way and 40 new ones closed the gaps.  ``check_placement`` passed, and
``signoff``'s frozen check on the placed database counted 42 cells added
and nothing moved, removed or resized, with equivalence proved.  At SS,
the worst path through a new cell keeps 279.4 ps of setup (the scan
input fed by ``scan_in[6]``), and through the bank write data 534.6 to
558.0 ps, so no cell was taken out.

Route: three attempts
=====================

Each attempt ran ``route.tcl`` as it stood then, on the same 42 cells,
at 8 threads, with no other large job on the machine.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Wires taken off
     - Result
   * - A
     - the 84 nets on the ECO's cells; every other net keeps wires and
       guides, and a ``pin_access`` pass first
     - the pass found a preferred access point on every signal pin, yet
       the router stopped 10 minutes in (iteration 0, 27.5 GB) with
       ``DRT-1231`` on ``g_context[1].tag_value[11]``'s SE pin, as the
       earlier probes had (``runs/c5_routed_eco.rst``)
   * - B
     - those and the 498 nets on scan-flop SE pins
     - iterations 0 and 1 (21 and 22 min, 4,626 and 1,756 markers), then
       ``DRT-1231`` in iteration 2 on ``g_context[7].position_value[22]``'s
       D pin; stopped after 53 min (30.9 GB)
   * - C
     - every wire (60,090 nets), every guide kept, fill out during the
       route and placed again after it
     - 0 markers and no net without wires after 8 iterations: 16,032,
       1,927, 1,187, 36, 4, 4 and 0 markers; detailed route 4,441 s,
       stage 4,539 s, 29.2 GB

``runs/c5_routed_eco.rst`` has the cause: with wires in place the router
runs its first three iterations in incremental mode, and a pin on M2
with few access points that straddles a worker's boundary then stops
it.  2,743 nets have such a pin.  With every wire off, the router takes
the same path as 1.0's route stage from the same guides (16,015, 1,880,
1,413, 36 ... 0 markers there, 4,356 s).  It took 74 minutes against
the target of about an hour, as long as 1.0's own route; the
incremental mode, where it stops, would not have been shorter, since its
iterations also cover the whole die (21 and 22 minutes in B).

Hold margin: two attempts
=========================

Route C's layout, signed off with ``signoff/rigaudon_vre-eco.toml``,
passed every check but the goal: hold at FF +4.996 ps (the ECO session
read 5.0), with two endpoints under 6 ps, ``wd_in[50]`` and ``wd_in[38]``
of lane 1's bank 2.  Neither had a cell: they were at 8.4 and 9.2 ps
before, and the full route took 1 to 3.4 ps off the write data of that
bank.  Setup at SS was +7.4 ps.  Everything else passed, and
``clk``'s latest sink was 347.8 ps.

The second attempt kept the method and raised the margin to 11 ps: the
6 ps goal, the 3.4 ps that the full route cost, and 2 ps for the
estimates before routing (``eco_settings.tcl``).  94 endpoints were under
11 ps, and one ``BUFx2`` each lifted them all in one round: 58 at lane
1's bank 2 write data, 12 at the address and write-data pins of banks 0,
1, 4, 5 and 6 of lane 1, one at lane 0's brick table, and 23 scan inputs.
They lie 0.18 to 2.88 um from their pins; 282 fill cells gave way.  The
worst path through a new cell keeps 279.4 ps of setup at SS, so none was
taken out.  Route D, the same as C: 0 markers after the same 8
iterations (15,954 markers after the first), detailed route 4,366 s,
stage 4,467 s, 29.9 GB.

R8: release 1.1's layout
========================

Route D's layout went through ``make hold-eco eco-views`` (copy of R7's
build, ``ECO_BUILD`` a folder of its own), then ``signoff run
signoff/rigaudon_vre-eco.toml --record`` and ``make eco-checks``::

    SIGNOFF PASS rigaudon_vre-eco: 30 passed; not applicable: antenna, levels, faults, record
    PASS  frozen       6 of 6 items passed
    PASS  goals        4 of 4 items passed
    figures: cells_added=94 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22767

The record check was not applicable because this run wrote the
configuration's first rows into ``runs/signoff.csv``.  The own checks on
the ECO's layout all passed: targets 7 of 7 (SLVT 3.42%, ``clk`` latest
sink 348.7 ps, ``axi_clk`` 357.3 ps, worst bank stage +85.4 ps) and their
4 faults, the bank table (``doc/bank_table_1.1.rst``) and its 3 faults,
the 2 view faults, the FF view's hold check (562 arcs, none optimistic)
and its fault, and scan shift through all 8 chains and its fault.

Before (R7, release 1.0, ``signoff``) and after (R8, ``signoff``):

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

- setup WNS at SS, func (ps): 8.4 / 6.7
- setup WNS at SS, shift (ps): 784.6 / 786.1
- port-register skew (ps): 25.8 / 25.6
- placed cells: 57699.0 / 57793.0

- setup WNS at SS: +8.4 ps before, +6.7 ps after.  The ECO spends
  1.7 ps of 1.0's setup margin, through the full route, not its cells:
  the worst path through a new cell keeps 279.4 ps at SS.
- cells added 94 (RVT ``BUFx2``), none moved, removed or resized;
  nets rerouted: all 60,038 nets lost their wires, and 22,767 came out
  different (``signoff`` frozen figure); router markers 0, detailed
  route 4,366 s at 8 threads.
- ``clk`` insertion, latest sink at SS: 348.6 ps before, 348.7 ps after
  (``scripts/check_targets.tcl``); port-register skew 25.8 ps before,
  25.6 ps after (``signoff``); clock-pin slew 46.6 ps before, 44.0 ps
  after.
- IR drop 1.50% and power 84.7 mW, as before.

The ECO session agrees with ``signoff``: hold at FF +9.6 ps (``signoff``
+9.552), at TT +20.5 (+20.541), at SS +34.4 (+34.401), setup at SS +6.7
(+6.700), func mode (``make eco-timing``; the session leaves shift to
``signoff``, ``flow/README.md``).

The 10 worst hold endpoints at FF after the ECO (``signoff``, func; the
same in shift)::

     9.6 ps  u_lane1.u_bank4.u_ram/we_in        from u_lane1.g_channel[4].u_channel.macro_write
     9.7 ps  u_lane1.u_bank4.u_ram/addr_in[6]   from u_lane1.g_channel[4].u_channel.macro_address[6]
    10.3 ps  u_lane0.u_context_file.g_context[8].position_value[30]/SI  from u_lane0.g_channel[6].u_channel.macro_address[2]
    10.3 ps  u_lane0.u_trilinear.sideband[1]/SI from u_lane0.u_trilinear.sideband[7]
    10.4 ps  u_lane1.u_bank0.u_ram/wd_in[2]     from u_lane1.load_data[2]
    10.5 ps  u_lane1.u_bank2.u_ram/wd_in[93]    from u_lane1.load_data[93]
    10.9 ps  u_lane1.u_bank0.u_ram/wd_in[86]    from u_lane1.load_data[86]
    10.9 ps  u_lane1.u_trilinear.valid[2]/SI    from u_lane1.u_trilinear.sideband[3]
    11.2 ps  u_lane0.sd_position[1]/SI          from u_lane0.up_position[1]
    11.3 ps  u_loader.brick_write/SI            from u_lane1.u_step_unit.n1_carry[66]

.. image:: r8_eco_cells.png

The picture (``flow/eco/picture.tcl``) shows the placement beside lane
1's bank 2 (left), with the ECO's cells highlighted in the column of
free sites along the bank's pins.

Not done here
=============

R8 is not a release: it ran on a copy of R7's build folder, and the
stages were run one by one up to ``cells.odb`` and ``final.odb`` and by
``make`` after them.  Release 1.1 needs one ``make FLOW_THREADS=8
signoff`` from a clean checkout, which was not run.  The ECO's timing
sessions cover func mode only; shift rests on ``signoff``.
