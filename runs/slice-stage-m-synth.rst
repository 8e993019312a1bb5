slice-stage-m-synth: stage M from registers
===========================================

The miss queue became a shift register whose slot 0 is the head, and each
waiting slot keeps a registered vector of the walker entries it matches. Stage
M then compares only the E3 miss against the entries and takes the head's
match from a register. The walk counters are now cleared at the context
result instead of at allocation, which took the allocate decision off about
100 load enables per entry, and the pending buffer's next candidate is held
one-hot.

.. list-table::
   :header-rows: 1

   * - Synthesis at 24 entries
     - Before
     - After
   * - Cells
     - 26,150
     - 26,845
   * - Worst slack (ps)
     - -153.9
     - -35.3
   * - Total negative slack (ps)
     - -198,654
     - -126
   * - Failing endpoints
     - about 2,400
     - 7

The worst path is now the pending buffer's 32-slot response pick
(``u_pending.valid[1]`` to ``u_pending.candidate_entry[3]``). The walker's
interface timing is unchanged. A side-by-side simulation of the old and new
walker on the same random stimulus (72 runs of 200,000 cycles at 8, 16 and 24
entries) showed no output difference, and it caught each of five seeded bugs.
