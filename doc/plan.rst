Plan of launeddas-xlt
=====================

launeddas-xlt is the ATM VP/VC header translator and multicast replicator of the SDH access cross-connect line card. This plan is its specification: structure, units, memories, clocks, resets, floorplan and the budgets behind them. What is seen at the pins and registers is in doc/interface.rst.

Units
-----

The chip is one flat level, ``xlt_chip``, with the pads around ``xlt_core``. Every unit below is instantiated in ``xlt_core``.

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - domain
   * - ``ing_port``
     - ``u_ing_port``
     - ``ing_clk``
   * - ``cdc_fifo``
     - ``u_ing_fifo``, ``u_ega_fifo``, ``u_egb_fifo``
     - both
   * - ``cell_writer``
     - ``u_cell_writer``
     - core
   * - ``lookup``
     - ``u_lookup``
     - core
   * - ``replicator``
     - ``u_replicator``
     - core
   * - ``queue_mgr``
     - ``u_queue_mgr``
     - core
   * - ``egress_reader``
     - ``u_ega_reader``, ``u_egb_reader``
     - core
   * - ``eg_port``
     - ``u_ega_port``, ``u_egb_port``
     - ``egr_clk``
   * - ``spi_slave``
     - ``u_spi_slave``
     - ``spi_sclk``
   * - ``csr``
     - ``u_csr``
     - core
   * - ``mbist_ctrl``
     - ``u_mbist_ctrl``
     - core
   * - ``mbist_collar``
     - ``u_vpdir_collar`` ... ``u_cbuf1_collar``
     - core
   * - ``sram_512x64``, ``sram_512x32``
     - ``u_vpdir``, ``u_vpctx``, ``u_vcdir``, ``u_vcctx0``, ``u_vcctx1``, ``u_leaf``, ``u_link``, ``u_cbuf0``, ``u_cbuf1``
     - core
   * - ``clk_mux``
     - ``u_ing_clk_mux``, ``u_egr_clk_mux``, ``u_spi_clk_mux``
     -
   * - ``clk_gate``, ``sync_2ff``, ``reset_sync``
     - where needed
     -

Each SRAM wrapper holds its macro as ``u_macro`` (for example ``u_core/u_vpdir/u_macro``).

Unit interfaces
---------------

These port lists are binding for every unit. Widths are in brackets, all resets are active low and asynchronous, and every clock is rising edge. ``W`` is 64 or 32.

Cell wrappers::

  sync_2ff    #(WIDTH=1)  (clk, rst_n, d[WIDTH], q[WIDTH])
  reset_sync              (clk, arst_n, soft_rst, test_mode, rst_n_out)
  clk_mux                 (clk0, clk1, sel, clk_out)          // sel = 1 picks clk1
  clk_gate                (clk, enable, test_enable, gclk)    // sg13g2_slgcp_1

``reset_sync`` asserts ``rst_n_out`` at once when ``arst_n`` is low or ``soft_rst`` is high, and releases it on the second rising edge after both have gone away. In test mode it passes ``arst_n`` straight through and ignores ``soft_rst``.

SRAM wrappers (``A_BM`` and ``A_BIST_BM`` tied high, ``A_DLY`` tied 1, ``A_BIST_CLK`` on the same net as ``A_CLK``)::

  sram_512xW (clk, men, wen, ren, addr[9], din[W], dout[W],
              bist_en, bist_men, bist_wen, bist_ren, bist_addr[9], bist_din[W])

Collar, one per SRAM, placed at its pin edge::

  mbist_collar #(WIDTH=W) (
    clk, rst_n,                                   // chip reset of the core domain
    f_req, f_we, f_addr[9], f_wdata[W],           // datapath, combinational to the macro pins
    rdata[W],                                     // capture register, shared by datapath, host and BIST
    h_req, h_we, h_addr[9], h_wdata[W], h_gnt,    // host table access from csr
    bist_active, bist_sel, bist_men, bist_we, bist_addr[9], bist_data, bist_cmp, bist_expect, bist_clear, bist_fail,
    sram_men, sram_wen, sram_ren, sram_addr[9], sram_din[W], sram_dout[W],
    sram_bist_en, sram_bist_men, sram_bist_wen, sram_bist_ren, sram_bist_addr[9], sram_bist_din[W])

