=================
Mutants and tests
=================

``signoff run signoff/rigaudon_vre.toml --only mutants,coverage`` at
0eccee7 passed both bars, with five survivors.  Each got a better test or a
reason why no port can show it.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Mutant
     - Outcome
   * - 16
     - ``vre_loader`` ``fold_row[0]`` stuck at 0: L3 row 0 holds row 1's
       maxima, which only makes the lanes skip less
     - caught by the exact lone-ray latency check (``+test=skips``)
   * - 33
     - ``vre_skip_decision`` carry bit 8 stuck at 1: a skip of 64 steps or
       more moves the position by half a voxel on one axis
     - caught by chunk ``random/04``, whose rays make such skips on every
       axis and bit
   * - 106
     - ``vre_loader`` L4 node 5 loaded with node 7's maximum
     - caught by the lone-ray latency check
   * - 98
     - ``vre_loader`` ``finishing`` stuck at 1: brick table words and L3
       are written early as well as at the end of each layer
     - survives the bench; every word is written again with its final
       value at the same cycle as in the correct design, so no port
       changes.  Caught by the memory watch (below)
   * - 99
     - ``vre_bank_channel`` read enable of lane 1 bank 1 stuck on while
       idle
     - survives the bench; it reloads the voxel register with the same
       word, which no later stage reads before a real read reloads it.
       Caught by the memory watch (below)

After the chunk-control change of 8ec0aa8 the mutant draw numbers
differ, and a new survivor appeared in the CI run and in R3's sign-off run:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 106 (draw of 8ec0aa8)
     - ``vre_chunk_control`` ``at_last_beat`` inverted in
       ``last_beat_accept``.  Survives, and it is equivalent: that term now
       feeds only the tail counter, which every other beat of the chunk
       loads with 1 as well, so the counter holds 1 at the last beat in
       both designs and the tail ends in the same cycle.  The phase takes
       the last beat through its own term.

The reasons for 98 and 99 come from reading the RTL and from a side-by-side
simulation of the correct and mutated loader over 30 loads, run outside the
repository.


Memory watch
============

Both survivors change only when a macro or a register beside it is enabled,
which the Memory access section of the design specification rules out.
The sign-off bench cannot see it, because it may not reach inside the
design.  A bind into the bench, tried on a copy of the repository, fails the design
check::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/probe_bind.sv:7 bind fakeram_256x128

The rules are therefore checked by the memory watch, a checker bound into
each lane in a Verilator build of its own (``tb/memory_watch.sh``).  It
follows every slot from the lane address register through the macro pins to
the neighbourhood register, keeps a copy of each bank from its write pins,
and checks the addressed voxel at its corner 5 edges after the lane address
register.  It runs workload, random (seed 1), skips and resets (seed 3) in
about 45 s, and prints one line a bank, here from the workload run::

    bank access: lane 0 bank 3 timed 17679 max 5 edges

Mutants 98 and 99 were applied by hand to a copy of the RTL at 4277699, as
the draw describes them, and built without assertions as in the mutant
runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Sign-off bench
     - Memory watch (4 runs)
     - First report of the watch
   * - as committed
     - pass
     - pass, 472,840 accesses timed
     -
   * - 98, ``parity_class == 2'd3`` stuck at 1 in ``finishing``
     - survives
     - fail in all 4
     - ``brick table layer 0 word 0 written before beat 304, which finishes it``
   * - 99, lane 1 bank 1 ``read_issued`` with ``macro_access`` stuck at 1
     - survives
     - fail in all 4
     - ``bank 1 late select enable 1 beside a macro read 0``
   * - bank read data one cycle late (``--delayed-read``)
     - fails on results
     - fail in all 4
     - ``bank 0: corner 0 of the neighbourhood register holds 0x00 5 edges after the lane address register, the addressed voxel is 0x02``

The watch is not part of sign-off, so 98 and 99 still count as survivors
there.  ``make test`` runs the watch and its fault (``memory-watch`` and
``memory-watch-fault``) since e8a8c21.


Lone-ray latency on lane 1
==========================

The ray setup unit gives a lone ray to lane 0, so the exact latency check
saw only lane 0.  The latency case is therefore also sent in pairs, the second
ray offered as soon as the first is taken.  It is taken three cycles later
and goes to lane 1, and since three is not a multiple of the reissue loop,
the two rays never want an issue slot in the same cycle, whatever lanes
they are given.  Two paired passes put 128 ray runs on lane 1 (all rays
but the last of chunk 01, which has an odd count).  A copy whose lane 1
never skips an upper node passes the lone pass and fails both paired
passes::

    BENCH FAIL latency chunk 0 pass 1 ray 1 tag 0x28de: 125 cycles for 13 slots, expected 101


Release 1.2
===========

