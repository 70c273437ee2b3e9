=========================
Ports and registers
=========================

Every port of ``rigaudon_vre`` is registered at the block edge, ready
outputs included, because the neighbours' valid/ready paths are not
retimed.  All streaming ports use the usual valid/ready rule: a transfer
happens at a rising edge of ``clk`` where valid and ready are both high,
and a valid beat with its data must be held until it is taken.


Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Side
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - north
     - Core clock, 0.938 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - west
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - AXI4-Lite reset, active low
   * - ``axi_clock_enable``
     - out
     - 1
     - ``clk``
     - north
     - High in the ``clk`` cycle before each ``axi_clk`` rising edge
   * - ``load_valid``, ``load_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - Load handshake
   * - ``load_data``
     - in
     - 128
     - ``clk``
     - west
     - One bank word (16 voxels, voxel v in bits [8v+7:8v])
   * - ``setup_valid``, ``setup_ready``
     - in, out
     - 1, 1
     - ``clk``
     - west
     - Ray setup handshake
   * - ``setup_data``
     - in
     - 64
     - ``clk``
     - west
     - Ray, layout below
   * - ``setup_last``
     - in
     - 1
     - ``clk``
     - west
     - Last ray of the chunk
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - ``clk``
     - east
     - Result handshake
   * - ``result_data``
     - out
     - 64
     - ``clk``
     - east
     - Finished ray, layout below
   * - ``result_last``
     - out
     - 1
     - ``clk``
     - east
     - Last result of the chunk
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - north
     - Write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``axi_clk``
     - north
     - Write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``axi_clk``
     - north
     - Write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     -
     - ``axi_clk``
     - north
     - Read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``axi_clk``
     - north
     - Read data
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - static
     - south
     - Test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - ``clk``
     - south
     - Scan chains.  ``scan_out`` is 0 in the RTL, and the chains are
       stitched after synthesis

``s_axi_awprot`` and ``s_axi_arprot`` are not ports, because the slave
ignores protection.

Ray layout
----------

``setup_data`` and ``result_data`` share one layout, so a result can be
sent into the next chunk as it is, after the scan converter has moved its
position by the chunk stride.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - [63:50]
     - position z
     - 14-bit two's complement, 8 fraction bits
   * - [49:36]
     - position y
     - same
   * - [35:22]
     - position x
     - same
   * - [21:14]
     - running max
     - 8-bit unsigned
   * - [13:0]
     - ray tag
     - opaque; returned unchanged

In a result, the position is the ray's exit position (the position after
its last sample, truncated to 8 fraction bits) and the running max is the
larger of the incoming maximum and every sample the ray took.


Port behaviour
==============

Load
----

``load_ready`` is high only in the load phase, and in a block that holds a
configuration copy it stays high there until exactly 2,048 beats have been
accepted.  It is low in every other phase and during a core reset.  An
AXI4-Lite reset alone stops a load only in a block without a copy.  A load
offered while rays drain waits until the last result of the chunk has been
accepted.

While the block has no copy (``STATUS.COPY_VALID`` = 0, from a core reset
to the first beat of the first chunk after it), ``load_ready`` is high in
the load phase only while ``STATUS.COMMITTED`` is set.  If the write edge
(see AXI4-Lite) of a commit ends cycle c, ``load_ready`` is first high in
cycle c + 2.  If the write edge of a step or reciprocal write ends cycle
c, it is first low in cycle c + 2.  If ``axi_rst_n`` is asserted in cycle
c, it is first low in cycle c + 3, or c + 4 when the assertion is too
close to the edge that ends cycle c.  A beat accepted before
``load_ready`` falls starts the chunk along the committed set, and the
load goes on.  Otherwise the block waits for a new commit.

Ray setup
---------

``setup_ready`` is high only in the render phase and only while a context
can be given to another ray.  It falls in the cycle after a beat with
``setup_last`` is accepted and stays low until the next chunk's render
phase.  The rays of one chunk, including the one with ``setup_last``, are
all rendered against that chunk.  A ray whose position lies outside
[0, 31) on any axis has exit count 0 and comes back unchanged.

Result
------

