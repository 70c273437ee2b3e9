=====================================
Rigaudon-VRE design specification
=====================================

Rigaudon-VRE renders maximum-intensity projections of ultrasound volumes.
It holds one chunk of 32 x 32 x 32 voxels (8 bits each), takes rays that
cross the chunk, marches each ray with trilinear samples and returns the
largest sample that the ray saw.  A min-max octree built while the chunk
loads lets a ray jump over any node whose maximum cannot raise its running
maximum.  All rays of a chunk share one direction, set over AXI4-Lite.
The block is one flat level, ``rigaudon_vre``, in ASAP7 at 1.066 GHz
(0.938 ns).

Ports and registers are specified in :doc:`interface`, and clocking,
resets and port timing as seen by the SoC are in :doc:`integration`.


Normal operation
================

A chunk is handled in four phases.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``STATUS.PHASE``
     - What happens
     - Ends when
   * - Load
     - 0
     - Exactly 2,048 beats are accepted, one per cycle while the DMA
       offers them.  ``load_ready`` is high throughout in a block that
       holds a copy, and in a block without one only while
       ``STATUS.COMMITTED`` is set.  Rendering is stalled.
     - the 2,048th beat is accepted
   * - Tail
     - 1
     - The last brick layer and the upper octree levels are finished.
     - exactly 24 cycles after the last beat
   * - Render
     - 2
     - ``setup_ready`` is high while a ray context is free, and the ray
       setup unit takes at most one ray in three cycles.  Rays are
       marched and results leave as rays finish.
     - a setup beat with ``setup_last`` is accepted
   * - Drain
     - 3
     - Rays in flight finish and leave on the result port.
     - the chunk's last result is accepted (it carries ``result_last``)

``STATUS.PHASE`` becomes 1 at the edge that accepts the 2,048th beat, 2
in the first cycle in which ``setup_ready`` may be high, 3 at the edge
that accepts the beat with ``setup_last``, and 0 in the cycle in which
``load_ready`` rises for the next chunk, one edge after the last result's
handshake.  Software writes the configuration at any time, and the block
copies it at the start of each chunk (see `Configuration copy`_).

Example: with ``load_valid`` held high, the first beat of a chunk is
accepted in cycle 0 and the last in cycle 2,047.  ``setup_ready`` is first
high in cycle 2,047 + 24 = 2,071.


Coordinates and number formats
==============================

The console streams chunks with a one-voxel overlap (a stride of 31), so
every sample of a chunk lies in [0, 31) on each axis and reads voxels 0
to 31.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Range
   * - Position at the ports (x, y, z)
     - 14-bit two's complement, 8 fraction bits
     - [-32, 32)
   * - Position inside the engine (P)
     - 17-bit two's complement, 11 fraction bits
     - [-32, 32)
   * - Step component (S), register ``STEP_X/Y/Z``
     - 12-bit two's complement, 11 fraction bits
     - [-1, 1)
   * - Reciprocal (R), register ``RECIP_X/Y/Z``
     - 20-bit unsigned, 8 fraction bits
     - [0, 4096)
   * - Running max, voxel, sample
     - 8-bit unsigned
     - 0 to 255
   * - Exit count (E)
     - 8-bit unsigned
     - 0 to 255

A port position enters the engine as P = p << 3 and leaves as p = P >>> 3
(arithmetic shift, so the exit position is truncated towards minus
infinity by at most 1/256 of a voxel).

Software must write R = floor(2^19 / abs(S)) for every axis with a non-zero
step.  R is ignored on an axis whose step is zero.  In real units that is
the reciprocal of the step rounded down to 8 fraction bits.  The largest
step component should be at least 0.125 in magnitude, so that a ray
crosses the chunk in at most 248 samples.  A ray that needs more than 255
samples leaves after 255 with its position at that point, and the scan
converter can send it in again.


Exit count
==========

The ray setup unit gives each ray its exit count E: the number of samples
p, p + s, p + 2s, ... that lie inside [0, 31) on every axis, saturated at
255.  In integer units the domain is 0 <= P < 63,488 (31 x 2,048).

If P lies outside the domain on any axis, E = 0.  Otherwise E is found in
two steps.