- A datapath request in cycle t (``f_req`` high with ``f_we``, ``f_addr``, ``f_wdata``) reaches the macro pins in the same cycle through one mux. Read data is in ``rdata`` in cycle t + 2, and stays there until the next read of that macro.
- The host request waits for a cycle with ``f_req`` low. ``h_gnt`` is high in the cycle in which it goes to the macro, and the read data is in ``rdata`` two cycles later.
- BIST registers the broadcast address and control in the collar and drives the BIST pins from those registers. ``bist_data`` and ``bist_expect`` are one bit, repeated over the word. ``bist_cmp`` compares ``rdata`` with the expected word one cycle later and sets the sticky ``bist_fail``. ``sram_bist_en`` follows ``bist_active and bist_sel``, with ``sram_men`` and ``sram_bist_men`` held low in the cycle before and after each change.

FIFO (Gray pointers, 2-flop synchronizers)::

  cdc_fifo #(WIDTH=11, DEPTH=FIFO_DEPTH) (
    wr_clk, wr_rst_n, wr_en, wr_data[WIDTH], wr_full, wr_count[$clog2(DEPTH)+1],
    rd_clk, rd_rst_n, rd_en, rd_data[WIDTH], rd_empty)

``rd_data`` is valid while ``rd_empty`` is low and ``rd_en`` pops it. ``wr_count`` is the occupancy as the write side sees it. A word is ``{soc, tag[1:0], data[7:0]}``.

Ports::

  ing_port (clk, rst_n, ing_data[8], ing_soc, ing_tag[2], ing_valid, ing_stall,
            core_open,                         // asynchronous level: datapath running and able to take cells
            fifo_wr_en, fifo_wr_data[11], fifo_wr_count[$clog2(FIFO_DEPTH)+1],
            hec_error_toggle)
  eg_port  (clk, rst_n, fifo_rd_en, fifo_rd_data[11], fifo_rd_empty,
            eg_data[8], eg_soc, eg_tag[2], eg_valid, eg_stall)

``ing_port`` removes the HEC byte, so each good cell enters the FIFO as 52 words with ``soc`` on the first. ``eg_port`` inserts the regenerated HEC after the fourth header word.

SPI and registers::

  spi_slave (sclk, cs_n, mosi, miso, arst_n, test_mode,
             wr_req, rd_req, addr[8], wdata[32],        // levels and held data, in the SCLK domain
             rdata[32], rd_ack)                         // from csr, held until the next request
  csr       (clk, rst_n,
             spi_wr_req, spi_rd_req, spi_addr[8], spi_wdata[32], spi_rdata[32], spi_rd_ack,
             dp_soft_rst, ing_soft_rst, ega_soft_rst, egb_soft_rst,
             dp_ready, free_slots[8], free_desc[10], drain_req, drain_done,
             ev_cell, ev_miss, ev_walk_error, ev_copy_a, ev_copy_b, ev_discard, ev_abort,
             hec_error_toggle,
             h_req[9], h_we, h_addr[9], h_wdata[64], h_gnt[9], h_rdata_64[5][64], h_rdata_32[4][32],
             bist_start, bist_busy, bist_done, bist_fail[9],
             irq)
  mbist_ctrl (clk, rst_n, start, busy, done,
              bist_active, bist_sel[9], bist_men, bist_we, bist_addr[9], bist_data, bist_cmp, bist_expect, bist_clear)