Results leave in the order in which rays finish, which is not the order in
which they arrived.  Each accepted ray produces exactly one result.  When
both lanes have finished rays, the port alternates between the lanes, and
only one result leaves in a cycle.  ``result_last`` is set on
exactly one result per chunk, the last one to leave.  A stalled result
port holds finished rays in their contexts, which then stay busy.  Besides
the contexts, the result unit holds two finished rays, so a stalled port
lets the block take 2 x ``CONTEXTS`` + 2 rays (26 with the default of 12).

AXI4-Lite
---------

The slave handles one write and one read at a time, each channel with its
own handshake.  A write needs both its address and its data, which may
come in either order or together.  Responses are OKAY for a register in
the map and SLVERR for any other address, and a read answered SLVERR
returns 0.  Writes to read-only registers are ignored (OKAY).
``s_axi_wstrb`` selects the bytes written.

A write takes effect at the ``axi_clk`` edge at which ``s_axi_bvalid``
rises for it (its write edge).  A read returns the registers as they stood
before the edge at which ``s_axi_rvalid`` rises for it (its read edge), and
the core's state (``STATUS.PHASE``, ``STATUS.COPY_VALID``, ``SAMPLES`` and
``SKIPS``) as it stood after the ``clk`` edge one core cycle before it.  A
read whose read edge is the write edge of the same register therefore
returns the value from before the write.

Register writes during rendering change the registers only.  The chunk
being rendered keeps its copy, and the commit flag is cleared by any step
or reciprocal write.

The handshake outputs ``s_axi_awready``, ``s_axi_wready``,
``s_axi_bvalid``, ``s_axi_arready`` and ``s_axi_rvalid`` are low while
either reset is asserted, including the cycles before ``axi_clk`` runs
after power-up.  A reset aborts the transaction in progress, and the
master must be reset with the block after a core reset.  The registers
take either reset one ``axi_clk`` edge later than the handshake logic, so
a write whose write edge is the first ``axi_clk`` edge after the assertion
still takes effect there, although ``s_axi_bvalid`` stays low for it.  A
write whose write edge would come later is aborted and changes nothing.
When the assertion is close to an ``axi_clk`` edge, either of the two
edges around it can count as the first.  The registers hold their reset
values from the second ``axi_clk`` edge after the assertion.


Registers
=========

Addresses are byte addresses on the 12-bit AXI4-Lite bus, one 32-bit
register each.  Address bits [1:0] are ignored.  Bits not listed read 0
and are ignored on write.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5652_4531
     - Block identifier
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] ``COMMIT``: writing 1 sets ``STATUS.COMMITTED``; reads 0.
       [1] ``CLEAR_COUNTS``: writing 1 clears ``SAMPLES``
       and ``SKIPS``; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - 0
     - [0] ``COMMITTED``; [1] ``COPY_VALID`` (the core holds a copy);
       [3:2] ``PHASE`` (0 load, 1 tail, 2 render, 3 drain)
   * - 0x010
     - ``STEP_X``
     - RW
     - 0
     - [11:0] x step, 12-bit two's complement with 11 fraction bits
   * - 0x014
     - ``STEP_Y``
     - RW
     - 0
     - [11:0] y step
   * - 0x018
     - ``STEP_Z``
     - RW
     - 0
     - [11:0] z step
   * - 0x020
     - ``RECIP_X``
     - RW
     - 0
     - [19:0] floor(2^19 / abs(``STEP_X``)), unsigned
   * - 0x024
     - ``RECIP_Y``
     - RW
     - 0
     - [19:0] for y
   * - 0x028
     - ``RECIP_Z``
     - RW
     - 0
     - [19:0] for z
   * - 0x030
     - ``SAMPLES``
     - RO
     - 0
     - [31:0] trilinear samples taken by both lanes since the last clear
   * - 0x034
     - ``SKIPS``
     - RO
     - 0
     - [31:0] node skips made by both lanes since the last clear

A write to any of ``STEP_X`` to ``RECIP_Z`` clears ``STATUS.COMMITTED``,
whatever its strobes.  A write of 1 to ``CTRL.COMMIT`` sets it.  The
configuration copy is described in :doc:`plan`.

Registers by release
--------------------

Releases 1.0 and 1.1 have the registers ``ID`` to ``RECIP_Z``, with
``CTRL[0]`` only.  Releases 1.2 and 2.0 add ``CTRL[1]`` ``CLEAR_COUNTS``,
``SAMPLES`` and ``SKIPS``.  In 1.0 and 1.1, addresses 0x030 and 0x034 are
outside the map (SLVERR), and ``CTRL[1]`` is ignored.  All releases have
the same ``ID``.


