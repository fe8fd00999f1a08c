R01: first synthesis and the FIFO depth
=======================================

Synthesis of the full RTL at the slow corner (8.573 ns, slow Liberty of cells, SRAMs and pads), run three times on the same RTL with only ``FIFO_DEPTH`` changed. The RTL was that of commit ba2ab9d less its depth change. Logic cells leave out buffers, ties, pads and macros.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - cells
     - logic cells
     - registers
     - area (um2, with pads and macros)
   * - 8
     - 33,275
     - 31,843
     - 5,311
     - 2,559,634
   * - 16
     - 34,699
     - 33,166
     - 5,607
     - 2,583,737
   * - 32
     - 37,207
     - 35,446
     - 6,167
     - 2,628,132

Each word of depth costs 140 to 165 logic cells over the three FIFOs (1,323 cells from 8 to 16, 2,280 from 16 to 32). A depth of 8 comes nearest the planned 31,000, so ``FIFO_DEPTH`` is 8 from commit ba2ab9d on. The testbench passes at that depth with ``FIGURE cycles_per_cell 79.5`` and ``FIGURE cycles_per_copy 39.75``, the same as at 16, so throughput does not depend on the depth. The locked ceiling of 62,000 cells leaves a factor of 1.86.

The synthesis estimate said the clock was missed by 0.65 ns on the path from the ``rst_n`` pad to ``u_core.u_dp_rst``. That path carries a ``set_max_delay`` in the constraints, which the estimate does not read, and the placed timing below does not show it.

Not run here: synthesis at depths other than 8, 16 and 32, and the bench at 16 and 32 after this commit.
