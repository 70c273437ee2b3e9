===========
Integration
===========

Rigaudon-VRE is one hard block, ``rigaudon_vre``, with a die of 287.442 x
207.360 um.  The SoC places four of them, each with its own clock pin,
resets, streams and AXI4-Lite slave.  The block takes one clock, ``clk``
(0.938 ns), and makes its own AXI4-Lite clock from it with a divide-by-two
clock gate.  Every port is registered inside the block and timed against
the clock of its own side, so the SoC sees plain synchronous ports with the
budgets below.  The ports and registers themselves are in
:doc:`interface`.

Measured figures come from run R12, the hand-off layout of release 2.0
(the hold ECO on the flow's layout, ``build/eco``), and are marked so.  A
figure that comes from another layout or run names it.  The scripts run
on any finished layout through ``make handoff-figures``, ``make
view-compare`` and ``make views`` (``FLOW_BUILD`` names the layout's build
folder).


Pins
====

Signal pins sit on the die edge, on M4 and M6 on the west and east edges
and on M5 and M7 on the north and south edges, alternating between the two
layers within a group.  Positions count from the die's lower left corner.

.. list-table:: Pin map, R12 (``scripts/handoff_figures.tcl``)
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layers
     - Position along the edge (um)
   * - north
     - ``clk``
     - 1
     - M5
     - 143.7 (centre)
   * - north
     - ``axi_clock_enable``
     - 1
     - M5
     - 147.7
   * - north
     - ``s_axi_*``
     - 106
     - M5, M7
     - 4.1 to 60.2
   * - north
     - ``axi_rst_n``
     - 1
     - M5
     - 63.2
   * - west
     - ``rst_n``
     - 1
     - M4
     - 59.7
   * - west
     - ``load_*``
     - 130
     - M4, M6
     - 65.7 to 141.7
   * - west
     - ``setup_*``
     - 67
     - M4, M6
     - 145.7 to 179.7
   * - east
     - ``result_*``
     - 67
     - M4, M6
     - 69.7 to 137.7
   * - south
     - ``scan_en``, ``test_mode``
     - 2
     - M5, M7
     - 141.7 to 145.7
   * - south
     - ``scan_in[i]``, ``scan_out[i]``
     - 16
     - M5
     - 11.0 + 35.4 i and 28.7 + 35.4 i

The north and south pins stay above M4 because the bank rows along those
edges block M1 to M4.  The block routes its signals on M2 to M7 and its
supply mesh on M8 and M9, and the abstract blocks every layer over the
whole die, so the SoC routes around the engines, not over them.

``VDD`` and ``VSS`` are the block's M9 straps: 13 of each, 1.6 um wide at a
21.6 um pitch, alternating, each running the full core height.  The block's
own mesh continues on M8 below them.  The SoC's grid must reach every strap.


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

The ``clk`` pin is at the middle of the north edge, and the tree's root
buffer stands right under it, so the SoC's clock should arrive from the
north.  The pin loads the SoC's tree with 4.9 fF at SS and 5.9 fF at FF
(the Liberty views).

The tree was built to match the neighbouring blocks' 350 ps trees, which
the port budgets assume.  The limits are 350 ps of insertion delay at SS
on ``clk`` and 420 ps on ``axi_clk``, at every sink, macros included.  The
valid/ready paths between the blocks are not retimed, so any insertion
beyond 350 ps comes straight out of the neighbours' share of the cycle.

.. list-table:: Insertion delay from the ``clk`` pin, R12 (``scripts/handoff_figures.tcl``, sign-off constraints)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean (ps)
     - Latest (ps)
     - Limit (ps)
   * - ``clk``
     - SS
     - 8,835
     - 306.2
     - 341.0
     - 350
   * - ``clk``
     - FF
     - 8,835
     - 216.6
     - 242.9
     -
   * - ``axi_clk``
     - SS
     - 183
     - 363.5
     - 370.6
     - 420
   * - ``axi_clk``
     - FF
     - 183
     - 258.5
     - 263.0
     -

These are late arrivals with 5% OCV, and they include the assumed
``BUFx4`` driving the pin (11.0 ps at SS and 6.0 ps at FF up to the root
buffer).  Without the driver and without OCV, the Liberty views state the
tree as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk``:
225.8 to 308.9 ps at SS and 155.1 to 223.7 ps at FF.  The latest sink
keeps 9.0 ps of its 350 ps limit at SS.  Sign-off puts the worst
clock pin slew at 47.8 ps at TT, against 60 ps.

``axi_clk`` has one high phase of ``clk`` in every two periods, and the
block tells the SoC which edges those are.  ``axi_clock_enable`` is a
registered output that is high in exactly the ``clk`` cycles before the
``axi_clk`` rising edges.  The SoC clocks its AXI4-Lite master through its
own clock gate on ``clk``, enabled by ``axi_clock_enable``.  Both gates
then open at the same edges, and the master and the slave see the same
``axi_clk`` phase after every reset.

Example: when ``axi_clock_enable`` is high in cycle 10, ``axi_clk`` and the
master's gated clock both rise at the ``clk`` edge that ends cycle 10.

The phase is set when the divider leaves reset.  If ``rst_n`` rises in
cycle c, ``axi_clock_enable`` is first high in cycle c + 3 (c + 4 when the
rise is too close to the edge that ends cycle c), and ``axi_clk`` first
rises at the edge that ends that cycle.  With four engines, give each
master gate the ``axi_clock_enable`` of its own engine.  Engines whose
``rst_n`` is released asynchronously can come out of reset one ``clk``
cycle apart, so their ``axi_clk`` phases need not agree.

``axi_clock_enable`` leaves its register 8.1 um from the pin and reaches
the pin 411.4 ps after the ``clk`` edge at the pin at SS (255.8 ps at FF,
without OCV), which meets its 420 ps output budget with 347 ps to spare
in R12's sign-off run.  Inside the block, the ``axi_clk`` registers see
their clock 52.5 ps after the core registers at SS (mean 336.5 against
284.0 ps), and the AXI4-Lite budgets count from their own mean.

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
``load_ready`` is high only while ``STATUS.COMMITTED`` is set, so the
first chunk waits until software has written a direction and
``CTRL.COMMIT``.  The SoC must reset its AXI4-Lite master together with the
block, because a transaction in flight is lost.

An AXI4-Lite reset alone clears the registers and ``STATUS.COMMITTED``.  A
block with a copy goes on loading and rendering, and the next chunks keep
the copy that the core holds, including a set already taken for the next
chunk, until software commits a new set.  A block without a copy lowers
``load_ready`` within the cycles that :doc:`interface` (Load) gives and
waits for a new commit, unless the first beat of a chunk comes before
``load_ready`` falls, which gives it a copy of the committed set.

No port takes a transfer while the logic behind it is in reset.  The load,
setup and result ports are gated by the core's synchronized reset, which
``rst_n`` pulls low at once, and the AXI4-Lite outputs by that side's own,
which either reset pulls low at once.  This also holds at power-up, before
``axi_clk`` has started.  The logic behind the load port is the core, so
in a block with a copy the port goes on during ``axi_rst_n`` alone.

After power-up the SoC holds both resets low for at least four ``clk``
cycles, releases them, writes ``STEP_X`` to ``RECIP_Z`` and then
``CTRL.COMMIT``.  ``load_ready`` rises after that and the first chunk can
be loaded.

Both reset inputs are bounded to one ``clk`` period (938 ps) from the pin
to their synchronizers, with no budget of their own.


Port timing
===========

The budgets are the part of the clock period that the SoC uses outside the
block.  They are taken against the mean clock arrival at the block's port
registers (midway between early and late arrival, registers only), with a
minimum of 0 ns for hold.  Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R`` and every output to drive 5 fF.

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
sits across the die.

In R12 the mean that the budgets count from is 284.0 ps at SS and
201.9 ps at FF on ``clk``, and 336.5 and 240.4 ps on ``axi_clk``.  The
data registers sit close to their pins.  Every port register's clock is
within 38.2 ps of the mean on ``clk`` (36.9 ps at FF) and within 10.7 ps
on ``axi_clk``, against sign-off's limit of 5% of the period (46.9 ps on
``clk``).  The handshake inputs reach several registers each, across the
block.