1. For each axis a, with D the distance to the face in integer units and
   X = D x R (an exact product):

   * S > 0: D = 63,488 - P, n = ceil(X / 2^19)
   * S < 0: D = P, n = floor(X / 2^19) + 1
   * S = 0: n = 255

   Each n is saturated at 255, and E0 is the least of the three.
2. If E0 < 255 and P + E0 x S lies inside the domain on every axis, then
   E = E0 + 1, otherwise E = E0.

Because R is rounded down by less than one unit, X / 2^19 falls short of
D / abs(S) by less than 1/8, so E0 is either exact or one short, and step 2
makes E exact.

Example: P = 30.5 (62,464) on x, S = +0.75 (1,536), R = 341 (floor of
524,288 / 1,536).  D = 1,024, X = 349,184, X / 2^19 = 0.666, so n = 1.
P + 1 x 1,536 = 64,000 is outside, so E = 1.


Voxel store
===========

Each lane has its own copy of the chunk in eight banks of 256 words x 128
bits, one bank for each coordinate parity class.  A voxel at (x, y, z)
lives in bank b = {z[0], y[0], x[0]} at sub-lattice coordinates
i = x >> 1, j = y >> 1, k = z >> 1 (0 to 15 each).  Its word address is
{k[3:0], j[3:2], i[3:2]} and its voxel select is v = {j[1:0], i[1:0]},
with the voxel in word bits [8v+7:8v].

The eight corners of a sample fall in eight different banks.  For a sample
with integer base (x0, y0, z0), bank b = {bz, by, bx} serves the corner
d = b XOR {z0[0], y0[0], x0[0]}, whose coordinate on the x axis is
x0 + dx, and whose sub-lattice coordinate is (x0 + dx) >> 1 (y and z
alike).  This XOR is the corner permutation.

Load beats come slice by slice.  Beat n (0 to 2,047) holds slice
z = n[10:6], parity class (y[0], x[0]) = n[5:4] and word
{j[3:2], i[3:2]} = n[3:0].  It is written to bank {n[6], n[5], n[4]} at
address {n[10:7], n[3:0]} in both lanes.  Voxel v of the beat lies at
x = 2 x {n[1:0], v[1:0]} + n[4] and y = 2 x {n[3:2], v[3:2]} + n[5].


Max octree
==========

A brick is 4 x 4 x 4 voxels, 8 x 8 x 8 bricks to the chunk.  A sample in a
brick reads voxels one step beyond its high faces, so a brick's maximum
covers its apron too.  Brick (bx, by, bz) covers voxels with
4 bx <= x <= min(4 bx + 4, 31), and alike on y and z.  A voxel whose
coordinate is a non-zero multiple of four therefore counts towards two
bricks on that axis, and up to eight bricks in all.

The upper levels follow the same rule.  A node of size N (8, 16 or 32) at
index (a, b, c) covers N a <= x <= min(N a + N, 31) and alike, which is
exactly the maximum of its eight children.

.. list-table::
   :header-rows: 1

   * - Level
     - Node size
     - Nodes
     - Held in
   * - Brick
     - 4
     - 512
     - Brick max table of each lane, word {bz[2:1], by[2:1], bx[2:1]},
       byte {bz[0], by[0], bx[0]}
   * - L3
     - 8
     - 64
     - Flip-flops (the maximum of one brick table word)
   * - L4
     - 16
     - 8
     - Flip-flops
   * - Root
     - 32
     - 1
     - Flip-flops

The loader builds the maxima as beats arrive.  Since beats come in slice
order, only two brick layers are open at a time, and a layer is finished
once slice 4 bz + 4 has arrived (slice 31 for the last layer).  Each
finished layer is written to both brick max tables with byte masks while
later slices stream in, and folded into L3.  The last layer, L4 and the
root are finished in the 24-cycle tail.


Lanes
=====

