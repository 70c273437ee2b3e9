==========================================
P4: placement at CONTEXTS 12, within 5%
==========================================

Commit f16c846 (RTL of fe4bb64), ``make FLOW_THREADS=8 place``.  This is
the placement that the trial netlist is judged on.  Figures are from the
flow's own reports (``build/flow/reports/placed_summary.txt``), at SS with
5% OCV, 10% on the macros, 28 ps uncertainty and ideal clocks, after
``repair_design`` and ``repair_timing`` in global placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - P3 (0eccee7)
     - P4 (f16c846)
   * - Setup WNS (ps)
     - -73.4
     - -43.5
   * - Setup TNS (ps)
     - -620
     - -294
   * - Hold WNS (ps), ideal clocks
     - 20.9
     - 20.9
   * - Synthesized cells
     - 50,905
     - 50,771
   * - Placed standard cells, taps included
     - 62,197
     - 62,071
   * - Standard cell area (um2)
     - 7,907
     - 7,901
   * - Core area (um2)
     - 57,474
     - 57,463
   * - Utilization, cells and macros over core (%)
     - 53.67
     - 53.67

The worst endpoints left::

     slack  depth  endpoint                              startpoint
     -43.5  16     u_lane0.u_node_test.n1_skip_l3        u_lane0.ag_position[*]
     -30.6  13     u_ray_setup.count[*]                  u_ray_setup.rounded_sum[*]
      -8.7  14     u_ray_setup.ray_exit_count[*]         u_ray_setup.sample_sum[*]
      -8.7  15     u_lane0.u_node_test.n1_skip_l4        u_lane0.ag_position[*]

The first is the L3 node select in N1: the position bits of the lane
address register fan out to about 40 loads through three buffers before a
64:1 select and the compare.  The second is the 33-bit add at the end of the
ray setup's count tree.  Both are left for the clock tree stage's repair, and
are the first RTL candidates if routing loses slack.

The placed utilization is 53.7% against the 52% target, because scan flops
and repair buffers are added after the core is sized from the synthesized
area.  The floorplan check allows 52% with 2.5 points.  The AXI4-Lite pins
sit at the west end of the north edge rather than over the north row's
middle gap, so the AXI4-Lite slave is placed near the west column.  Its
paths have about half a period of slack.  The pins stayed over the
north-west corner in the later runs (``doc/integration.rst``).

.. image:: p4_placed.png