.. list-table:: Port registers, R12 (``scripts/handoff_figures.tcl``, SS)
   :header-rows: 1

   * - Ports
     - Registers
     - Pin to register (um)
     - Clock against the mean (ps)
   * - ``load_data``
     - 128
     - 18.0 to 53.1
     - -8.3 to -3.8
   * - ``load_valid``
     - 9
     - 108.4 to 122.2
     - -36.6 to 25.2
   * - ``setup_data``, ``setup_last``
     - 66
     - 3.3 to 82.1
     - -36.6 to -5.2
   * - ``setup_valid``
     - 13
     - 78.0 to 178.5
     - -38.2 to -16.9
   * - ``result_data``, ``result_last``
     - 65
     - 7.8 to 85.3
     - -20.2 to -14.4
   * - ``result_ready``
     - 3
     - 86.9 to 258.5
     - -35.1 to -32.4
   * - ``s_axi_*``
     - 85
     - 3.0 to 61.1
     - -10.7 to 1.2 (``axi_clk``)
   * - ``axi_clock_enable``
     - 1
     - 8.1
     - -13.3

Distances are from the pin to the register's origin, in x plus y.  The
ready and valid outputs also count the reset synchronizer that gates them,
which is why ``result_valid`` reaches 284 um.

In R12 the sign-off run meets setup at SS with 3.4 ps to spare (into
lane 0's trilinear unit) and hold at FF with 9.7 ps (the scan input of a
lane 1 register).  The tightest port path is ``load_valid`` into the
chunk control at SS, with 14.0 ps.


