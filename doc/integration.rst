===========
Integration
===========

Rigaudon-VRE takes one clock, ``clk`` (0.938 ns), and makes its own
AXI4-Lite clock from it with a divide-by-two clock gate.  Every port is
registered at the block edge and timed against the clock of its own side,
so the SoC sees plain synchronous ports with the budgets below.  The ports
and registers themselves are in :doc:`interface`.


Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Made by
     - Period
     - Used by
   * - ``clk``
     - SoC, port ``clk``
     - 0.938 ns
     - core, load, setup and result ports, ``axi_clock_enable``
   * - ``axi_clk``
     - clock gate on ``clk`` inside the block
     - 1.876 ns
     - AXI4-Lite slave and register file

``axi_clk`` has one high phase of ``clk`` in every two periods, and the
block tells the SoC which edges those are.  ``axi_clock_enable`` is a
registered output that is high in exactly the ``clk`` cycles before the
``axi_clk`` rising edges.  The SoC clocks its AXI4-Lite master through its
own clock gate on ``clk``, enabled by ``axi_clock_enable``.  Both gates
then open at the same edges, and the master and the slave see the same
``axi_clk`` phase after every reset.

Example: when ``axi_clock_enable`` is high in cycle 10, ``axi_clk`` and the
master's gated clock both rise at the ``clk`` edge that ends cycle 10.

A core reset stops the divider within its minimum low time, and
``axi_clk`` and ``axi_clock_enable`` stay low until the reset is released.
The divider's enable registers are cleared by a reset whose assertion is
synchronized to ``clk``, so ``axi_clk`` has no runt pulse when it stops or
restarts.  In shift mode (``test_mode`` = 1) the divider's gate is open,
so the AXI4-Lite side shifts on ``clk`` with the rest of the block.


Resets
======

Both resets are active low.  They are asserted asynchronously and released
through a two-flop synchronizer in their own clock domain, so the logic
leaves reset two cycles of that domain after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_n``
     - 4 cycles of ``clk``
     - the core, the divider and the AXI4-Lite side
   * - ``axi_rst_n``
     - 4 cycles of ``clk`` (2 of ``axi_clk``), with ``rst_n`` high
     - the AXI4-Lite slave and the register file

``axi_rst_n`` needs ``rst_n`` high because its synchronizer runs on
``axi_clk``, which stops during a core reset.

A core reset alone aborts any chunk, ray and AXI4-Lite transaction.  After
it the block is in the load phase with no configuration copy, and
``load_ready`` stays low until software has written a direction and
``CTRL.COMMIT``.  The SoC must reset its AXI4-Lite master together with the
block, because a transaction in flight is lost.

An AXI4-Lite reset alone clears the registers and ``STATUS.COMMITTED``.
Rendering goes on with the copy the core already holds, and later chunks
keep that copy until software commits a new set.

No port takes a transfer while the logic behind it is in reset.  The ready
and valid outputs are gated by the synchronized reset of their own logic,
which either reset pulls low at once.  This also holds at power-up, before
``axi_clk`` has started.

After power-up the SoC holds both resets low for at least four ``clk``
cycles, releases them, writes ``STEP_X`` to ``RECIP_Z`` and then
``CTRL.COMMIT``.  ``load_ready`` rises after that and the first chunk can
be loaded.


Port timing
===========

The budgets are the part of the clock period that the SoC uses outside the
block.  They are taken against the mean clock arrival at the block's port
registers, with a minimum of 0 ns for hold.  Every input is assumed to be
driven by a ``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``load_*``
     - func
     - ``clk``
     - 515 ps
     - 515 ps
   * - ``setup_*``, ``result_*``
     - func
     - ``clk``
     - 420 ps
     - 420 ps
   * - ``s_axi_*``
     - func
     - ``axi_clk``
     - 940 ps
     - 940 ps
   * - ``axi_clock_enable``
     - func
     - ``clk``
     -
     - 420 ps
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - shift
     - ``clk`` (10 ns)
     - 3 ns
     - 3 ns

The load port gets the largest share of the core clock because its DMA
sits across the die.  ``rst_n`` and ``axi_rst_n`` are asynchronous, and
their delay to the synchronizers is bounded by one ``clk`` period.


Clock tree
==========

The insertion delay of the ``clk`` tree is at most 350 ps at the SS corner,
and at most 420 ps for the ``axi_clk`` sinks behind the divider.  This
matches the 350 ps trees of the neighbouring blocks, which the port budgets
assume.  The valid/ready paths between the blocks are not retimed, so any
insertion delay beyond 350 ps comes straight out of the neighbours' share
of the cycle.


Hand-off views
==============

``make final`` writes them into the build folder (``build/flow`` by
default).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - GDS
     - ``final.gds``
     - Final layout of ``rigaudon_vre``; the macros are black boxes
   * - LEF
     - ``final.lef``
     - Abstract with outline, pins and routing blockages
   * - Liberty
     - ``rigaudon_vre_ss.lib``, ``rigaudon_vre_ff.lib``
     - Timing models at SS and FF, each written in a session with only
       that corner loaded and with no driving cell on ``clk``
   * - Netlist
     - ``final.v``
     - Final Verilog netlist, with the scan chains stitched
   * - SPEF
     - ``final_SS.spef``, ``final_FF.spef``
     - Parasitics extracted from the final layout
   * - SDC
     - ``final.sdc``, and ``constraints/func.sdc`` and ``shift.sdc``
     - The functional constraints as applied, and the source
       constraints of each mode
