=====================================
R1: first clock tree and global route
=====================================

Placement P4's database (f16c846), then ``make FLOW_THREADS=8 cts route``
with the stages of 20b02ca (``flow/scripts/cts.tcl``,
``hold.tcl``, ``route.tcl``).  Detailed routing stopped in its third pass,
at about 1,400 markers, when the session that ran it ended, so no DRC
figure, GDS or extracted timing exists for it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Note
   * - Tree built, before repair (SS and FF loaded)
     - -201.2
     - -8,622
     - -251.9
     - propagated clocks
   * - After setup repair
     - +117.0
     - 0
     - -97.9
     -
   * - After hold repair, FF views alone
     - +117.2
     - 0
     - +9.2
     - 10 ps margin over the Liberty windows
   * - Global route, estimated parasitics
     - -211.3
     - 
     - -187.9
     - hold pessimistic on ``axi_clk`` with two corners loaded
   * - After repair at global route
     - -176.7
     -
     - -187.9
     -

Global routing on M2 to M7 has no overflow (11.6% of the resources used,
M7 at 0.2%), with 540 mm of wire.  The first detailed routing iterations
went from about 18,000 to 2,300 violations, mostly on M2 where the 5,747
hold buffers crowd the pin access.

The tree misses its target.  Its mean insertion at SS is 432 ps on ``clk``
and 460 ps on ``axi_clk``, against 350 and 420 ps, and the skew reaches
about 400 ps between the banks' clock pins (about 130 ps) and the
trilinear registers (about 530 ps)::

    clk      slow     mean insertion 431.9 ps
    axi_clk  slow     mean insertion 460.3 ps
    clk      fast     mean insertion 235.0 ps
    axi_clk  fast     mean insertion 379.1 ps

The builder treats each of the 242 clock gates as a sink and builds a small
tree behind each, so the leaves sit two buffer levels deeper than the
ungated registers and the macros.  The setup slack after repair (+117 ps)
rests partly on that skew, and global routing loses it again.  R2
(``r2_clock_tree_from_floorplan.rst``) built the tree from the floorplan
as the specification describes (trunk down the north row's middle gap,
H-tree to the lanes), and the insertion delay at every sink is measured
against the targets by ``scripts/check_targets.tcl`` from R3 on.