Power and supply
================

.. list-table:: Power and static drop, R12 (``signoff`` power and ir)
   :header-rows: 1

   * - Figure
     - Value
     - How
   * - Power at the workload
     - 84.8 mW (73.7 internal, 8.7 switching, 2.4 leakage), of which
       59.8 mW in the macros and 11.0 mW in the clock tree
     - sign-off's power check at TT, func mode, with the activity of the
       testbench's workload run (``+test=workload``, 18.7 us)
   * - Static drop
     - 1.50% on VDD (10.5 mV) and 1.62% on VSS (11.3 mV), limit 3%
     - sign-off's ir check, every M9 strap held at the supply

Four engines draw about 339 mW at the workload.  The macro power is what
their Liberty views state (3.0 mW a bank, 5.9 mW a brick table), and the
activity comes from a run without cell delays, so glitch power is left
out.  The drop is the block's own, with every strap held at the supply.
The SoC's grid drop adds to it, so for 3% at the cells the SoC has about
1.4% left up to the straps.


Scan
====

Every flip-flop except the reset synchronizers and the divider's enable
registers is a scan flop, in eight chains from ``scan_in[i]`` to
``scan_out[i]``.  Chain i climbs the west half of the i-th eighth of the
core and comes back down the east half, so both of its ends lie near its
pins on the south edge.

.. list-table:: Scan, R12 (``tests/scan/run.sh`` on the final netlist)
   :header-rows: 1

   * - Item
     - Value
   * - Chains
     - 8, ``scan_in[7:0]`` to ``scan_out[7:0]``
   * - Lengths
     - 1,124 (chains 0 to 5) and 1,123 (chains 6 and 7), 8,990 flops
   * - Shift
     - ``scan_en`` = 1 and ``test_mode`` = 1, ``clk`` at 10 ns
   * - Inversion
     - every scan flop inverts (``SDFH`` has only QN), so a chain inverts
       once for each flop
   * - Flush
     - all eight chains pass, 2,312 cycles at 10 ns

``test_mode`` opens the divider's gate, so the AXI4-Lite registers shift on
``clk`` like the rest.  Both controls must be 0 in functional mode.

The flow stitches every scan flop of release 2.0 into the chains, the
work counters' flops included (``build/flow/logs/3_3_scan_stitch.log``),
and the hold ECO adds only delay cells, so the hand-off's chains are the
flow's.  The flow adds no spare cells, so no flop is left off the chains.
Release 1.2's 528 spare cells are not part of release 2.0.


Work counters for the driver
============================

Releases 1.2 and 2.0 have ``SAMPLES`` (0x030) and ``SKIPS`` (0x034), two
read-only 32-bit counts of the work of both lanes, and ``CTRL[1]``
``CLEAR_COUNTS`` (:doc:`interface`, Work counters).  Releases 1.0 and 1.1
have no counters.  They answer SLVERR at both addresses and ignore
``CTRL[1]``, and all releases have the same ``ID``, so the driver must
know which release the SoC carries.

A driver that rebalances tiles between the four engines should, for each
engine:

#. write 0x2 to ``CTRL`` (``CLEAR_COUNTS``, with ``wstrb[0]`` set) before
   the tile's first chunk, or together with ``COMMIT`` as 0x3;
#. after the tile, once ``STATUS.PHASE`` reads 0 or 1, read ``SAMPLES``
   and ``SKIPS``.  No slot is counted in those phases, so both reads cover
   the same work;
