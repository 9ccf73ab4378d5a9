First synthesis and the engine count
====================================

Synthesis of the complete RTL at ss_100C_1v60 (``make synth``, netlist of 16:49, commit ``bc5b209`` for the last unit) gave 36,663 cells with four span engines.
Synthesis's own layout estimate met 13.333 ns with 0.03 ns to spare under its 10% late derate.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Planned
   * - Span engines (4)
     - 12,194
     - 18,000
   * - Stroke setup
     - 10,661
     - 10,000
   * - Fetch
     - 3,562
     - 3,000
   * - Drain
     - 2,228
     - 2,500
   * - Sorter
     - 2,224
     - 2,000
   * - Accumulator
     - 2,216
     - 4,000
   * - Register file
     - 867
     - 1,200
   * - Ring node
     - 518
     - 800
   * - Dispatch
     - 276
     - 1,500
   * - Top level, wrappers and synchronizers
     - 1,917
     -
   * - Total
     - 36,663
     - 38,000

An engine came to about 3,050 cells, against the 4,500 of the plan.
Four engines give 36,663 cells, five about 39,700 and six about 42,750, so four is the count nearest 38,000 and ``SPAN_ENGINES`` stays at its default.
Four engines offer two spans a cycle, which the accumulator's two banks can take, and the workload run measured 1834 merged words per 1000 cycles against the limit of 1600.

Nothing was padded or cut to reach the planned size.
The count stands 3.5% under 38,000, and the sign-off ceiling of 76,000 cells (1.5 times allowed) was never near.
