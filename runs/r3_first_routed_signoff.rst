==============================================
R3: first routed layout and whole sign-off run
==============================================

RTL of 8ec0aa8 (frozen there), synthesized and placed with the stages of
6e8ae11, then the tree, hold repair at FF and routing.  The detailed route
ran with ``route.tcl`` of 6e8ae11, whose fill step stopped on the missing
SLVT fillers (``DPL-0050 No fillers found for SLVTN``).  Its routed
database was filled by ``fill.tcl`` and streamed by ``final.tcl`` as of
the commit that records this run.  ``signoff run`` was then run on the
whole design in both modes at SS, TT and FF.

.. image:: r3_final.png

Tree and route
==============

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Note
   * - Tree built, before repair (SS)
     - -67.7
     - -950
     - -29.6
     - mean insertion 290 ps on ``clk``, 337 ps on ``axi_clk``
   * - After setup repair (SS)
     - -45.3
     - -113
     - -29.6
     -
   * - After hold repair (FF)
     - +157.7
     - 0
     - +8.4
     - 3,161 hold buffers, 1,835 endpoints
   * - Global route, after repair (SS)
     - -52.6
     - -202
     - +18.2
     - no overflow, 12.6% of M2 to M7
   * - Routed, extracted (own ``final_timing.tcl``, SS / FF)
     - -24.4 / +160.3
     - -33
     - +19.1 / -22.0
     -

The chunk-control change of 8ec0aa8 halved the worst port path after the
tree (-68.7 to -34.9 ps) and cleared the ray setup endpoints.

Detailed routing took 89 minutes at 8 threads (28.9 GB peak) and ended
clean::

    [INFO DRT-0199]   Number of violations = 15636.   (iteration 0)
    [INFO DRT-0199]   Number of violations = 1997.    (iteration 1)
    [INFO DRT-0199]   Number of violations = 1289.    (iteration 2)
    [INFO DRT-0199]   Number of violations = 21.      (iteration 3)
    [INFO DRT-0199]   Number of violations = 0.       (stubborn tiles)
    Total wire length = 439336 um.
    Total number of vias = 582096.

M2 carried 74 mm and M7 2.4 mm of wire, so the upper layers stay mostly
free.

The timing ECO failed
=====================

``eco.tcl`` (SS) found no setup miss on its own extraction (+56.2 ps) but
hold at -21.3 ps (SS), repaired 34 cells and took the wires off 68 nets.
The incremental global route then stopped with ``GRT-0116`` (congestion),
after ``GRT-0304`` on a net whose guides it could not restore.  With
``-allow_congestion`` the detailed router's first iteration grew to over a
million markers (1,005,817 at 60%) and was stopped.  A plain
``detailed_route`` on the same routed database in a new session, with no
incremental global route, ran 20% of its first iteration with no marker
before it was stopped, so the incremental global route (its guides rebuilt
for every net) was the suspect.  The cause was not confirmed on R3.  R3's
final database is therefore the routed one with fill only, and its hold
misses stayed open.  The ECO was reworked afterwards
(``c5_routed_eco.rst``), and the hold misses were closed in R5
(``c1_hold_on_global_route.rst``).

Sign-off
========

The own target checks (``scripts/check_targets.tcl``) pass on this layout,
and each fails on its spoilt input (``make check-targets-fault``):

.. code-block:: text

    PASS: SLVT share 3.66 % (2082 of 56886 cells), limit 25 %
    PASS: core 283.122 x 203.040 um, frozen outline 283.122 x 203.040 um
    PASS: aspect 1.394, target 1.4
    PASS: utilization of the synthesized netlist 51.8 %, target 52 % (final layout 55.1 %)
    PASS: insertion delay of clk at SS: 8769 sinks, latest 343.7 ps, mean 306.3, earliest 268.3, skew 75.4, 0 over 350 ps
    PASS: insertion delay of axi_clk at SS: 170 sinks, latest 362.7 ps, mean 347.2, earliest 337.9, skew 24.8, 0 over 420 ps
    PASS: bank access: worst stage slack 24.5 ps over the 16 banks at SS (5 edges each, limit 7 cycles)

The first whole ``signoff run`` failed structure (unused AXI4-Lite bits,
since listed under ``[[allow]]``), gatesim, slack, clocks, electrical and
record, and its IR run added the specification's macro power on top of the
macros' own Liberty power (1.97% drop), against review row 8.  Two of the
slack misses came from the shift SDC, which gave the resets a 3 ns input
delay under their 938 ps bound and timed the AXI4-Lite ports against
``clk``.  Both were fixed in ``shift.sdc``.  The recorded run (``SIGNOFF
OPEN``, kept in ``runs/signoff.csv`` until R5's run replaced it) passed 24
checks, among them routing (0 markers), DRC, LVS, equivalence, crossings,
grid and IR (1.89%).  Its misses were listed in ``signoff/pending``:

.. code-block:: text

    fail setup/func/SS: -0.026705 ns, load_valid to u_chunk_control.u_copy_gate.u_icg/ENA; 2 of 20580 endpoints miss
    fail hold/func/FF: -0.018553 ns, load_data[121] to u_loader.bank_write_data[121]$_DFF_P_/D; 52 of 20579 endpoints miss
    fail slew/func/TT: 68.835 ps (at most 60), u_lane1.u_trilinear.t2_x_partial[24]$_DFF_P_/CLK; 7 of 8921 pins over
    fail slew/func/SS: 62 pins over; worst _55068_/Y 0.4232 ns (at most 0.32)

The scan shift simulation passes through all eight chains of the final
netlist (1,115 and 7 x 1,114 flops, 2,294 cycles at 10 ns).

The gate simulation of the final netlist failed from one random start of
three, and the RTL fails the same way from random starts in Verilator
(seeds 3 and 5 of 8).  ``STATUS.COMMITTED`` lives on ``axi_clk``, which
stops while ``rst_n`` is low, so a commit flag left at 1 is cleared only by
the first ``axi_clk`` edge after the reset.  The core leaves reset one
cycle earlier and reads the stale flag::

    t=11000 rst=0 committed=1 load_ready_register=0 axi_active=0
    t=12000 rst=0 committed=0 load_ready_register=1 axi_active=0   load_ready high
    t=14000 committed=0 axi_active=1

The bench's own runs start from unknown values, and an unknown
``load_ready`` is never flagged as high, so they missed it.  The fix
(1661c24, review row 14) passes the gate simulation in R4 and R5.