Each lane holds ``CONTEXTS`` ray contexts (range 12 to 24, default 12,
chosen from the first synthesis's cell count).  A context holds the
position P (3 x 17 bits), running max (8), ray tag (14), exit count E (8)
and its state (occupied, ready to issue, done).  Every issue slot is one sample of one ray, and it
also tests the octree nodes that hold the sample.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Node test and step
     - Bank access
   * - 0
     - IS1
     - Round-robin pick of a ready context; its ready flag clears
     -
   * - 1
     - IS2
     - Context read (the position is forwarded from B5 when B5 writes the
       same context)
     -
   * - 2
     - AG
     - Upper maxima (L3, L4, root) compared with the running max; step
       rows of the low position bits summed
     - Base, fractions, bank addresses and selects into the lane address
       register
   * - 3
     - N1
     - Largest skippable upper node chosen; brick max table read; rows of
       the node-dependent position bits added
     - B1: bank address register (edge 1)
   * - 4
     - N2
     - Brick maximum selected and registered; quotients of the three axes
     - B2: macro input (edge 2)
   * - 5
     - SD
     - Skip decision, n, last and kept flags; the context is ready again
       at the end of SD
     - B3: bank voxel register after the 16:1 select (edge 3)
   * - 6
     - UP
     - New exit count written; next position formed
     - B4: return register, where a killed sample is cleared (edge 4)
   * - 7
     - B5
     - Next position written to the context
     - B5: neighbourhood register after the corner permutation (edge 5)
   * - 8 to 13
     - T1 to T6
     - Trilinear interpolation, two cycles a level; T6 reads the stored
       running max
     -
   * - 14
     - MX
     - Max merge into the stored context; retirement
     -

Bank access takes five edges from the lane address register to the
permuted neighbourhood register, at every bank alike, against the limit of
seven.  A context picked in cycle 0 can be picked again in cycle 6, so a
ray has at most one slot between IS1 and SD and any number behind SD.  The
running max is read in T6 for MX, which is safe because two slots of one
ray are at least six cycles apart.  With six cycles between slots of a ray,
a lane stays full while at least six of its contexts hold rays.

The pick and the context read take a stage each (IS1 and IS2), and the
position is written one cycle after SD.  With a single issue stage (IS at
cycle 0, SD at cycle 4, MX at cycle 13), placed timing at SS put the step
unit, the context read and the position update each about 250 to 370 ps
over the period (``runs/p1_first_placement.rst``).  Bank access takes
five edges either way.

Node test
---------

For a sample at position P with integer base x0 = P >> 11 (and alike), the
node of size N that holds it is the one with index x0 / N on each axis.
With ``m`` the running max read at IS2:

* The root, L4 and L3 nodes are compared with ``m`` in AG.  The largest
  whose maximum is at most ``m`` is chosen.  If none is, the brick is
  chosen.
* The sample is skipped if an upper node was chosen, or if the brick's
  maximum (registered in N2) is at most ``m``.

A node whose maximum equals the running max is skipped, because none of
its samples can raise it.  The running max read at IS2 can be older than
samples still in flight.  It is never higher than the true maximum, so a
stale value only skips less.

Step unit
---------

The step unit finds n, the number of steps that leave the chosen node of
size N.  On each axis, with ``f`` the position modulo N in integer units
(the low 11 + log2(N) bits of P) and R' = min(R, 65,535):

* S > 0: D = N x 2,048 - f, X = D x R', n = ceil(X / 2^19)
* S < 0: D = f, X = D x R', n = floor(X / 2^19) + 1
* S = 0: n = 255

Each n is saturated at 255.  The node's n is the least of the three, then
limited to the exit count: n = max(1, min(n_node, E)).

The truncated reciprocal can only make n smaller than the true count, and
a short n only costs a second slot in the same node, which then skips the
rest.  While R <= 65,535 the shortfall is at most one step, so no node
costs more than two slots.  Because n is limited to E, a skip never leaves
the chunk's sample domain, and the last skip of a ray ends exactly on its
exit position.

Skip decision (SD)
------------------

For the slot of a context with position P and exit count E:

.. list-table::
   :header-rows: 1

   * - Case
     - Sample
     - New P
     - New E
   * - E = 0
     - killed
     - P
     - 0
   * - Skipped
     - killed
     - P + n x S
     - E - n
   * - Not skipped
     - kept
     - P + S
     - E - 1

The slot is the ray's last when the new E is 0 (or E was 0).  The context
is ready to issue again unless the slot was its last.  The last-slot flag
travels with the slot to MX and is never cleared by the kill.

Trilinear interpolation
-----------------------

The weights are the top 8 of the 11 fraction bits on each axis:
wx = P[10:3] and alike.  With corners c(dz,dy,dx):

``lerp(a, b, w) = a + floor((b - a) x w / 256)``

The x pairs are interpolated first (four lerps with wx), then y (two with
wy), then z (one with wz).  Each result is an 8-bit value between its two
inputs, so a sample never exceeds the largest of its corners.

Max merge and retirement (MX)
-----------------------------

MX reads the running max stored in the context, not the copy taken at IS,
and writes the larger of it and a kept sample.  When the slot is the ray's
last, MX marks the context done, after merging the sample if it was
kept.  The ray stays in its context until the result unit takes it, and
the context is free for a new ray in the cycle after that.

Result unit
-----------

The result unit reads done contexts through a read port of its own and
passes them to the result port, alternating between the lanes when both
have done rays.  Each result carries the ray's tag, its merged running max
and its exit position.  The chunk's last result carries ``result_last``.
While the result port stalls, finished rays wait in their contexts, and the
lanes go on with the rays that remain.

Ray setup
---------

The ray setup unit computes each ray's exit count in its own pipeline and
gives the ray to a lane with a free context.  Which lane a ray goes to is
not specified.  A ray setup costs no issue slot.  ``setup_ready`` is low
whenever the unit could not take another ray.  It takes at most one ray
every three cycles (``setup_ready`` is low in the two cycles after each
accepted ray), so both lanes stay full only while rays average at least
six slots.


Memory access
=============

The voxel banks and the brick max tables are a large part of the block's
power, and a macro draws its access power only in a cycle in which it is
enabled.  Each macro is therefore enabled only for an access whose data is
used.

.. list-table::
   :header-rows: 1

   * - Macro
     - Access
     - When
     - Per chunk
   * - Voxel bank b, both lanes in the same cycle
     - write
     - Load phase, once for every beat n with {n[6], n[5], n[4]} = b, at
       address {n[10:7], n[3:0]}
     - 256, each address once
   * - All eight voxel banks of a lane
     - read
     - N2 (edge 2) of every issue slot whose ray has a non-zero exit count,
       each bank at the address of its corner
     - one for each such slot
   * - Brick max table of a lane
     - read
     - N1 of the same slots, at the word of the sample's brick
     - one for each such slot
   * - Brick max table, both lanes in the same cycle
     - write
     - Once layer bz is finished, word w after the beat of parity class 3
       and n[3:0] = w in slice 4 bz + 4 (slice 31 for bz = 7), with the
       byte mask of its half word
     - 128, each half word once

A slot that will skip its node still reads the banks and the table,
because the skip is decided in SD, after both reads.  Its sample is killed
in the return register.  A slot of a ray whose exit count is 0 reads
nothing.  No macro is read in the load phase or the tail, and none is
written in the render and drain phases.

Layer bz is written to bytes 0 to 3 of its words when bz is even and to
bytes 4 to 7 when it is odd.  For example, layer 2 is finished by slice 12,
and its word 5 is written after beat 12 x 64 + 48 + 5 = 821 has been
accepted.  The last layer is written in the tail.  Each written word is
folded into L3 once.

The registers beside a bank follow its macro.  The bank address and select
registers load for every access, the late select loads together with a
read at edge 2, and the bank voxel register loads at edge 3 only after a
read of its bank.  In every other cycle the enables are low and these
registers hold, so an idle bank draws leakage alone.


Configuration copy
==================

The core renders each chunk along its own copy of the configuration
registers.  From the start of the load phase to the cycle in which the
chunk's first beat is accepted, the core copies the configuration
registers in each cycle in which ``STATUS.COMMITTED`` is set and no
AXI4-Lite reset has reached the core.  In a block with a copy that span
begins in the cycle in which ``load_ready`` rises.  A chunk therefore
renders along the last set that stood committed in that span, or else
along the previous copy.  Software sets the flag by
writing 1 to ``CTRL.COMMIT``.  A core or AXI4-Lite reset clears it, and so
does a write to any step or reciprocal register.  A write that takes
effect at the edge that starts a chunk does not reach that chunk's copy.

After a core reset the block has no copy, and ``load_ready`` is high in the
load phase only while the flag is set (:doc:`interface`, Load).  It rises
only after a cycle in which the core saw the flag set, so the copy is taken
at least once before the first beat, even when a write or an AXI4-Lite
reset clears the flag while ``load_ready`` is still high.  A chunk never
starts along a set that was not committed.  ``STATUS.COPY_VALID`` is set
at the edge that accepts a chunk's first beat, and only a core reset
clears it.

The commit keeps a chunk from starting with a half-written or reset
direction.  Example: software changes the z step from 0.5 to 0.25 and its
reciprocal from 2.0 to 4.0.  If a chunk starts between the two writes, the
flag is clear, and the chunk is rendered with the old step and reciprocal,
which agree.


Clocks, resets and modes
========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk``
     - port ``clk``
     - 0.938 ns
     - everything but the AXI4-Lite slave and register file
   * - ``axi_clk``
     - divider clock gate output, edges 1, 2 and 5 of ``clk``
     - 1.876 ns
     - AXI4-Lite slave and register file

The divider is a clock gate whose enable register toggles every core
cycle, so ``axi_clk`` has one high phase of ``clk`` in every two periods.
The two clocks are one family and the paths between them are timed.  The
output ``axi_clock_enable`` comes from a twin of the enable register and
is high in exactly the core cycles before the ``axi_clk`` rising edges.

Both resets are active low and asserted asynchronously.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum low time
   * - ``rst_n``
     - The core, the divider (so ``axi_clk`` stops), and the AXI4-Lite
       side
     - 4 cycles of ``clk``
   * - ``axi_rst_n``
     - The AXI4-Lite slave and the register file
     - 4 cycles of ``clk`` (2 of ``axi_clk``), with ``rst_n`` high

Each is released through a two-flop synchronizer in its own domain.  The
core uses the synchronized reset as a synchronous reset.  The divider's
enable registers are cleared by a second copy of ``rst_n`` whose
assertion is also synchronized to ``clk``, so that the enable never
changes near the clock gate's latch edge and ``axi_clk`` has no runt
pulse.  The core takes the commit flag only while a synchronizer of its
own on ``clk``, cleared by ``rst_n``, sees the AXI4-Lite side out of reset
(``core_axi_active``).  The registers that the core reads take their reset
from a register on ``axi_clk`` one edge after the AXI4-Lite side's
synchronizer, so they never change near their clock edge, and the core has
stopped taking the flag by the time they clear.  An AXI4-Lite reset
therefore reaches the core through synchronizers only, and after a core
reset a flag left set on the stopped ``axi_clk`` never reaches the core.

The load, setup and result ports are gated by the core's synchronized
reset, which ``rst_n`` pulls low at once, and the AXI4-Lite outputs by
that side's own, which either reset pulls low at once.  No port therefore
takes a transfer while the logic behind it is in reset.

``rst_n`` alone aborts any chunk, ray and AXI4-Lite transaction.  After
it, the block is in the load phase with no copy, and ``load_ready`` waits
for the first commit.  ``axi_rst_n`` alone resets the registers and clears
``STATUS.COMMITTED``.  A block with a copy goes on loading and rendering,
and the next chunks keep the copy that the core holds, including a set
already taken for the next chunk, until software commits a new set.  A
block without a copy waits for a new commit, unless a first beat comes
before ``load_ready`` falls (:doc:`interface`, Load).

.. list-table::
   :header-rows: 1

   * - Mode
     - Setting
     - Clocks
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 0.938 ns, ``axi_clk`` 1.876 ns
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1
     - ``clk`` 10 ns; ``test_mode`` opens the divider's clock gate, so the
       AXI4-Lite side shifts on ``clk``

Every flip-flop but the synchronizers and the divider's enable registers
becomes a scan flop after synthesis, in eight chains whose lengths differ by at most one flop, from
``scan_in[7:0]`` to ``scan_out[7:0]``.  Every register bank with an enable
is clock gated by a gate whose test enable is ``scan_en``.


Work counters
-------------

``SAMPLES`` and ``SKIPS`` (:doc:`interface`, Work counters) are two 32-bit
saturating counters on ``clk``, beside the lanes' issue logic.  Each lane
gives two flags from its UP-stage registers: a sample (``up_valid`` and
``up_kept``) and a node skip (``up_valid``, ``up_skip`` and a non-zero
``up_exit``, which holds the exit count that the slot read, before the
step).  Each counter adds its two flags, 0 to 2, at every edge.
Its flops sit behind clock gates enabled by the core reset, the clear or
a flag, and are scan flops in the existing chains.

``CTRL.CLEAR_COUNTS`` sets a register on ``axi_clk`` at the write edge.
It is reset synchronously, at an ``axi_clk`` edge, by the AXI4-Lite side's
reset, so once set it always lasts one ``axi_clk`` period.  The
counters clear at every ``clk`` edge that sees it, which are the edge in
the middle of that period and the next ``axi_clk`` edge.  The register
file's read multiplexer reads the counters directly.  Both crossings are
timed paths of one ``clk`` period between the two clocks of one family,
like ``STATUS.PHASE`` and the commit flag, with no exception.

Each crossing has one ``clk`` period (938 ps less 28 ps of uncertainty
and the derates): the lane flags to the counters' adders and gate enables,
the clear register to the 64 counter flops and their gates, and the
counters to the read multiplexer.

Clock tree
----------

The ``clk`` pin sits at the middle of the north edge, over the gap that
splits lane 0's bank row.  The root buffer stands just inside the pin and
drives a trunk down that gap to an H-tree, which reaches the clock gates
and the few ungated registers through balanced levels.  Each gate drives a
small tree of its own, and the builder delays the ungated branches to match
the gated ones.  Buffers and gates are SLVT, and the wires are estimated on
M5, which has about a third of the resistance of the platform's default
clock estimate.

Two kinds of sink are hung by hand after the tree is built, on measured
arrivals at SS:

* The divider's clock gate drives the whole ``axi_clk`` tree.  It is moved
  to the net of the ``clk`` tree whose arrival puts the AXI4-Lite
  registers level with the mean of the core registers, so the two clocks
  stay one family with little skew between them.
* Every macro clock pin gets a buffer of its own beside the pin, fed from
  an ungated net one buffer ahead of the mean register arrival.  A bank
  then sees the clock at the same time as its channel registers, which
  keeps its 50 ps hold windows to a few buffers an input.

The targets are an insertion delay of at most 350 ps at SS on ``clk`` and
420 ps on ``axi_clk``, at every sink, macros included.

Throughput
==========

Each lane issues one slot a cycle when at least six of its contexts hold
rays that are still being marched, so the block takes two samples a cycle
(2.13 Gsamples/s) with both lanes full.  A skipped node costs one slot.

The bench measures throughput on the workload case
(``tests/cases/workload``), a chunk where no node can be skipped.  Its 144
rays of 242 to 248 samples each (35,327 in all) share the step (0.125,
0.0117, 0.0059) and start within 0.8 of a voxel of the low x face, and the
result port never stalls.  Samples are the sum of the rays' exit counts.
Cycles count from the cycle in which the first setup beat is
accepted to the cycle in which the last result is accepted.  The bench
prints ``FIGURE samples_per_cycle`` with their ratio, and it must be at
least 1.95.

Latency
-------

A lone ray is one sent into an idle block with no other ray in flight from
its setup beat until its result is accepted, and with ``result_ready``
held high.  If it takes s issue slots, its result is first valid exactly

    L = 29 + 6 x (s - 1)

cycles after the cycle in which its setup beat is accepted.  The 29 cycles
cover the ray setup pipeline, one pass from IS1 to MX and the result unit,
and every further slot adds one reissue loop.  A ray with exit count 0
takes one killed slot, so it comes back after 29 cycles.  Example: a ray
that skips the root in its first slot and a second slot that ends on its
exit position needs two slots and 35 cycles.

The slot count depends on the running max that each slot reads at IS2,
which can be older than the samples still in flight.  For a ray whose
running max never changes (its incoming max is at least every sample it
takes) the count is exact, and the bench checks L for such rays to the
cycle.
