R05 and R06: whole sign-off, port skew in the scan modes, and Metal5 fill at the corners
========================================================================================

R05 is one whole sign-off run (``signoff run signoff/xlt_chip.toml --record``, 10 cores, 29 minutes with the decks) on the layout that ``make gds`` built in the project's build folder from commit dc50e02. It passed 24 checks, left crossings open on its pending row, and failed four:

.. code-block:: text

   FAIL  slack        84 of 86 items passed
           fail pending/output_setup/shift/slow_1p08V_125C: nothing fails under the pending row
   FAIL  clocks       30 of 32 items passed
           fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2541 ns (at most 1.2),
                u_core.u_spi_slave.addr[0]$_DFFE_PN0P_/CLK at 1.676, mean 2.93; 5 of 48 port registers over
   FAIL  drc          3 of 4 items passed
           fail rule/M5Fil.c: 224 of 'Min. Metal5:filler space to Metal5 is 0.42 um' at (2191.33, 2189.11) ...
   FAIL  record       0 of 1 items passed
           note: 17 figures were written to runs/signoff.csv, not compared

- ``spi_miso`` now meets in ``shift`` and ``capture``, so the two slack rows came off the pending list. Setup slack over every mode and corner is +0.519 ns, hold +0.049 ns.
- Tapping the SPI clock mux's test input at the core tree's root put the SPI port registers 1.25 ns ahead of the mean arrival in the scan modes, over the 1.2 ns limit. Commit 8a285dd hangs it 0.5 ns ahead of the balanced point instead. R06, a layout of that commit in a scratch folder, passed ``slack`` (84 of 84, setup +0.500 ns, hold +0.046 ns) and ``clocks`` (32 of 32); nothing else was run on it.
- Every M5Fil.c marker lies in the north-east corner cell, where the own fill had filled Metal5 over the corner cells too close to their own Metal5. The corner cells are now kept free of fill on every layer. A short KLayout separation check of Metal5 fill against Metal5 at 0.42 um counted the same 224 pairs on the R05 GDS, and counted none on the GDS of R06, built with the corrected fill of commit a71c43f. The kit's deck was not run on that GDS.
- The record row was written to runs/signoff.csv by this run, so the pending row for it is removed.

.. list-table::
   :header-rows: 1

   * - figure
     - R04
     - R05
   * - setup slack (ns)
     - -0.393
     - +0.519
   * - hold slack (ns)
     - +0.038
     - +0.049
   * - power (mW)
     - 99.9
     - 98.6
   * - IR drop
     - 0.70%
     - 0.68% (8.2 mV)
   * - synthesized cells
     - 33,191
     - 33,045
   * - DRC
     - clean (draft fill)
     - 224 M5Fil.c

Other R05 results: design, size, structure, bench (17 of 17), equiv, rtl (68 of 18,012 compare points on random cycles), coverage, gatesim (22 of 22: every run from three random starts and all ones on the synthesized and final netlists, BIST included), mutants, placement, macros, grid, routing, antenna, power, ir, parasitics, electrical, corners, constrained, sdc, exceptions, goals and lvs pass.