``make counters-test`` runs ``signoff run signoff/rigaudon_vre-counters.toml
--only lock,design,bench,coverage,mutants`` on the tree that
``make counters-src`` patches from ``eco/counters``.  With the twelve bench
runs of ``eco/counters/design.json`` it passed both bars, 29 of 30 mutants
over all modules and 17 of 20 in control logic.  Lines and branches are
covered in full once the saturating arms of ``vre_work_counters`` are
excluded (below).  Two mutants of the draw fall in the counters.  The bench
catches 29 (``sample_increment[1]`` stuck at 1, which adds 2 to every
counted slot), and 4 survives.  The patch leaves ``vre_loader``,
``vre_bank_channel`` and ``vre_chunk_control`` as they are, so 98, 99 and
106 are the survivors of release 1.0, and the memory watch, which runs on
release 1.0's RTL, still stands for 98 and 99.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Module
     - Mutant
     - Outcome
   * - 4
     - ``vre_work_counters``
     - bit 30 of ``sample_sum`` stuck at 0 in the arm that does not
       saturate: ``SAMPLES`` loses 2^30 once it passes 0x3FFF_FFFF
     - survives the bench, whose longest run counts far fewer than 2^30
       slots.  Caught by the saturation bench (below)
   * - 98
     - ``vre_loader``
     - ``finishing`` stuck at 1
     - caught by the memory watch
   * - 99
     - ``vre_bank_channel``
     - read enable of lane 1 bank 1 stuck on while idle
     - caught by the memory watch
   * - 106
     - ``vre_chunk_control``
     - ``at_last_beat`` inverted in ``last_beat_accept``
     - equivalent

The counters' adders were then replaced three times for timing
(``vre_prefix_adder``, ``vre_increment`` with a kept prefix AND tree, and
``vre_increment`` giving count + 1 and count + 2 for the flags to choose
from, review row S13), which redrew the mutants each time.  With the
second the check passed at 28 of 30 (93.3%) with survivors 4 (as above,
then in ``u_sample_adder.sum[30]``), 98, 99, 106 and 8 below.  With the
third, the current patch, it passed at 28 of 30 over all modules and
17 of 20 in control logic, lines and branches 100% with the four
saturating arms excluded.  Its survivors are 98, 99, 106 and two in
``vre_increment``: 5 (``value[0] & ones[LEVELS][i]`` stuck at 0 in the skip
adder's count + 1, a carry out of bit 0 lost at a high bit) and 34 (the
same ``ones[2][19]`` stuck at 1 as 8 below).  The carry test of the
saturation bench fails on both, applied by hand to the build copy (5 at
bit 20: 48 failures, first ``samples +1 from 0x000fffff gave
0x00000000``), and passes on the patched RTL (540 checks).  The earlier
draws' survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Module
     - Mutant
     - Outcome
   * - 8
     - ``vre_increment``
     - ``ones[2][19]`` of the sample adder stuck at 1: a count whose bits
       1 to 14 are all ones carries into bit 19 whatever bits 15 to 18 hold
     - survives the bench, whose runs count fewer than 32,766 slots.  The
       saturation bench gained a carry test (every bit k, from 2^k - 2 and
       2^k - 1 with the bits above clear and mixed, +1 and +2), which
       fails on this mutant applied by hand to the build copy (49 failures,
       first ``samples +1 from 0x00007fff gave 0x00088000``) and passes on
       the patched RTL (540 checks)


Saturation bench
================

The counters reach 0xFFFF_FFFF only after 2^32 - 1 counted slots, which no
bench run comes near.  Sign-off excludes the two saturating arms from
coverage, and the saturation bench checks them instead
(``tests/counters/run.sh``).  It builds the whole block from the patched RTL
in Verilator, holds both lanes' count flags from the bench, and writes the
counters by hierarchical assignment between clock edges.  From 0xFFFF_FFFD,
0xFFFF_FFFE and 0xFFFF_FFFF it counts 1 on either lane and 2 on both.  It
checks that a saturated counter stays at 0xFFFF_FFFF over 200 cycles of
random counting, that ``CLEAR_COUNTS`` and ``rst_n`` clear it, and that
``axi_rst_n`` alone does not.  ``SAMPLES`` and ``SKIPS`` are read over
AXI4-Lite when saturated, after the clear and after each reset.  The
sign-off bench may not reach inside the design, so this bench stays outside
sign-off, and 4 still counts as a survivor there.

Mutant 4 was applied by hand to a copy of the patched RTL, as the draw
describes it.

.. list-table::
   :header-rows: 1

   * - RTL
     - Saturation bench
     - First report
   * - as patched
     - pass, 44 checks
     -
   * - 4, ``sample_sum[30]`` stuck at 0 in ``sample_next``
     - fail, 8 failures
     - ``samples +1 from 0xfffffffd gave 0xbffffffe, expected 0xfffffffe``
   * - counters that wrap (``--wrap``)
     - fail, 14 failures
     - ``samples +1 from 0xffffffff gave 0x00000000, expected 0xffffffff``

``make test`` runs the bench and its fault (``counters-saturation`` and
``counters-saturation-fault``).  The fault passes only when the wrapping
run fails on the samples +2 step from 0xFFFF_FFFE and the skips +1 step
from 0xFFFF_FFFF, with no failure that expects another value.

The counters in ``rtl/``
========================

With the counters patch applied to ``rtl/`` and the configuration-copy
and AXI4-Lite reset changes (19d7985), ``signoff run
signoff/rigaudon_vre.toml --only lock,design,bench,coverage,mutants``
passed at 28 of 30 over all modules (93.3%) and 17 of 20 in control logic
(85%), with the same survivors as the patched release: 5 and 34 in
``vre_increment``, caught by the saturation bench's carry test, 98 and 99,
caught by the memory watch, and the equivalent 106.  ``make test`` runs
both checks.
