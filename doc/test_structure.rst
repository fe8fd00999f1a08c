BIST and scan structure
=======================

launeddas-xlt has one memory BIST controller for its nine SRAMs and full scan on eight chains. Neither adds a cycle to a functional path, and neither needs a timing exception on an SRAM pin.

Memory BIST
-----------

- ``mbist_ctrl`` runs March C- on one macro at a time, 5,120 core cycles for each and 46,080 (395 us at 116.64 MHz) for all nine. Marching one macro at a time keeps the SRAM power of BIST at 8.7 mW at most, against 61.7 mW for all nine at once.
- Each SRAM has an ``mbist_collar`` at its pin edge. The collar registers the broadcast address, control and data bit next to its macro and drives the macro's own BIST port (``A_BIST_*``) from those registers. The macro selects that port with ``A_BIST_EN``, so the functional pins carry no BIST multiplexer.
- The datapath, the host and BIST all read the one capture register at ``A_DOUT``. The collar compares it with the expected word one cycle after the read data arrive and sets a sticky fail bit. ``A_CLK`` and ``A_BIST_CLK`` are on one clock net, because the Liberty view has the ``A_DOUT`` arc from ``A_CLK`` only, so both pin sets are timed in every mode.
- The collar holds ``A_MEN`` and ``A_BIST_MEN`` low in the cycle before and the cycle after each change of ``A_BIST_EN``, as the macro requires.

.. list-table::
   :header-rows: 1

   * - register
     - use
   * - ``BIST_CTRL`` (0x09)
     - writing bit 0 = 1 starts a run, and a start while busy is ignored
   * - ``BIST_STATUS`` (0x0A)
     - busy, done, all passed, and one fail bit per macro in bits 24:16
   * - ``IRQ_STATUS`` (0x03)
     - bit 3 is set at the end of a run
   * - ``TBL_STATUS`` (0x08)
     - refused is set by any table access during a run

Interlock with the datapath. A start clears ``CTRL.DP_RUN``, which puts the datapath and the three FIFOs in reset, so ``ing_stall`` is high and the egress ``valid`` outputs are low. ``csr`` waits 16 cycles until every SRAM is idle and then starts the controller. After the run the datapath stays in reset, because BIST has overwritten every table. The host reloads the tables and writes ``DP_RUN`` = 1, and the release rebuilds the descriptor free list. BIST runs with every functional clock and is timed as the mode ``bist``.

Scan
----

- Every flop is a scan flop of the kit (``sg13g2_sdfrbp``), swapped in after the floorplan. The flops form eight chains whose lengths lie within 10% of each other, stitched by location after the first global placement. The lengths are to be measured after the stitch.
- Chain i shifts in from the core side of the ``ing_data[i]`` pad and out through ``u_scan_out_mux_i`` (``sg13g2_mux2_2``, select ``test_mode``) to ``ega_data[i]``. In the RTL the mux's scan input comes from a tie cell, which the stitch replaces with the chain's last flop.
- In test mode ``u_ing_clk_mux``, ``u_egr_clk_mux`` and ``u_spi_clk_mux`` replace the ingress, egress and SPI clocks with ``core_clk``, so one scan clock of 25 MHz at most shifts every chain. The clock gates (``sg13g2_slgcp_1``) have ``scan_en`` on their test enable, so gated registers shift too.
- Where a chain passes from one clock domain to another it gets a lockup latch, which holds the launching flop's bit for half a cycle, so a later clock in the next domain still takes it.
- No chain ends on the first stage of a synchronizer. First stages are stitched just ahead of their second stage.
- In test mode every ``reset_sync`` passes ``rst_n`` straight through, and the soft resets and the ``spi_cs_n`` clear are held off, so shifting never clears a domain. ``rst_n`` stays high while patterns shift.
- ``scan_en`` reaches every scan enable and clock-gate test enable through a buffer tree from its pad.

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - timed
   * - ``shift``
     - 1
     - 1
     - the chains and lockup latches at 40 ns, with 10 ns for the tester at every port
   * - ``capture``
     - 1
     - 0
     - every functional path at 40 ns, those between domains included, for setup and hold at the slow and fast corners

One capture pulse clocks every domain at once, so the crossings, which the functional mode only bounds, are real single-cycle paths between trees of different insertion delay in ``capture``. Their hold is repaired at both corners. The scan shift simulation runs patterns through all eight chains on the final netlist.