#. use ``SAMPLES`` + ``SKIPS`` as the engine's issue slots for the tile.
   One slot is one core cycle of one lane, so at two slots a cycle the
   engine spent about (``SAMPLES`` + ``SKIPS``) / 2 cycles rendering.

The counters saturate at 0xFFFF_FFFF after about 2 s of rendering at two
slots a cycle, so they should be read and cleared more often than that.
``rst_n`` clears them, and ``axi_rst_n`` alone leaves them counting.  The
counts are exact for a given workload wherever the skip decisions cannot
depend on issue timing, and otherwise lie in the range that the model
gives (``model/vre_model.py``).


Hand-off views
==============

``make final`` writes a layout's views into its build folder, and the
hand-off rules write the abstract, the timing models and the applied
constraints from that layout into its ``handoff/views`` folder.

The hand-off is release 2.0, the hold ECO on the flow's layout
(``flow/eco``, run R12, ``runs/r12_release.rst``).  Its layout files are
in ``build/eco`` (``final.gds``, ``final.v``, ``final.def``,
``final_SS.spef``, ``final_FF.spef``), its views in
``build/eco/handoff/views`` (``make eco-built-views``), and the committed
copies of its abstract and timing models in ``views/`` (``make
eco-views``).  ``make signoff`` only builds the views, so that sign-off's
rebuilt check compares the committed copies with the layout.  The ECO
keeps the flow's outline, pins, clock tree and every cell in place, so
the abstract differs from that of ``build/flow`` only in its
obstructions.

Releases 1.0 (4e40e97), 1.1 (d4cb072) and 1.2 (c20c867) were built from
RTL without the changes of review rows 16 and 17, and 1.0 and 1.1 without
the counters.  Their shift mode was timed with constraints under which
the registers behind clock gates had no clock, so their shift-mode hold
was not judged at those registers.  Timed as the constraints now time
it, release 1.1 misses hold at FF in shift mode by 4.0 ps at 84 paths from
``scan_in`` to a chain's first flop, and release 1.2 by 3.5 ps at 81
(run R10, ``runs/r10_counters_eco.rst``), so neither is signed off in
shift mode.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Serves
   * - Abstract LEF
     - ``views/rigaudon_vre.lef``
     - floorplan, placement and routing of the SoC: outline, pins, and
       M1 to M9 blocked over the whole die
   * - Liberty, SS and FF
     - ``views/rigaudon_vre_ss.lib``, ``views/rigaudon_vre_ff.lib``
     - SoC timing before flat sign-off (setup at SS, hold at FF) and the
       balancing of the SoC's tree against ``min_clock_tree_path`` and
       ``max_clock_tree_path``
   * - Constraints
     - ``rigaudon_vre_func.sdc``, ``rigaudon_vre_shift.sdc`` (build folder)
     - each mode as applied to the layout at SS, with the budgets' reference
       registers named, for flat timing of the block
   * - Netlist
     - ``final.v``
     - flat timing, gate simulation and scan pattern generation
   * - Parasitics
     - ``final_SS.spef``, ``final_FF.spef``
     - flat timing
   * - GDS
     - ``final.gds``
     - the SoC's stream, in which the macros are empty cells for the SoC to
       fill with their layouts

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session with only its corner loaded, the extracted parasitics read before
the constraints, and a run-time copy of ``func.sdc`` that drives the data
inputs but not ``clk``.  A driver on ``clk`` would be counted into every
arc.  In R3, the only layout on which it was measured, it made each arc
13 to 16 ps worse at SS, and ``set_input_transition`` on ``clk`` does not
take it off.  ``write_timing_model`` gives one clock-to-output value for
each output, the latest, and no OCV derates.  The SS view is written so.

The FF view is the hold view.  ``scripts/views.tcl`` moves each of its
clock-to-output tables (rise and fall) so that at 5 fF it gives the
routed earliest arrival at the port with the SDC's early derate, and sets
each input hold check to the routed requirement from the port pin (the
capture clock with the late derate, the register's hold time, less the
data delay with the early derate).  A table keeps its slope with load.
Each moved arc is listed in ``hold_view_ff.txt`` beside the built views,
and the model as ``write_timing_model`` gave it is kept there as
``raw_ff.lib``.  On R12's hand-off layout the moves take 20 to 142 ps
off the clock-to-output arcs (142 ps at ``result_valid``, whose latest
path runs through logic and earliest does not) and add 13 to 44 ps to
the input hold checks.  ``make view-hold-check`` compares every such arc
of the built FF view with the routed figures and fails on one that is
optimistic for hold by more than 0.01 ps; ``make view-hold-check-fault``
runs it on ``raw_ff.lib``, where it must fail (on R12: 562 of 562 arcs
optimistic, by up to 142 ps).  The FF view therefore serves hold at FF
only; setup belongs to the SS view.

