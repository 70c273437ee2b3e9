==============
Bank placement
==============

Each lane of Rigaudon-VRE keeps its own copy of the chunk in eight
``fakeram_256x128`` voxel banks (16.72 x 84 um) and reads all eight in
every issue slot, one corner of the sample from each.  The lanes'
brick maximum tables are two ``fakeregfile_64x64`` macros (8.36 x 28 um),
read once a slot by the node test.  These 18 macros take 40% of the core,
and where they stand decides how long the bank access paths are.

.. image:: bank_placement.png

The picture shows the core of run R12, the hand-off layout (``scripts/bank_picture.tcl``).  The
lane address registers are red, the bank channel registers purple, lane 0's
crossbar cyan and lane 1's magenta.


Placement
=========

The macros follow the data.  A slot's eight reads go out together and come
back together into one crossbar, so a lane's banks stand in one row with
the crossbar in the middle of it.  Lane 0's row runs along the north edge
and lane 1's along the south edge, each with bank 0 in the west.  The
loader writes the same word into both lanes, so the two rows share their
columns, and a write reaches bank b of either lane over the same distance
from the west edge.

A bank has all its pins on one edge, so the banks stand in facing pairs
(the even bank mirrored, the odd one in R0) across an 18 um channel.  The
channel holds the address, select and voxel registers of both banks, right
at their pins.  Between the channels and the lane's own logic there is then
one edge of plain wire in each direction (edges 1 and 4 below), and both
keep at least 192 ps of the period in R12.

The brick tables are read in N1 by the node test and written by the
loader, for both lanes alike.  They stand in the middle band between the
rows, as a facing pair of their own just west of the centre, where the
lane address registers (red) gather too.

The macro table and the routed slack of every access edge follow at the
end, as ``scripts/bank_table.tcl`` measures them.


Access pipeline
===============

A bank read takes five edges from the lane address register, which AG
loads, to the neighbourhood register that T1 reads.  Every bank takes the
same five, against the limit of seven cycles.

.. list-table::
   :header-rows: 1

   * - Edge
     - Cycle
     - Starts at
     - Ends at
     - On the way
   * - 1
     - N1
     - lane address register (``u_address_gen.lane_*``)
     - bank address register in the channel (``macro_address``,
       ``macro_write``, ``macro_access``, ``select``) and its clock gate
     - choice of the odd or even sub-lattice coordinate, wire to the channel
   * - 2
     - N2
     - bank address register
     - macro inputs (``addr_in``, ``ce_in``, ``we_in``), with
       ``select_late`` and ``returning`` beside them
     - wire across the channel to the pins
   * - 3
     - SD
     - macro clock (``rd_out`` valid after the macro's access time)
     - bank voxel register (``voxel``)
     - 16:1 voxel select of the 128-bit word
   * - 4
     - UP
     - bank voxel register
     - return register (``u_crossbar.returned``, 8 bits a bank), where a
       killed sample is cleared
     - wire from the channel to the crossbar
   * - 5
     - B5
     - return register
     - neighbourhood register (``u_crossbar.neighbourhood``)
     - corner permutation (bank d XOR the sample's parity)

The table script times each edge from its start registers to its end
registers, so the loader's write paths into the same bank address
registers and the scan paths through the same flops are left out.  The
target check in ``scripts/check_targets.tcl`` takes the worst slack at the
end pins instead, which includes those paths (28.8 ps at edge 1 of lane 0
bank 6 in R12).


Measured placement and timing
=============================

Setup is taken at SS and hold at FF, each in an OpenROAD session with only
that corner loaded, on the layout's extracted parasitics and the sign-off
constraints.  ``make bank-table`` writes the tables below and fails if a
bank or a report section is missing or any edge misses.  In R12 every edge
meets setup with at least 192.3 ps to spare (edge 1 of lane 1 bank 7).
Hold at FF is tightest on edge 2, where the macro asks for 50 ps of hold
on its address inputs, and keeps 10.7 ps at lane 0 bank 2.

.. include:: bank_table.rst


From the testbench
==================

The memory watch (``tb/vre_memory_watch.sv``) is bound into both lanes of
the testbench and times every bank access.  At the end of a run it prints
one line for each bank::

    bank access: lane L bank B timed N max E edges

``make memory-watch`` builds the testbench with the watch and runs it four
times at 0.938 ns on RTL cf3c9b9.  A slot reads all
eight banks of a lane, so the eight banks of one lane always report the same
count.

.. list-table:: Timed accesses per bank, ``make memory-watch`` on RTL cf3c9b9
   :header-rows: 1

   * - Run
     - Lane 0, each bank
     - Lane 1, each bank
     - Largest edge count
   * - ``+test=workload``
     - 17,679
     - 17,648
     - 5
   * - ``+test=random +seed=1``
     - 5,721
     - 5,456
     - 5
   * - ``+test=skips``
     - 2,806
     - 1,798
     - 5
   * - ``+test=resets +seed=3``
     - 3,913
     - 4,084
     - 5
   * - all four runs
     - 30,119
     - 28,986
     - 5

Every one of the 16 banks is timed in every run, 472,840 accesses in all,
and none takes more than the five edges of the pipeline above, against the
limit of seven.  The watch reports no failure in either lane.
``make memory-watch-fault`` returns read data one cycle late, and every
run then fails.
