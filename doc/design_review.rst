=============
Design review
=============

The table holds every fault found while reviewing the plan and the design,
with the change made for it and the bench run or flow step that covers it.
None is open.  Rows 1 to 15 are covered in R5, the signed-off layout of
RTL cf3c9b9, and rows 16 and 17 in R12, the layout of release 2.0.

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A sample issued before an earlier sample of the same ray had merged
       wrote the larger of its own value and the max read at IS, which
       replaced the earlier, larger maximum.  Rays whose samples fall along
       the ray came back too low.
     - High
     - MX reads the max stored in the context through its own read port
       and merges the sample into it.
     - ``+test=review``, ``+test=random +seed=N``
   * - 2
     - Rounding in the step unit could give a node count of 0, so a ray
       stopped moving.  A step of 0.6 from x = 0.3 and a step of -0.5 at
       x = 9.0 both hung.
     - High
     - Reciprocals are rounded down.  The count is the ceiling of the full
       product for a positive step and its floor plus one for a negative
       step, and it is at least 1.
     - ``+test=skips``
   * - 3
     - A skip could carry the ray past the chunk face, wrap the 17-bit
       position, and take the exit count below zero.
     - High
     - The skip count is limited to E, and E is exact because the ray
       setup unit corrects the first count by one.
     - ``+test=skips``, ``+test=review``
   * - 4
     - With the kill carried in the bank address register, bank access took
       eight edges, one more than the limit of seven.
     - High
     - Bank access starts at AG, and a killed sample is cleared in the
       return register.  Bank access now takes five edges at every bank.
     - routed timing to every bank (``scripts/check_targets.tcl``, every
       stage of all 16 banks meets SS, worst 24.5 ps in R3 and +90.3 ps in
       R5), ``make bank-table``, ``+test=skips``
   * - 5
     - The AXI4-Lite ready outputs could stay high while a core reset had
       stopped ``axi_clk``, and were X at power-up, so the SoC could see a
       transfer that the block never took.
     - High
     - The handshake outputs are gated by the output of the AXI4-Lite
       reset synchronizer, which either reset clears at once.
     - ``+test=resets``, ``+test=axi``
   * - 6
     - The SoC had no way to know the phase of the divided clock.
     - High
     - The block drives ``axi_clock_enable``, high in the ``clk`` cycle
       before each ``axi_clk`` rising edge.
     - ``+test=axi``
   * - 7
     - The outline had no room for a strip of AXI4-Lite logic above the
       north row.
     - High
     - The rows are placed flush with the core edges.  The AXI4-Lite pins
       sit over the free north-west corner beside the north row, and the
       slave's port registers are placed within 56 um of them (R5).
     - placed design, floorplan check (``scripts/check_floorplan.tcl``)
   * - 8
     - The IR analysis counted the macro power twice, once from the power
       report and once as added macro power.
     - Medium
     - ``macro_mw`` only tops the reported macro power up to 2.5 mW and
       1 mW.  The macros' Liberty already gives 3.0 mW and 5.9 mW at the
       workload, so nothing is added.
     - IR run of ``signoff`` (1.89% drop in R3 and 1.50% in R5, each
       macro's power in ``power/instances.tsv``)
   * - 9
     - A ray whose last slot was a skip never retired, because the kill
       also cleared the last-slot flag.
     - High
     - The kill leaves the last-slot flag alone.
     - ``+test=skips``
   * - 10
     - While the result port stalled, finished rays had nowhere to go.
     - High
     - Done rays wait in their contexts.  The result unit reads them
       through a third port, and a context is freed when its result is
       taken.
     - ``+test=random +seed=N``, ``+test=review``
   * - 11
     - ``axi_clock_enable`` could come out in the opposite phase to
       ``axi_clk``, or ``axi_clk`` could have a runt pulse when a reset
       arrived.
     - High
     - ``axi_clock_enable`` is driven by a twin of the divider's enable
       register.  Both are cleared by a copy of ``rst_n`` whose assertion
       is synchronized to ``clk``.
     - ``+test=axi``, ``+test=resets``
   * - 12
     - A chunk could start with a half-written configuration, or with the
       reset values after a reset.
     - High
     - The core copies only a committed set (``CTRL.COMMIT``), and
       ``load_ready`` stays low until the first commit.
     - ``+test=config``, ``+test=resets``
   * - 13
     - The lane pipeline split for timing (IS1 and IS2, position written
       one cycle after SD) lets a ray issue again before its new position
       is written, so it could march from its old position.
     - High
     - The position is forwarded from B5 to the context read in IS2, and
       the reissue loop is six cycles.  A lane stays full while six of its
       twelve contexts are marching.
     - ``+test=workload`` (throughput), ``+test=random +seed=N``,
       ``+test=review``
   * - 14
     - ``STATUS.COMMITTED`` lives on ``axi_clk``, which stops while
       ``rst_n`` is low.  A flag left at 1 was cleared only by the first
       ``axi_clk`` edge after the reset, one cycle after the core had read
       it, so ``load_ready`` rose for one cycle before any commit.  Seen in
       the gate simulation of the final netlist from a random start, and
       in the RTL from random starts.
     - High
     - The core takes the flag only while the AXI4-Lite side is out of
       reset (``committed & axi_active``), which is after the first
       ``axi_clk`` edge has cleared it.
     - ``signoff`` gatesim from random starts (R3 fails, R4 and R5 pass,
       and the fix passes 32 random-start RTL runs of ``config``,
       ``resets``, ``axi`` and ``workload``), ``+test=commit_reset`` from
       random register states, which fails with the fix taken out
   * - 15
     - ``load_valid`` reached the enables of two clock gates (the chunk
       copy and the loader's beat register).  A gate's enable is checked
       at the gate's clock pin, about 100 ps ahead of the mean register
       arrival that the port budget counts from, so R3 missed setup there
       by 26.7 ps and the loader's gate kept 14.7 ps.
     - Medium
     - After freeze (cf3c9b9): the copy gate opens on ``copy_armed`` and
       the beat gate on ``load_ready``, both from registers.  The copy
       follows the registers while armed, which nothing reads in the load
       phase, and the beat register takes the port whenever it is ready,
       with ``beat_valid`` marking the beats as before.  The cycles at the
       ports are unchanged.
     - whole bench (11 runs) and mutants at cf3c9b9 and later; ``signoff``
       slack in R5
   * - 16
     - A block without a copy took the registers whether or not they were
       committed.  A chunk whose first beat was accepted in the cycle after
       a step or reciprocal write had cleared ``STATUS.COMMITTED``, while
       ``load_ready`` was still high, started with a half-written
       direction.
     - High
     - The copy follows the registers in every load-phase cycle before the
       first beat in which the core sees the flag set (``copy_armed``), and
       the first beat sets ``copy_valid``.  Without a copy ``load_ready``
       rises only after such a cycle, so the copy is taken at least once
       before the first beat, and a chunk renders along the last committed
       set.
     - ``+test=copy_commit``
   * - 17
     - The core took the commit flag as ``committed & axi_active``, and
       ``axi_active`` falls at once when ``axi_rst_n`` is asserted.  An
       AXI4-Lite reset therefore reached ``load_ready``, ``copy_valid`` and
       the copy's clock gate at any time in a ``clk`` cycle, and an
       assertion near an edge could leave them metastable or clip the
       copy's clock.
     - High
     - The core takes ``committed & core_axi_active``, from a two-flop
       synchronizer of ``axi_active`` on ``clk`` that ``rst_n`` clears.
       The registers take their reset from ``registers_active``, one
       ``axi_clk`` edge after ``axi_active``, so the flag never changes
       near an edge and clears only after the core has stopped taking it.
       After a core reset the synchronizer stays low until the AXI4-Lite
       side has cleared the flag, as row 14 requires.
     - ``+test=axi_reset_core``


Release 1.2: work counters
==========================

The plan of the counters was reviewed once before the specification, and
the specification once more, by a reviewer who had only the requirements
and the counters' specification.  The first table keeps the plan review's
numbers, the second the specification review's.  The counters were first
laid out as a functional ECO on release 1.1's layout (release 1.2, runs
R10 and R11), and rows about the ECO's own steps apply to that release.
Release 2.0 lays them out with the rest of the block in one run of the
flow (R12).

Plan of the change
------------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 9
     - The tree is frozen, so a new gate drives its flops unbuffered.  32
       clock pins on one ICGx2 give over 60 ps of slew at TT and add 45 to
       65 ps at SS, against 348.7 ps of ``clk`` insertion under 350 ps.
     - High
     - Six gates of at most 12 flops each, and a new buffer beside the
       read data's leaf buffer for the 11 new read-data flops, each hung
       on an existing tree net chosen for its arrival and listed under
       ``except``.
     - ``reports/clock.txt`` of the ECO (arrivals at SS before the
       route), the ECO's timing sessions and ``signoff`` on 1.2's layout
   * - 10
     - Spare scan flops are on no chain, and stitching new flops into the
       nearest chains breaks the chain spread of one.
     - High
     - The scan checks count spares by their prefix and still fail on
       any other flop off a chain.  New flops are stitched so that the
       chains stay within one flop (1,124 or 1,123).
     - scan shift simulation and floorplan check on 1.2's layout, with
       their faults
   * - 11
     - Saturation needs 2^32 events, the sign-off bench cannot preload the
       counters, so the saturating branch is never reached and a wrap
       mutant survives.
     - High
     - Saturation bench (``make counters-saturation``), which preloads the
       counters by hierarchical assignment, with a wrapping fault.  The
       branch is excluded from coverage with that bench named, and the
       surviving mutant is listed in ``runs/mutants.rst``.
     - ``make counters-saturation`` and ``counters-saturation-fault``
   * - 12
     - With ``scan_en`` and ``test_mode`` at 1 the installed timer passes
       no edge through a clock gate, so a shift-mode ECO session leaves
       the gated registers untimed.
     - Medium
     - The shift session creates a generated clock at each gate's output.
     - ECO record: shift hold at FF from the session and from ``signoff``
   * - 13
     - CI would run only the lock, design and bench checks on 1.2, so a
       dropped counter test or a surviving mutant would pass CI.
     - Medium
     - ``make test`` runs lock, design, bench, coverage and mutants on
       1.2's configuration too.
     - CI log; ``make test`` took 5 min 45 s with both releases

Specification of the counters
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 32 8 32 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - Read as "the new exit count", a non-zero ``up_exit`` would not
       count the skip that ends a ray (E = 40 skipped whole gives E - n =
       0), so SKIPS would read one low for most rays.
     - High
     - The specification says that the skip flag uses the exit count
       that the slot read, before the step, as the RTL does.
     - exact compares of ``+test=counters`` (rays whose last slot is a
       skip) and of every chunk whose rays are exact
   * - S2
     - If the AXI4-Lite reset cleared the clear register at once, a reset
       just after the write edge would cut the clear short.
     - Medium
     - The clear register is reset synchronously, at an ``axi_clk`` edge,
       so once set it lasts its two core edges.
     - ``+test=counters``: AXI4-Lite reset swept through a clear write,
       4 edges before to 3 after
   * - S3
     - A read whose ``s_axi_rvalid`` rises at the clear edge had no
       defined value.
     - Medium
     - Cleared at both core edges after the write edge; such a read
       returns 0, one at the write edge the old count.
     - ``+test=counters``: reads placed with ``s_axi_rvalid`` at the
       write edge (the old count, exact) and at the clear edge (0, with
       rays in flight), each placement checked on the bus
   * - S4
     - A clear in mid-traffic can only be checked loosely.
     - Low
     - The invariant T - 6 <= V1 + V2 <= T is specified, and exact clear
       timing is tested with lone rays.
     - ``+test=counters`` lone-ray clears one edge before, on and after a
       counting edge (exact); mid-render clears in chunk 0 checked
       against both bounds, with V1 read at the write edge
   * - S5
     - New gates hung on a gated leaf would miss edges, and gates on
       ungated leaves arrive one gate later than the rest.
     - Medium
     - Gates are hung only on free-running tree nets, chosen for an
       arrival that keeps the flops level with the mean register arrival.
     - ``reports/clock.txt``, the ECO's timing sessions and ``signoff``
   * - S6
     - No budget was given for the three new crossings.
     - Medium
     - One ``clk`` period each, stated in the plan.  Placement by
       connection puts the counters by the register file, so four flag
       nets cross the die.
     - setup at SS in the ECO's sessions and ``signoff``
   * - S7
     - Saturation cannot be reached from the ports, and a driver reading
       less often than every 2 s gets a saturated count.
     - Low
     - The saturation bench covers the rule; the specification tells the
       driver to read and clear more often than every 2 s.
     - ``make counters-saturation``
   * - S8
     - 76 new flops do not split evenly over eight chains.
     - Low
     - Chains may differ by one flop.  The new flops are cut into one
       stretch a chain, each inserted after its chain's nearest flop,
       with a buffer at the start of any link over 20 um.
     - ``reports/scan.txt``, scan shift simulation on 1.2's layout
   * - S9
     - The rule for reading counts of the same work refers to the result
       port, which the driver does not see.
     - Low
     - The specification adds that no slot is counted while
       ``STATUS.PHASE`` reads 0 or 1.
     - ``+test=counters``: three chunks back to back while STATUS, both
       counters twice and STATUS again are polled.  Where both reads
       give 0 or 1 and no ray was taken, the counts hold still and
       equal the model's totals of the finished chunks
   * - S10
     - The Reset column did not say which reset it means.
     - Low
     - It gives the value after ``rst_n``; the counters keep their
       values through ``axi_rst_n``.
     - ``+test=counters``: AXI4-Lite reset in mid-traffic
   * - S11
     - A driver cannot tell 1.2 from 1.1, since ``ID`` is the same, and an
       SLVERR from 0x030 may fault the CPU.
     - Low
     - Not taken: ``ID`` stays the block's identifier, and the release is
       known to the SoC that integrates the block.  Listed in the
       integration notes.
     - none
   * - S12
     - The plan cited the flow notes by file name and named no ECO
       targets.
     - Low
     - The plan cites the flow notes by title and names the ECO's
       sign-off configuration, which holds its targets.
     - reading of the plan
   * - S13
     - Found on the first routed layout of the ECO (run R10, attempt C),
       not by the review: the counters' ``+`` was mapped to a chain of
       OR gates twelve deep from the lane flags to the counter flops,
       601 ps over the period at SS.
     - High
     - A Kogge-Stone adder folded to the same chain (-605 ps), and an
       adder on a kept prefix AND tree still waited for the flags
       (-320 ps, placed).  Each count's plus one and plus two now come
       from the count alone (``vre_increment``, its tree kept), the
       flags only choose between them, a counter's gates share one tree
       net, and ``flow/counters/size.tcl`` resizes the patch's own gates
       (placed estimate +6.7 ps).
     - setup at SS in the ECO's timing sessions and ``signoff`` on 1.2's
       layout (open until then)
