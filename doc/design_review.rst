=============
Design review
=============

The table holds every fault found while reviewing the plan and the design,
with the change made for it and the bench run or flow step that covers it.
Every row is covered in R5, the signed-off layout of RTL cf3c9b9, and none
is open.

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
