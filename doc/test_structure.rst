BIST and scan structure
=======================

launeddas-xlt has one memory BIST controller for its nine SRAMs and full scan on eight chains. Neither adds a cycle to a functional path, and neither needs a timing exception on an SRAM pin.

Memory BIST
-----------

- ``mbist_ctrl`` runs March C- on one macro at a time. A macro takes 5,124 core cycles, the 5,120 of the march and four to select the macro, let its BIST port settle and flush the last compare. A run takes about 46,140 cycles from the write of ``BIST_CTRL``, the 16-cycle wait for idle SRAMs included, which is about 396 us at 116.64 MHz. The BIST run of the testbench measures 46,145 cycles from the last SPI bit of that write to ``irq``.
- Marching one macro at a time keeps the SRAM power of BIST at 8.7 mW at most, against 61.7 mW for all nine at once.
- The controller runs on its own clock gate, which is open from a start until the last compare has left, so it draws no clock power in traffic.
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

- Every flop is a scan flop of the kit (``sg13g2_sdfrbp``), swapped in after the floorplan. The flops form eight chains, stitched by location after the first global placement. On the placed design of the CI flow the chains hold 666 and 667 flops, a spread of 0.15%, with 9 lockup latches in all.
- Chain i shifts in from the core side of the ``ing_data[i]`` pad and out through ``u_scan_out_mux_i`` (``sg13g2_mux2_2``, select ``test_mode``) to ``ega_data[i]``. In the RTL the mux's scan input comes from a tie cell, which the stitch replaces with the chain's last flop.
- In test mode ``u_ing_clk_mux``, ``u_egr_clk_mux`` and ``u_spi_clk_mux`` replace the ingress, egress and SPI clocks with ``core_clk``, so one scan clock of 25 MHz at most shifts every chain. The design's one clock gate (``sg13g2_slgcp_1``), in front of ``mbist_ctrl``, has ``scan_en`` on its test enable, so the controller's flops shift too.
- Where a chain passes from one clock domain to another it gets a lockup latch, which holds the launching flop's bit for half a cycle, so a later clock in the next domain still takes it. A lockup latch adds no shift cycle.
- No chain ends on the first stage of a synchronizer. First stages are stitched just ahead of their second stage.
- In test mode every ``reset_sync`` passes ``rst_n`` straight through, and the soft resets and the ``spi_cs_n`` clear are held off, so shifting never clears a domain. ``rst_n`` stays high while patterns shift.
- ``scan_en`` reaches every scan enable and the clock gate's test enable through a buffer tree from its pad, which the repair after placement builds at a fanout of 8.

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

One capture pulse clocks every domain at once, so the crossings, which the functional mode only bounds, are real single-cycle paths between trees of different insertion delay in ``capture``. Their hold is repaired at both corners.

The scan shift simulation (``checks/scan_shift.tcl``) shifts 0101 and then random patterns through all eight chains of the placed netlist. It fails a chain that loses or changes a bit, or whose delay from scan input to scan output differs from its number of flops. The simulation changes the scan inputs 10 ns after the falling edge of the scan clock, so the falling-edge MISO register at the head of chain 1 counts a whole cycle. A tester that applies them 10 ns after the rising edge, as the pad list allows, sees that chain one cycle shorter than its length.
