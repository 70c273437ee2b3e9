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
     - survives; every word is written again with its final value at the
       same cycle as in the correct design, so no port changes
   * - 99
     - ``vre_bank_channel`` read enable of lane 1 bank 1 stuck on while
       idle
     - survives; it reloads the voxel register with the same word, which
       no later stage reads before a real read reloads it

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
repository.  The lone-ray latency check sees only lane 0, because the ray
setup unit gives a lone ray to lane 0; lane 1's skip arithmetic is checked
through results alone.