Work counters
=============

``SAMPLES`` and ``SKIPS`` count the work of both lanes, so
that a driver can balance screen tiles between engines.  Each issue slot
of a lane (plan: Lanes) is one of three kinds, decided at SD:

* a sample: the ray's exit count was not 0 and the slot was not skipped.
  ``SAMPLES`` counts it.
* a node skip: the exit count that the slot read was not 0 and the slot
  was skipped.  ``SKIPS``
  counts it.  A node whose skip takes two slots (a short n, plan: Step
  unit) counts twice.
* a killed slot of a ray with exit count 0.  Neither counts it.

Counting edge
-------------
A slot is counted at the ``clk`` edge that ends its UP stage (cycle 6 of
the lane pipeline).  At each ``clk`` edge each counter adds the slots of
both lanes counted at that edge (0, 1 or 2), so both lanes' counts stand
at one edge.  The counters are 32 bits wide and saturate: a sum that
would pass 0xFFFF_FFFF gives 0xFFFF_FFFF, and a saturated counter stays
there until it is cleared.

For a lone ray (plan: Latency), with its setup beat accepted in cycle 0,
slot k (from 0) is counted at the edge that ends cycle 18 + 6k.  Its last
slot is therefore counted at the edge that ends cycle L - 11, where L is
the cycle in which its result is first valid.

Read edge
---------
A read of ``SAMPLES`` or ``SKIPS`` returns the count at its read edge, as
Port behaviour (AXI4-Lite) defines it.  After the last result of a chunk
(the one with ``result_last``) has been accepted, every slot of the chunk
has been counted, and no slot is counted until a ray of a later chunk is
issued.  A driver that reads both registers after it has taken the
chunk's last result and before it sends the next chunk's rays therefore
reads counts of the same work.  A driver that sees only the AXI4-Lite port
can use ``STATUS.PHASE``: no slot is counted while it reads 0 (load) or 1
(tail), so reads of both counters taken while it stays 0 or 1 cover the
same work.  During rendering two reads are two different edges, and the
counts may differ by the slots in between.

At two slots a cycle, ``SAMPLES`` saturates after about 2 s of rendering,
so a driver should read and clear the counters more often than that.

Clearing
--------
A write with ``s_axi_wstrb[0]`` set and ``s_axi_wdata[1]`` = 1 to
``CTRL`` clears both counters.  They are cleared at both ``clk`` edges
after its write edge, the second of which coincides with the next
``axi_clk`` edge (the clear edge).  They count only slots counted after
the clear edge, so a clear in the same cycle as an increment wins.  A read
whose read edge is the write edge returns the count before the clear, and
one whose read edge is the clear edge returns 0.  ``COMMIT`` and
``CLEAR_COUNTS`` may be written together, and each has its own effect.

A clear during rendering loses the slots counted at the write edge and at
the two edges after it, at most two an edge.  With V1 the value of a read
whose read edge is the write edge, V2 the count after the render and T
the chunk's total, T - 6 <= V1 + V2 <= T.  Which slots fall
before the clear depends on issue timing, so exact clear timing is tested
with lone rays.

Resets
------
``rst_n`` clears both counters, and they stay 0 until the first slot after
the reset is counted.  The Reset column of the register table gives the
value after ``rst_n``.  ``axi_rst_n`` alone does not change them: they go on
counting, and reads after the reset return the counts since the last clear
or core reset.  A ``CLEAR_COUNTS`` write that takes effect (AXI4-Lite,
above, for a write in flight when a reset is asserted) completes its
clear whatever either reset does afterwards, and one that a reset aborts
clears nothing.

Exact values
------------
The skip decision reads a running max that can be older than samples
still in flight (plan: Node test), by at most the two most recent slots of
the ray, since two slots of one ray are at least six cycles apart and a
sample is merged at MX, thirteen cycles after the slot's IS2.  Where an
older max would change a slot's decision, the counts depend on issue
timing.  The model (``model/vre_model.py``) gives, for every ray, the
least and the greatest ``SAMPLES`` and ``SKIPS`` over every such timing;
they are equal for a ray whose decisions no in-flight sample can change,
which includes every ray whose running max never changes.  For a
workload of such rays the counts are exact, and the bench compares them
for equality; for any other workload it compares them with the model's
range.