.. list-table:: Model arcs beside the block's routed timing, R12 (``scripts/view_compare.tcl``, ps, outputs at 5 fF)
   :header-rows: 1

   * - Arc
     - SS model
     - SS routed
     - SS with OCV
     - FF model
     - FF routed
     - FF with OCV
   * - ``load_data[121]`` setup
     - -95.1
     - -95.1
     - -76.0
     - -111.4
     - -111.4
     - -98.8
   * - ``load_data[121]`` hold
     - 142.5
     - 142.5
     - 162.6
     - 153.1
     - 138.8
     - 151.8
   * - ``result_data[39]`` clock to output, latest
     - 484.9
     - 471.3
     - 494.9
     - 258.1
     - 282.0
     - 296.1
   * - ``result_data[39]`` clock to output, earliest
     - 484.9
     - 448.1
     - 425.7
     - 258.1
     - 270.7
     - 257.2
   * - ``axi_clock_enable`` clock to output, latest
     - 427.3
     - 411.4
     - 432.0
     - 233.8
     - 255.8
     - 268.6
   * - ``axi_clock_enable`` clock to output, earliest
     - 427.3
     - 392.0
     - 372.4
     - 233.8
     - 246.0
     - 233.7
   * - ``clk`` tree, earliest sink
     - 225.8
     - 225.8
     - 214.5
     - 155.1
     - 155.1
     - 147.3
   * - ``clk`` tree, latest sink
     - 308.9
     - 308.9
     - 324.3
     - 223.7
     - 223.7
     - 234.9

"Routed" is the block's own timing on the same constraints without OCV,
and "with OCV" adds sign-off's 5% derates.  The SS model is the view as
``write_timing_model`` wrote it, and the FF model is the moved hold view,
of which the table gives the later of the rise and fall values.  The
input checks and the tree agree with routed timing to 0.1 ps, except the
FF view's hold check, which is moved.  The SS model's clock to output
lies 14 to 16 ps above the routed latest arrival, which is safe for
setup.  For hold at the receiving block it is not, because the earliest
routed arrival is 35 to 37 ps below the model's single value, and 55 to
59 ps with OCV.  At FF, ``raw_ff.lib`` lies 17 to 18 ps above the
earliest routed arrival at these two outputs, and 28 to 31 ps above it
with OCV edge by edge, and its hold check at ``load_data[121]`` lies
14 ps below the routed requirement with OCV (``hold_view_ff.txt``).

The FF view's clock-to-output arcs equal the earliest routed arrival with
OCV edge by edge, and its hold checks equal the routed requirement from
the port pin, which leaves out the driver ahead of the port (1.3 ps above
the table's figure at ``load_data[121]``).  Hold at FF into the receivers
of the ``result_*``, ``load_ready``, ``setup_ready``,
``axi_clock_enable`` and ``s_axi_*`` outputs may therefore be timed on
it.  Hold at SS or TT on the SS view is optimistic as shown above and
should use the flat netlist and parasitics.

Open
====

Both sign-off runs of R12 give ``SIGNOFF PASS``, for the flow's layout
and for the hand-off, and the project's own checks pass on both.  A ``make
signoff`` from a clean checkout of release 2.0's commit has not yet run.
These items remain open:

* Release 2.0 keeps at least 9.7 ps of hold at FF at every endpoint in
  both modes in R12's sign-off run, against the 4 to 6 ps by which a
  block's hold reads worse in flat timing on this kit.  The flow's layout
  before the hold ECO (``build/flow``) keeps 2.0 ps in its own sign-off
  run and is not the hand-off.
* The flow's timing ECO stages can only swap Vt flavours.  Their sizing
  and buffering path crashes at the first resize in the installed
  OpenROAD (``runs/c5_routed_eco.rst``), so new cells after routing go
  through the hold ECO's stages instead.
* Mutants 5, 34, 98, 99 and 106 survive sign-off's mutant check.  The
  saturation bench catches 5 and 34 and the memory watch 98 and 99, both
  run by ``make test`` outside sign-off, and 106 is equivalent
  (``runs/mutants.rst``).
* The SoC's own clock arrival at the four ``clk`` pins, the supply bumps
  and the package are not part of these figures.
