=================================
P5: placement after the RTL fixes
=================================

Commit a750da5, ``make FLOW_BUILD=build/flow_p5 FLOW_THREADS=4 place``.
The RTL differs from P4 by the registered last-result acceptance (already
in P4's synthesis) and by the reset of ``result_last``, which the four-state
run asked for.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4 (f16c846)
     - P5 (a750da5)
   * - Setup WNS (ps)
     - -43.5
     - -8.6
   * - Setup TNS (ps)
     - -294
     - -10
   * - Synthesized cells
     - 50,771
     - 50,971
   * - Placed cells, taps excluded (early sign-off)
     - 51,331
     - 51,508
   * - Utilization (%)
     - 53.67
     - 53.67

The one endpoint left::

     slack  depth  endpoint                                     startpoint
      -8.6  12     u_lane1.u_step_unit.n2_fraction_carry[*]     u_lane1.u_node_test.n1_skip_root

The L3 select and the ray setup add that led P4 now meet.  The two runs
differ by little RTL, so most of the change is the spread of synthesis and
timing repair from one netlist to the next: P4's margin of about 40 ps on
the lane's AG to N1 paths is what this spread can take away.  The signoff
early run on this database passes lock, placement (taps), constrained,
exceptions and sdc.

.. image:: p5_placed.png