The host port vectors count macros in the order ``u_vpdir``, ``u_vpctx``, ``u_vcdir``, ``u_vcctx0``, ``u_vcctx1``, ``u_leaf``, ``u_link``, ``u_cbuf0``, ``u_cbuf1``. ``h_rdata_64`` holds the ``rdata`` of ``u_vpdir``, ``u_vcdir``, ``u_leaf``, ``u_cbuf0`` and ``u_cbuf1`` in that order, and ``h_rdata_32`` that of ``u_vpctx``, ``u_vcctx0``, ``u_vcctx1`` and ``u_link``. ``bist_fail`` follows the same macro order. The csr starts BIST by setting ``dp_soft_rst``, waits 16 cycles, then pulses ``bist_start``. The event inputs are one-cycle pulses from the datapath.

Datapath. The interfaces between ``cell_writer``, ``lookup``, ``replicator``, ``queue_mgr`` and the egress readers are the datapath's own and are listed in the section Datapath below.

``ing_abort`` is the ingress soft reset in the core domain. The datapath's boundary signals are: the ingress FIFO read side, the two egress FIFO write sides (``wr_full``, ``wr_count``), the ``f_`` ports of the nine collars and their ``rdata``, the csr status and events, ``ega_soft_rst`` and ``egb_soft_rst`` (copies to a port in reset are discarded), and ``dp_ready``.

Clocks and resets in the core
-----------------------------

- ``core_clk`` comes straight from its pad. ``u_ing_clk_mux``, ``u_egr_clk_mux`` and ``u_spi_clk_mux`` pick ``core_clk`` when ``test_mode`` is 1. ``ega_clk`` and ``egb_clk`` are driven from the egress domain clock after its mux.
- Reset domains, each with its own ``reset_sync``:

.. list-table::
   :header-rows: 1

   * - instance
     - clock
     - ``soft_rst``
     - resets
   * - ``u_core_rst``
     - core
     - 0
     - csr, mbist_ctrl, collars
   * - ``u_dp_rst``
     - core
     - ``dp_soft_rst``
     - cell_writer, lookup, replicator, queue_mgr, both egress readers
   * - ``u_ing_fifo_rd_rst``
     - core
     - ``dp_soft_rst`` or ``ing_soft_rst``
     - ingress FIFO read side
   * - ``u_ing_rst``
     - ``ing_clk``
     - ``dp_soft_rst`` or ``ing_soft_rst``
     - ``ing_port``, ingress FIFO write side
   * - ``u_ega_fifo_wr_rst``, ``u_egb_fifo_wr_rst``
     - core
     - ``dp_soft_rst`` or that port's soft reset
     - egress FIFO write side
   * - ``u_ega_rst``, ``u_egb_rst``
     - ``egr_clk``
     - ``dp_soft_rst`` or that port's soft reset
     - ``eg_port``, egress FIFO read side

- The SPI domain has no running clock. ``rst_n`` clears it directly, and ``spi_cs_n`` high clears only its bit counter and shift register (held off in test mode).
- ``dp_soft_rst`` is ``not CTRL.DP_RUN``. A soft reset bit is held for at least one SPI frame (4.8 us), far longer than any domain needs to enter reset, so both sides of a FIFO are in reset together before either leaves it.

Scan in the RTL
---------------

``xlt_core`` drives each ``ega_data[i]`` pad through a kit mux cell ``u_scan_out_mux_i`` (``sg13g2_mux2_2``) with ``A0`` the functional bit, ``A1`` the net ``scan_out[i]`` and ``S`` = ``test_mode``. In the RTL each ``scan_out[i]`` is driven by a kit tie-low cell ``u_scan_out_tie_i``. The scan stitch replaces that driver with the last flop of chain i. Scan-in of chain i is the core side of the ``ing_data[i]`` pad.

Pads in the RTL
---------------

``xlt_chip`` instantiates one pad cell per port and the sixteen supply pads. Signal pads are named ``u_pad_<port>``, with a bus bit as a suffix (``u_pad_ing_data_3``). Supply pads are named ``u_pad_<side>_<net>`` with a number where a side has two (``u_pad_west_iovdd``, ``u_pad_south_vss_1``). Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The order of the pads along each side is set by the floorplan.
