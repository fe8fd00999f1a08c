BIST and scan structure
=======================

launeddas-xlt has one memory BIST controller for its nine SRAMs and full scan on eight chains. Neither adds a cycle to a functional path, and neither needs a timing exception on an SRAM pin.

Memory BIST
-----------

- ``mbist_ctrl`` runs March C- on one macro at a time. A macro takes 5,124 core cycles, the 5,120 of the march and four to select the macro, let its BIST port settle and flush the last compare. A run takes 46,139 core cycles from the SPI clock edge that samples the last bit of the ``BIST_CTRL`` write to the rise of ``irq``, about 396 us at 116.64 MHz: the nine marches (46,080), selection and flush (36), the request synchronizer and edge detect (3), the 16-cycle wait for idle SRAMs, the start (2) and the interrupt (3). The testbench checks the 46,136 cycles from the rise of ``ing_stall`` to ``irq`` exactly, and the netlist simulation checks the 46,139.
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

- Every flop is a scan flop of the kit (``sg13g2_sdfrbp``), swapped in after the floorplan. The flops form eight chains, stitched by location after the first global placement. In the release layout the 5,330 flops form chains of 666 and 667, a spread of 0.15%, with 5 lockup latches in all (two in chain 0, one each in chains 1, 4 and 6).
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

Two netlist simulations run in ``make signoff`` on the final netlist, with the kit's cell, pad and SRAM models and no delays:

- ``make bist-netlist`` starts BIST over SPI with ``core_clk`` at 116.64 MHz, reads ``BIST_STATUS`` and prints pass or fail for each of the nine macros and the run length. ``make bist-netlist-fault`` plants a stuck bit in a copy of the SRAM model for one instance (``u_vcctx1`` by default) and passes only when that macro alone fails.
- ``make scan-shift`` traces every chain through the netlist from its ``ing_data[i]`` pad to its ``ega_data[i]`` pad and compares it with the stitch report, clock domains and lockup latches included. It then shifts 0101, 0011 and random patterns through all eight chains and fails a chain that loses or changes a bit, or whose length differs from the report. ``make scan-shift-broken`` swaps two scan inputs of chain 3 in a copy of the netlist and passes only when that chain alone fails.

The simulation changes the scan inputs 10 ns after the falling edge of the scan clock, so the falling-edge MISO register at the head of chain 0 counts a whole cycle. A tester that applies them 10 ns after the rising edge, as the pad list allows, sees that chain one cycle shorter than its length.

Release 1.4
-----------

Release 1.4 is laid out by the same flow, with chains of its own: eight chains of 672 to 673 flops with 7 lockup
latches, which hold all 5,381 of its flops but the spares', the gate window register ``dp_gate_window_q`` and the mends'
registers ``release_late_q``, ``drain_pending`` and ``drain_sent`` among them. The test patterns must be generated
from release 1.4's netlist.

Release 2.0
-----------

Release 2.0 has its own netlist and chains. The BIST sequence keeps its order and its four cycles of selection and
flush a macro, and marches the four 1024-word macros (``u_vcdir``, ``u_vcctx0``, ``u_vcctx1``, ``u_leaf``) over
10,240 cycles each: 66,560 cycles of march, 66,619 from the last SPI bit of the ``BIST_CTRL`` write to ``irq``
(about 571 us), and 66,616 from the rise of ``ing_stall``. The collars take a 10-bit BIST address there
(``ADDR_BITS``). ``make bist-netlist`` takes the march length from the macros of the netlist, and
``make d2k-bist-fault`` runs the bench's planted stuck-at and coupling faults in one macro of each kind on the RTL.

The eight chains are stitched anew on release 2.0's floorplan: 674 to 675 flops (0.15%), all 5,394 flops of the
netlist but the spares', release 1.4's idle-window register and the mends' registers among them, and 8 lockup
latches. The falling-edge MISO register begins chain 5 (the chains of run R36's layout). ``make scan-shift`` and ``make scan-shift-broken`` run on its final netlist as on
every release.

