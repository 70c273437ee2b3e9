=======================================
R2: clock tree built from the floorplan
=======================================

P5's netlist (a750da5) placed again with the stages of a170c2d, then the new
tree, hold repair and global routing.  The run was stopped in the first
detailed routing iteration (3,322 markers at 50% of iteration 0, 20.8 GB),
because the chunk-control change of 8ec0aa8 replaced its netlist (R3).

R1's tree gave every clock gate its own subtree without balancing, so the
gated registers came two levels after the ungated ones and the banks.  We
changed the tree in three steps and judged each on the tree stage's SS
figures:

* SLVT buffers (``BUFx8``, ``BUFx12f``, ``BUFx16f`` root) and ``ICGx2``
  gates, with the builder's level balancing (``-balance_levels``).
* The divider's gate taken off the delay chain that the builder put ahead of
  it (19 buffers), and hung on the tree net whose arrival levels the
  AXI4-Lite registers with the core's mean.
* The root buffer moved under the ``clk`` pin, and a buffer of its own
  beside each macro clock pin.

A first try (R2a) hung each macro pin straight on the nearest ungated leaf
net and measured with both corners loaded.  The banks of lane 0 then sat up
to 103 um from their leaf and arrived at 500 ps, against a register mean of
331 ps at SS::

    clk 500.1 u_lane0.u_bank2.u_ram/clk
    clk 497.5 u_lane0.u_bank7.u_ram/clk
    axi_clk 483.8 u_registers.recip[59]$_DFF_P_/CLK

The two-corner session had also put the divider's gate 70 ps late, because
the fast corner's latency leaks into the divided clock.  R2b measured at SS
alone and gave each macro pin its own buffer.

.. list-table::
   :header-rows: 1

   * - Figure (SS unless noted)
     - R1
     - R2a
     - R2b
   * - Mean insertion, ``clk``
     - 432 ps
     - 331 ps
     - 302 ps
   * - Mean insertion, ``axi_clk``
     - 460 ps
     - 458 ps
     - 358 ps
   * - Latest bank clock pin
     - 130 ps (early)
     - 500 ps
     - with its registers
   * - Hold before repair
     - -252 ps (both corners)
     - -203 ps (both corners)
     - -56 ps at FF, 1,679 endpoints
   * - Hold buffers
     - 5,747
     - not run
     - 2,745
   * - Setup after repair at the tree
     - +117 ps (on skew)
     - -47.6 ps
     - -59.9 ps
   * - Global route
     - no overflow, 540 mm
     - not run
     - no overflow, 537 mm, 12.5% used

With M2's capacity reduced by 0.5 (0.3 in R1), global routing used 22% of
M2 and 20% of M3.  Setup after repair at global route was -55.7 ps, and
every failing endpoint was fed from ``load_valid``::

    u_chunk_control.u_copy_gate.u_icg/ENA     -68.7 (VIOLATED)
    u_ray_setup.ready_register$_SDFF_PP0_/D   -65.5 (VIOLATED)
    u_chunk_control.load_ready_register/D     -57.0 (VIOLATED)
    u_chunk_control.phase[0]$_SDFF_PP0_/D     -45.3 (VIOLATED)

The port's 515 ps input delay counts from the mean register arrival, and a
clock gate's enable is checked about 100 ps before it.  Behind the port
were five to six gates of phase logic, and ``render_next`` depended on the
port only through the way the phase logic was written.  The fix went into
the RTL (8ec0aa8, run R3).
