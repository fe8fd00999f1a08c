Plan of launeddas-xlt
=====================

launeddas-xlt is the ATM VP/VC header translator and multicast replicator of the SDH access cross-connect line card. This plan is its specification: structure, units, memories, clocks, resets, floorplan and the budgets behind them. What is seen at the pins and registers is in the Interface of launeddas-xlt.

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

  sync_2ff    #(WIDTH=1, RESET_VALUE=0)  (clk, rst_n, d[WIDTH], q[WIDTH])
  reset_sync              (clk, arst_n, soft_rst, test_mode, rst_n_out)
  clk_mux                 (clk0, clk1, sel, clk_out)          // sel = 1 picks clk1
  clk_gate                (clk, enable, test_enable, gclk)    // sg13g2_slgcp_1

``mbist_ctrl`` runs on its own ``clk_gate``, open from a start until its last compare has left, with ``scan_en`` on the test enable. ``reset_sync`` asserts ``rst_n_out`` at once when ``arst_n`` is low or ``soft_rst`` is high, and releases it on the second rising edge after both have gone away. In test mode it passes ``arst_n`` straight through and ignores ``soft_rst``.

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
- The host request waits for a cycle with ``f_req`` low. It goes to the macro in that cycle, ``h_gnt`` is high in the next cycle (from a register, so that the grant does not travel from the macro edge to the csr in the access cycle), and the read data is in ``rdata`` one cycle after ``h_gnt``.
- BIST registers the broadcast address and control in the collar and drives the BIST pins from those registers. ``bist_data`` and ``bist_expect`` are one bit, repeated over the word. ``bist_cmp`` compares ``rdata`` with the expected word one cycle later and sets the sticky ``bist_fail``. ``sram_bist_en`` follows ``bist_active and bist_sel``, with ``sram_men`` and ``sram_bist_men`` held low in the cycle before and after each change.

FIFO (Gray pointers, 2-flop synchronizers)::

  cdc_fifo #(WIDTH=11, DEPTH=FIFO_DEPTH, HEAD_REGISTER=0) (
    wr_clk, wr_rst_n, wr_en, wr_data[WIDTH], wr_full, wr_count[$clog2(DEPTH)+1],
    rd_clk, rd_rst_n, rd_en, rd_data[WIDTH], rd_empty)

``rd_data`` is valid while ``rd_empty`` is low and ``rd_en`` pops it. With ``HEAD_REGISTER`` = 1 (the ingress FIFO) the head word is held in a register, so that the cell writer decides from flops, and a word reaches the reader 3 to 4 cycles after it is written. ``wr_count`` is the occupancy as the write side sees it. A word is ``{soc, tag[1:0], data[7:0]}``.

Ports::

  ing_port (clk, rst_n, ing_data[8], ing_soc, ing_tag[2], ing_valid, ing_stall,
            core_open,                         // asynchronous level: datapath running and able to take cells
            fifo_wr_en, fifo_wr_data[11], fifo_wr_count[$clog2(FIFO_DEPTH)+1],
            hec_error_toggle)
  eg_port  (clk, rst_n, fifo_rd_en, fifo_rd_data[11], fifo_rd_empty,
            eg_data[8], eg_soc, eg_tag[2], eg_valid, eg_stall)

``ing_port`` removes the HEC byte, so each good cell enters the FIFO as 52 words with ``soc`` on the first. ``eg_port`` inserts the regenerated HEC after the fourth header word.

Release 1.1 adds ``fifo_wr_full`` (the FIFO's ``wr_full``) after ``fifo_wr_data`` and ``overrun_toggle`` after ``hec_error_toggle`` to ``ing_port``, and ``overrun_toggle`` after ``hec_error_toggle`` to ``csr``.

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
  mbist_ctrl (clk, rst_n, scan_en, start, busy, done,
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

Clocking
--------

The four functional clocks come in through pads and are mutually asynchronous. Clock names in the constraints equal their source ports.

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - uncertainty, setup / hold
     - drives
   * - ``core_clk``
     - pad, south
     - 8.573 ns
     - 0.26 / 0.05 ns
     - the core units, the SRAMs, the read side of the ingress FIFO and the write sides of the egress FIFOs
   * - ``ing_clk``
     - pad, west, forwarded by the framer
     - 12.86 ns
     - 0.39 / 0.05 ns
     - ``ing_port`` and the write side of the ingress FIFO
   * - ``egr_clk``
     - reference pad, south
     - 12.86 ns
     - 0.39 / 0.05 ns
     - both ``eg_port`` and the read sides of the egress FIFOs
   * - ``ega_clk``, ``egb_clk``
     - generated on their output ports from ``egr_clk``
     - 12.86 ns
     - 0.39 / 0.05 ns
     - the receivers on the line card
   * - ``spi_sclk``
     - pad, south
     - 100 ns
     - 0.39 / 0.05 ns
     - ``spi_slave``
   * - ``scan_clk``
     - port ``core_clk`` in test mode
     - 40 ns
     - 0.39 / 0.05 ns
     - every domain

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - timed
   * - ``func``
     - 0
     - 0
     - every functional clock, BIST idle
     - each domain on its own clock, the crossings by their bounds, the port budgets
   * - ``bist``
     - 0
     - 0
     - as ``func``, with the BIST enable register at 1
     - as ``func``, with the collars driving the SRAM BIST pins
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` on every domain
     - the scan paths, the lockup latches and the scan ports
   * - ``capture``
     - 1
     - 0
     - ``scan_clk`` on every domain
     - every functional path, those between domains included, for setup and hold at the slow and fast corners

In ``capture`` one pulse on ``core_clk`` clocks every domain at once. A path between two domains, which ``func`` only bounds, is then a single-cycle path of ``scan_clk``. Its setup has the whole 40 ns, but its hold compares two different trees: the ingress tree behind ``u_ing_clk_mux`` at the west pads, the SPI and egress trees behind their muxes at the south pads, and the core tree. A Gray pointer bit goes straight from its register to the first stage of a ``sync_2ff`` and has only a clock-to-output delay (0.15 ns at the fast corner) against that difference. The constraints therefore keep the domains synchronous in ``capture``, and the layout repairs hold there at both corners. Without this mode a capture pulse could load a synchronizer with the next cycle's bit, and the pattern would fail on the tester while every other mode is clean.

Clock muxes
~~~~~~~~~~~

``u_ing_clk_mux``, ``u_egr_clk_mux`` and ``u_spi_clk_mux`` sit next to the pad of the clock they replace, and each output is the root of that domain's tree. Case analysis on ``test_mode`` leaves one clock on each mux in every mode, so no mux carries two clocks at once. ``core_clk`` has no mux. In test mode each mux's test input is tapped from the core tree where its domain's registers meet the core tree's mean arrival, the SPI mux 0.5 ns earlier for ``spi_miso``. In the release layout at the slow corner the core registers sit near 2.0 ns in ``shift``, the egress port registers at 2.35 ns, the ingress port registers at 1.89 ns and the SPI registers at 1.79 ns (run record R09).

Forwarded clocks
~~~~~~~~~~~~~~~~

``ega_clk`` and ``egb_clk`` are the egress domain clock after ``u_egr_clk_mux``, taken off near the root of its tree and driven to their pads. The constraints define each as a generated clock on its output port, and the egress outputs are timed against it at the pins (see Pad and port budgets). In test mode they carry ``scan_clk``.

Clock gate
~~~~~~~~~~

``mbist_ctrl`` runs on a clock gate of its own, the ``clk_gate`` instance ``u_clk_gate`` around the kit cell ``sg13g2_slgcp_1``, which takes ``core_clk`` from the core tree. The gate is open from a start until the controller's last compare has left, so the controller takes no clock in traffic. Its test enable is ``scan_en``, so the controller's flops shift with the chains. It is the only clock gate in releases 1.0 and 1.1 (release 1.2's are in Release 1.2 power).

SRAM clock skew
~~~~~~~~~~~~~~~

Each SRAM has ``A_CLK`` and ``A_BIST_CLK`` on one net, which the tree reaches about 0.7 ns before the flops around the macro. The window for that skew follows from the kit's Liberty views of both macros. The table gives ``A_DOUT`` over the whole of its table, and the setup and hold figures at a clock slew of 0.19 ns and an input slew of 0.06 ns, each the worse of the two macros and of rise and fall. The SRAM's fast view is at 1.32 V and -55 C, the cells' at 1.32 V and -40 C.

.. list-table::
   :header-rows: 1

   * - figure
     - slow, 1.08 V, 125 C
     - fast, 1.32 V
   * - ``A_CLK`` to ``A_DOUT``
     - 6.27 to 6.73 ns
     - 2.30 to 2.48 ns
   * - hold of ``A_DIN`` and ``A_BIST_DIN``
     - 1.05 ns
     - 0.40 ns
   * - hold of ``A_ADDR`` and ``A_BIST_ADDR``
     - 0.97 ns
     - 0.45 ns
   * - hold of ``A_MEN``, ``A_WEN``, ``A_REN``
     - 0.53 ns
     - 0.30 ns
   * - setup of ``A_ADDR``
     - -0.71 ns
     - -0.29 ns
   * - setup of ``A_MEN``, ``A_WEN``
     - 0.33 ns
     - 0.10 ns
   * - ``sg13g2_sdfrbp_1`` clock to Q, setup, hold
     - 0.31 to 0.34, 0.35, -0.22 ns
     - 0.15, 0.14, -0.09 ns
   * - ``sg13g2_mux2_1``, data input to output
     - 0.16 to 0.18 ns
     - 0.08 to 0.09 ns

With s the time by which the edge reaches the SRAM clock pin before the flops, and every delay derated by 5% in the direction that hurts:

- Input hold sets the least skew. A datapath pin is driven from a flop through the collar's mux, at least (0.31 + 0.16) x 0.95 = 0.45 ns at the slow corner. ``A_DIN`` then needs s >= 1.05 + 0.05 - 0.45 = 0.65 ns. The collar drives the BIST pins straight from its registers (0.30 ns), so these need s >= 0.80 ns and get a delay cell each, unless their fanout buffers already give it.
- At the fast corner the skew shrinks with the buffers that make it, to about 0.55 of its slow value (0.38 ns), while ``A_DIN`` needs only 0.40 + 0.05 - 0.21 = 0.24 ns.
- The ``A_DOUT`` capture gains the skew. Its register sits at the pin edge (10 fF, 6.50 ns at the slow corner), and its setup slack is 8.573 + s - 6.50 x 1.05 - 0.35 - 0.26 = 1.14 + s, so 1.84 ns at s = 0.7 ns.
- The same register's hold loses it. At the fast corner ``A_DOUT`` takes at least 2.30 x 0.95 = 2.19 ns, so s may reach 2.19 + 0.09 - 0.05 = 2.23 ns there, about 4 ns at the slow corner.
- Address setup loses it too. The capture register, the popcount and add and the collar mux must reach ``A_ADDR`` in one cycle, which leaves 8.573 - s - 0.26 - 0.36 - 0.19 + 0.71 = 8.47 - s for the logic before derating, 7.77 ns at s = 0.7 ns. The control pins have 1 ns less because of their positive setup.

The window at the slow corner is therefore 0.65 ns to about 4 ns. We aim at 0.7 ns, near its lower end, because that much comes free when the SRAM clock pins are taken off the core tree a few buffer levels above the flops. A larger skew would have to be bought with delay on the register side of the tree. At 0.7 ns a datapath input pin keeps about 0.05 ns of hold slack before repair, which adds delay cells where needed and keeps a margin of 0.1 ns on the SRAM pins. ``A_BM`` and ``A_BIST_BM`` are tied high and take no part. On release 1.0's layout, timed on sign-off's parasitics, the lead is 0.906 to 1.525 ns at the slow corner and 0.376 to 0.612 ns at the fast corner over the nine macros (run record R42). The taps sit a few buffer levels above the flops, so the lead is larger than the aim, and it costs the address setup, which is still met with 0.70 ns to spare.

A tap hangs beside the tree cell that drives its net, so that the wire to its macro loads the tap and not the tree. In releases 1.0 and 1.1 the taps of the two cell-buffer banks drive about 1.8 mm of wire each. Driven from one end, such a wire gives about 0.52 ns of slew at the macro's clock pins at the slow corner on the wires as sign-off extracts them, over the constraints' clock-path limit of 0.5 ns, while the router's own extraction, with 2 ohm cuts and one capacitance for every corner, reads about 0.41 ns. The flow's ECO stage therefore times the clock pins on the wires extracted as sign-off extracts them (``flow/clock_slew.tcl``) and gives each net with a pin over 0.45 ns a repeater halfway between its driver and those pins. In release 1.0 the two taps get one each, and the worst clock pin reads 0.404 ns at the slow corner. The clock pins of releases 1.2 to 2.0 read 0.340 to 0.445 ns there, and their ECO stages add no repeater (run record R42).

Throughput
----------

A cell takes 53 ingress cycles on the bus, 681.6 ns or 79.5 core cycles. The core must take one cell in that time on average, and each egress port must send one copy in the same time, since its clock has the same nominal frequency. The sustained workload of the testbench sends back-to-back cells with one leaf on each port and measures two figures against the specification's limits.

.. list-table::
   :header-rows: 1

   * - figure
     - at line rate
     - limit
     - margin
   * - core cycles per accepted cell
     - 79.5
     - 80
     - 0.5 cycles (0.6%)
   * - core cycles per copy sent, both ports
     - 39.75
     - 40
     - 0.25 cycles (0.6%)

An egress byte lasts 1.5 core cycles. One idle byte per copy makes a copy take 54 egress cycles (81 core cycles), which puts the copy figure at 40.5, over the limit. The egress ports must therefore send copies back to back, and the ingress stall must never rise at line rate (see Clock-crossing FIFOs). The ingress and egress clocks are asynchronous. If the egress reference runs slower than the framer's clock, the egress ports set the rate and ingress stalls now and then. The testbench runs at the nominal periods.

SRAM use per cell time, with two leaves:

.. list-table::
   :header-rows: 1

   * - SRAM
     - accesses per cell time
     - busy cycles of 79.5
   * - ``u_cbuf0``, ``u_cbuf1``
     - 7 writes, 14 reads
     - 21 (26%) if all of them fall in one bank
   * - ``u_link``
     - 2 enqueue writes, 2 free-list reads, 2 dequeue reads, 2 returns
     - 8 (10%)
   * - ``u_leaf``
     - 2 walk reads, 2 header reads
     - 4 (5%)
   * - ``u_vpdir``, ``u_vcdir``
     - 1 lookup read
     - 1 (1.3%)
   * - ``u_vpctx``, ``u_vcctx0``, ``u_vcctx1``
     - 1 lookup read, 1 header read for an inline copy
     - 2 (2.5%)

Every SRAM is idle for at least 58 cycles of each cell time, far more than the one cycle in 16 that host table access needs.

- The cell writer pops the 52 words of a good cell at one per core cycle, 52 of the 79.5 cycles, so it catches up after a pause.
- The lookup needs at most 10 cycles for a header (see Lookup latency), and a long walk about 3.7 cycles per leaf, the rate at which the descriptor pool refills (see Datapath, Walk and enqueue). A list of more than about 23 leaves takes longer than a cell time and stalls ingress for the rest.
- Each egress reader writes the 52 words of a copy into its FIFO at one per core cycle, which leaves 27.5 cycles per copy for the dequeue, the header fetch and any wait for a busy cell-buffer bank.

Lookup latency
--------------

Cycle 0 is the core cycle in which the fourth header byte leaves the ingress FIFO. The latency ends in the cycle of the first copy's descriptor write into the link table, and the limit is 12 cycles when nothing else uses the lookup SRAMs. A read issued in cycle t has its data in the collar's capture register in cycle t + 2, so every dependent read costs two cycles. The VP directory read goes out from a register in the cycle after the second header byte leaves the FIFO, and the VC leaf-list case then needs 10 cycles from that read to its descriptor write.

The table gives the schedule with back-to-back pops, in which the second, third and fourth header bytes leave in cycles -2, -1 and 0.

.. list-table::
   :header-rows: 1

   * - cycle
     - VP-switched, inline
     - VP-switched, leaf list
     - VC-switched, inline
     - VC-switched, leaf list
   * - -2
     - second header byte
     - second header byte
     - second header byte
     - second header byte
   * - -1
     - VP directory address
     - VP directory address
     - VP directory address
     - VP directory address
   * - 0
     - VP directory read
     - VP directory read
     - VP directory read
     - VP directory read
   * - 1
     - popcount and add, VP context address
     - popcount and add, VP context address
     - popcount and add, VP context address
     - popcount and add, VP context address
   * - 2
     - VP context read
     - VP context read
     - VP context read
     - VP context read
   * - 3
     - descriptor write
     - leaf address
     - VC directory address and range check
     - VC directory address and range check
   * - 4
     -
     - leaf read
     - VC directory read
     - VC directory read
   * - 5
     -
     - descriptor write
     - popcount and add, VC context address
     - popcount and add, VC context address
   * - 6
     -
     -
     - VC context read
     - VC context read
   * - 7
     -
     -
     - descriptor write
     - leaf address
   * - 8
     -
     -
     -
     - leaf read
   * - 9
     -
     -
     -
     - descriptor write
   * - latency with back-to-back pops (margin to 12)
     - 3 (9)
     - 5 (7)
     - 7 (5)
     - 9 (3)
   * - latency at line rate, from the latency test
     - 2
     - 4
     - 6
     - 8

The VC directory address needs ``VCI[15:5]``, which the third byte completes, so that byte must leave the FIFO within 3 cycles of the VP directory read. The VC bitmap mask needs ``VCI[4:0]``, which the fourth byte completes, within 4 cycles of that read. With back-to-back pops both arrive early. At line rate the header bytes leave the FIFO one or two core cycles apart and the second leaves 3 cycles before the fourth, so the VP directory read goes out in cycle -2 and every case is one cycle shorter than in the table. The latency test (``tests/latency``) sends four cells of each kind at line rate and measures the figures of the last row.

A header byte that leaves later than the schedule needs sends the lookup back to the VP directory once the fourth byte is in (see Datapath, Lookup). The read then goes out in cycle 1, or in cycle 2 when the fourth byte arrives together with the VC directory word, so the VC leaf-list case takes 12 cycles in the worst case and meets the limit with no margin. A late byte needs a pause of the FIFO crossing inside a header. The latency test makes none, so the restart figure comes from the schedule alone. A header that waits for a running walk or for a spare descriptor starts the same way once it may. That wait is contention, which the limit leaves out.

Clock-crossing FIFOs
--------------------

The three FIFOs have one depth, ``FIFO_DEPTH``, accepted from 8 to 32. It is 8, the depth whose first full synthesis comes nearest the planned 31,000 cells (see Size), and nothing below needs more.

A word written on one side is seen by the other after the write pointer has passed its register and the two synchronizer stages, 2 to 3 cycles of the reading clock. The read pointer comes back the same way. The full flag compares a registered copy of the synchronized read count, so that the write enable starts from flops, and the writer therefore sees free space one cycle after ``wr_count`` shows it.

The ingress FIFO has a head register (``HEAD_REGISTER`` = 1). The head word moves into it as soon as it is visible, so the cell writer decides from flops, and a word reaches the cell writer 3 to 4 core cycles after it is written. Its storage word is freed at that move, so ``wr_count`` counts the storage alone. The cell writer pops at most one word per core cycle, which is 1.5 words per ingress cycle, and it takes every visible word while it holds a slot. At line rate at most 3 words are then in the FIFO's storage, and ``wr_count``, which sees the read pointer late, reads at most 4.

Ingress stall
~~~~~~~~~~~~~

``ing_port`` holds each cell's header bytes in an 8-word queue until the HEC byte has been checked, and then releases them into the FIFO at one word per cycle. Behind a full FIFO the same queue holds the framer's skid. The storage on the ingress side is therefore 8 + ``FIFO_DEPTH`` words. ``ing_stall``, a register next to its pad, is set while the port or the datapath is in reset, while ``core_open`` (through ``sync_2ff``) is low, and while the queue occupancy plus ``wr_count`` exceeds the threshold of ``FIFO_DEPTH`` words.

We count latencies at the nominal periods, Tc = 8.573 ns for the core and Ti = 12.86 ns (1.5 Tc) for ingress:

- A word written at ingress edge W is seen by the core through two flops. It moves into the head register at the third core edge after W, which also advances the read pointer, and the cell writer pops it at the fourth.
- The read pointer reaches ``wr_count`` through two ingress flops. A word therefore stays in ``wr_count`` for more than 2 Tc + Ti (29.9 ns) and at most 3 Tc + 2 Ti (51.4 ns), which is 4 ingress cycles. The upper end needs every crossing to take the older value, which happens where ingress and core edges coincide.
- The threshold test reaches ``ing_stall`` at the next ingress edge, and the framer samples it at the edge after (e0) and may send at e0 to e4.
- ``core_open`` is a core register. It passes two ingress flops and the ``ing_stall`` register, so the framer samples the stall at the fourth ingress edge after ``core_open`` falls and may send up to the eighth.

At the last edge X that left ``ing_stall`` low, up to 8 words are not yet counted:

.. list-table::
   :header-rows: 1

   * - words
     - source
   * - 1
     - the byte in the input register
   * - 2
     - the bytes taken at X and X + 1
   * - 5
     - the byte at the edge at which the framer first samples the stall high, and the 4 more that the interface allows

The threshold leaves exactly these 8 words free, at every depth. The head register holds one more word that ``wr_count`` does not count, and ``wr_count`` never reads below the real occupancy because read credits arrive late, but once the cell writer stops both slacks are gone. The skid margin is therefore 0 words, and an extra edge of board delay on ``ing_stall`` would need a ninth. A byte taken when the stall has been high for five edges or more breaks the bus rules and is ignored.

At line rate the queue holds 4 words (the header waits for its HEC, then one word goes in and one out per cycle), and ``wr_count`` holds the words of the last 3 to 4 ingress cycles:

.. list-table::
   :header-rows: 1

   * - phase of ``ing_clk`` against ``core_clk``
     - queue
     - ``wr_count``
     - sum against the threshold of 8
   * - edges apart
     - 4
     - 3
     - 7, margin 1 word
   * - edges coincident
     - 4
     - 4
     - 8, margin 0 words

Line rate therefore never raises the stall, but at the adverse phase no word is left over. A threshold one word lower, or one more cycle in either crossing, would stall ingress at line rate and cost throughput, which does not depend on ``FIFO_DEPTH`` because the threshold grows with the depth.

The threshold does not act at the nominal periods. The cell writer stops only at the start of a cell, for a slot or an idle lookup, and a header that must wait for a walk or a spare descriptor drops ``core_open`` at its first byte (see Datapath, Ingress opening), while the cell writer keeps popping that cell. The framer then stops through ``core_open``, and the FIFO storage holds no more words than at line rate. This matters because ``ing_port`` writes while ``wr_count`` is below the depth and does not see the FIFO's own full flag. That flag compares a registered read count, which trails a read credit by a cycle, so once the storage holds DEPTH - 1 words it can refuse a write that ``wr_count`` allows, and the word is lost. The storage must therefore stay well short of full. It would fill with a core clock slower than the ingress clock, which this specification does not allow.

The testbench's ``stall_limit`` run checks the figures above. It holds ``ing_clk`` at exactly 1.5 core periods, at five phases from coincident edges to 3/8 of a core period. At each phase it sends 16 back-to-back cells with one copy per port and fails if the framer ever samples ``ing_stall`` high. It then sends cells with a 40-leaf list between them, so that each walk holds the next header and ingress stalls, while the framer sends at every edge from e0 to e4, and the model compares every copy. With the threshold lowered by one word, line rate raises the stall at the coincident phase and the run fails. With e4 ignored, copies are lost and it fails too.

``ing_stall`` falls when all causes have gone, and the framer resumes at the first edge at which it samples it low.

Release 1.1 margins
~~~~~~~~~~~~~~~~~~~

Release 1.0 meets the interface with no word to spare, which a line card cannot ship with. Release 1.1 keeps ``FIFO_DEPTH`` at 8 and the outline, and changes three things in ``ing_port``:

- The header queue holds 12 words instead of 8, so the ingress side stores 12 + 8 = 20 words.
- The stall threshold is 10 words: the storage less the 8 uncounted words of the table above and 2 words kept spare (``SPARE_WORDS``).
- A word leaves the queue only when the FIFO's own ``wr_full`` is low, so every released word is written. The ``wr_count`` test no longer decides the release, and the registered full flag can only hold a word back for a cycle.
- A byte that finds no room is an overrun (below), and the csr flags it in ``IRQ_STATUS`` bit 6 with its enable in ``IRQ_ENABLE`` bit 6. ``ID`` reads 0x584C5402.

The figures at the adverse phase, where ingress and core edges coincide:

.. list-table::
   :header-rows: 1

   * - margin
     - release 1.0
     - release 1.1
     - derivation
   * - skid, words beyond e4
     - 0
     - 2
     - storage 20 less threshold 10 less the 8 uncounted words
   * - line rate, words below the threshold
     - 0
     - 2
     - threshold 10 less the 8 words that line rate holds (4 in the queue, 4 in ``wr_count``)
   * - line rate, edges apart
     - 1
     - 3
     - threshold 10 less 7

The skid margin holds at every phase, since the 8 uncounted words do not depend on it. The queue alone must hold the skid when the FIFO reads full. At the last edge that left the stall low the count was at most 10, of which ``wr_count`` was 8 if the FIFO was full, so the queue held at most 2. Within the bus rules it receives at most 8 more and peaks at 10 words, and the 2 bytes beyond e4 take it to 12, its size. Where ``wr_count`` read less, the queue releases into the FIFO until it reads full, and the same sum applies.

Bytes at e5 and later are no longer ignored. A byte that finds the queue full, with no word leaving at that edge, is an overrun: the port drops it and the rest of its cell, and toggles ``overrun_toggle``. Header words that still wait for their HEC byte are discarded with the cell, which then never enters the core. Once the HEC byte has been taken and found good, every word of the cell has been released and stays. The csr takes the toggle through a ``sync_2ff``, as it takes ``hec_error_toggle``, and sets ``IRQ_STATUS`` bit 6. A cell whose header was already released has entered the core and is aborted at the next ``ing_soc`` (``CNT_ABORT``). A count would have cost a 32-bit counter for an event that only a framer outside the bus rules can cause, so the interface gives an interrupt bit and leaves the count to the host.

With ``wr_full`` honoured, a core clock slower than the ingress clock (outside this specification) loses no word that the port has taken: the queue fills, the threshold raises the stall, and the framer stops within its stated reaction. Throughput then follows the core clock.

The bench's ``stall_limit`` run of release 1.1 shows both margins at the five phases. Line rate must not raise the stall while ``core_clk`` is held for 2 ingress periods, which delays the read credits by up to 2 words, and no word may be lost while the framer sends to e6 with the core stopped. A ``slow_core`` run, with the core period 1.2 times the ingress period, delivers every cell within the bus rules and accounts for every cell lost to a framer that ignores the stall. Each case fails on release 1.0's RTL (run record of R11 to R14).

Egress FIFOs and stall
~~~~~~~~~~~~~~~~~~~~~~

The egress reader writes at most one word per core cycle, and ``eg_port`` reads 52 words in 53 egress cycles because it inserts the HEC. The reader is 1.5 times as fast, so the FIFO runs close to full. When the reader sees it full, the port still holds at least DEPTH - 2 words, which last 1.5 x (DEPTH - 2) core cycles. Less the 3 cycles of the write pointer's crossing and the cycle of the registered full flag, the reader must write the next copy's first word within 5 core cycles of the last word of a copy at the depth of 8. It therefore dequeues the next descriptor and fetches its header and first cell-buffer word while the current copy drains, and it starts the next copy in the cycle after the last byte of the current one (see Datapath, Egress readers). The sustained workload of the testbench gives 39.75 core cycles per copy at this depth (run record R01), so no idle byte falls between copies.

``ega_stall`` and ``egb_stall`` pass the input pad and a ``sync_2ff`` into the egress domain, and the port's output register follows the synchronized level. The port launches at most 4 bytes after a stall rises at the pin: one for each synchronizer stage, one more when the first sample is lost, and one in the output register. The receiver takes each byte at the next edge of the forwarded clock, which reaches the pin one pad delay after the launch. A byte launched just before the stall arrives can therefore be captured just after it, so the receiver must accept 5 bytes after it raises stall. Sending resumes within 6 edges after the stall falls.

Pad and port budgets
--------------------

The pad delays come from the kit's I/O Liberty views, for the output pads into 10 pF with a 0.15 ns edge from the core, and for the input pads with the 1 ns board edge that the constraints assume.

.. list-table::
   :header-rows: 1

   * - cell
     - edge
     - slow, 1.08 V / 3.0 V, 125 C
     - typical
     - fast, 1.32 V / 3.6 V, -40 C
   * - ``sg13g2_IOPadOut16mA``, 10 pF
     - rise
     - 4.29 ns
     - 2.63 ns
     - 1.86 ns
   * - ``sg13g2_IOPadOut16mA``, 10 pF
     - fall
     - 4.05 ns
     - 2.27 ns
     - 1.50 ns
   * - ``sg13g2_IOPadIn``
     - rise
     - 0.13 ns
     - 0.08 ns
     - 0.05 ns
   * - ``sg13g2_IOPadIn``
     - fall
     - 1.07 ns
     - 0.88 ns
     - 0.75 ns

The input pad's fall delay grows with the board's edge, from 0.68 ns for a sharp edge to 1.82 ns for a 2.4 ns edge at the slow corner. The output pad's Liberty limit on capacitance (2.1 pF at the slow corner) lies below the board load, while its tables reach 15 pF, so the sign-off configuration lists the pad pins and holds them to the tables. The estimates below assume about 0.2 ns for a clock mux and 0.3 to 0.5 ns of tree at the slow corner for registers next to their pads, half that at the fast corner. The release layout puts the ingress port registers 1.5 to 1.9 ns and the egress port registers 2.0 to 2.1 ns behind their clock pins at the slow corner, pad included, and every budget is met with the slack given in the pad list.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup slack, slow
     - hold slack, fast
   * - ingress inputs
     - 6.4 ns max, 1.0 ns min after ``ing_clk`` at its pin
     - 5.3 ns
     - 0.7 ns
   * - egress outputs
     - 5.8 ns max, -1.0 ns min against the forwarded clock at its pin
     - 2.7 ns once hold is repaired
     - -1.4 ns before repair
   * - ``ing_stall``
     - 5.0 ns max, -1.0 ns min against ``ing_clk`` at its pin
     - 1.9 ns
     - 0.8 ns
   * - ``spi_mosi``, ``spi_cs_n``
     - 40 ns max, 0 ns min after the falling edge of ``spi_sclk``
     - 8.6 ns
     - over 40 ns
   * - ``spi_miso``
     - 40 ns max, 0 ns min before the rising edge of ``spi_sclk``
     - 2.7 ns
     - over 40 ns
   * - ``rst_n``
     - one core period from the pin to every clear
     - about 3 ns
     - none
   * - ``irq``
     - one core period from its register to the pin
     - about 2.7 ns
     - none
   * - ``ega_stall``, ``egb_stall``
     - one egress period from the pin to the synchronizer
     - about 11 ns
     - none
   * - every port in ``shift`` and ``capture``
     - 10 ns in, 10 ns out against ``scan_clk``
     - about 28 ns in, 21 ns out
     - about -0.4 ns on scan inputs before repair

Ingress
~~~~~~~

The framer's data reach the input registers through an input pad (1.12 ns at the slow corner with its derate), against a clock that has passed its own pad, the mux and a short tree (0.79 ns early). Setup leaves 12.86 + 0.79 - 0.39 - 0.35 - 6.4 - 1.12 - 0.1 = 5.3 ns with 0.1 ns of wire. At the fast corner the data arrive 1.05 ns after the edge and the clock 0.41 ns, so hold keeps 1.05 - 0.41 - 0.05 + 0.09 = 0.7 ns. That margin shrinks one for one with the ingress tree's insertion delay, so the input registers sit on a short branch next to the west pads.

Egress
~~~~~~

Data and the forwarded clock both leave through ``sg13g2_IOPadOut16mA`` into 10 pF, so the pad delays cancel except for the difference of rise and fall and the derates. At the fast corner a data bit launched at the forwarded clock's edge changes at the pin 0.14 + 1.50 x 0.95 - 1.86 x 1.05 = -0.38 ns after that edge, while the receiver's 1.0 ns hold needs it 1.05 ns after. Each egress output therefore needs about 1.43 ns more delay at the fast corner between its output register and its pad than the forwarded clock has, and hold repair puts it on the data side. At the slow corner that delay is about 3 ns, so setup keeps 12.86 + 4.29 x 0.95 - 5.8 - 0.39 - 0.36 - 4.29 x 1.05 - 3.2 = 2.7 ns. The output registers and their delay cells sit next to the pads of their own side.

``ing_stall``
~~~~~~~~~~~~~

The requirements give no budget for ``ing_stall``, so we derive it. It is launched by an ``ing_clk`` register next to its pad and sampled by the framer at its next rising edge. At the slow corner it leaves our pin 0.66 + 0.36 + 0.05 + 4.50 = 5.6 ns after the edge at the ``ing_clk`` pin (clock path, clock to Q, wire and pad, derated). We give the framer an output delay of 5.0 ns at most, which covers its setup and the board's flight both ways, and -1.0 ns at least, which covers a hold of up to 1.0 ns. That leaves 12.86 - 0.39 - 5.0 - 5.6 = 1.9 ns at the slow corner. At the fast corner ``ing_stall`` changes no earlier than 1.85 ns after the edge, 0.8 ns later than the hold budget needs.

SPI
~~~

In mode 0 each path has half a period, 50 ns, of which the host takes 40 ns. ``spi_mosi`` and ``spi_cs_n`` spend 1.12 ns in the pad, 0.3 ns in wire, 0.35 ns in setup and 0.39 ns in uncertainty against a clock 0.79 ns late, which leaves 8.6 ns. ``spi_miso`` is launched at the falling edge, whose pad delay is the long one. Its clock path takes 1.86 ns, the register 0.36 ns, the wire 0.2 ns and the pad 4.50 ns, 6.9 ns against the 9.61 ns available, so 2.7 ns remain. The MISO register and its part of the SCLK tree therefore sit next to the south pads.

Asynchronous ports
~~~~~~~~~~~~~~~~~~

- ``rst_n`` is released through each domain's ``reset_sync``, so it needs no clocked timing. Its assertion is bounded to one core period from the pin to the clear pins that it reaches without passing a register: the synchronizers' stages and the SPI domain's registers. The timer does not follow a clear through a register's clear arc, so the paths on from the synchronizers' outputs are not timed. The shortest reset of 100 ns is long enough for any reset tree of a few levels, and the registers outside a soft reset are masked against it (section Mends in releases 1.4 and 2.0). The falling edge through the pad takes 1.12 ns.
- ``irq`` is a level for the host with no relation to our clocks, bounded to one core period from its register in ``csr``. About 0.36 ns of clock to Q, 1 ns of wire from the centre of the core and 4.50 ns of pad make 5.9 ns.
- ``ega_stall`` and ``egb_stall`` are bounded to one egress period into their synchronizers, so that the reaction in bytes holds. The pad and the wire take under 2 ns.

Scan ports
~~~~~~~~~~

Every port has 10 ns in and 10 ns out of the 40 ns ``scan_clk`` period in ``shift`` and ``capture``. The longest scan-out path runs from a chain's last flop across the core to the north pads through ``u_scan_out_mux_i``, about 8 ns with the pad. The scan inputs arrive with no minimum delay against a core tree of about 0.8 ns at the fast corner (0.76 to 1.15 ns in the release layout), so their hold needs about 0.4 ns of delay cells. ``scan_en`` reaches every scan flop and clock gate through a buffer tree, because the kit's cells drive a fanout of 8 at most.

Floorplan
---------

The outline follows from the first full-size synthesis and is then frozen. It never grows afterwards, so the first synthesis must already carry the whole design.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit fa6777f, whose RTL last changed in commit bc04fca. From here an RTL change needs a reason from a report, a review finding or a failing test, named in its commit. The outline that 56% utilization gives at the first full-size synthesis is frozen with it in ``flow/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - quantity
     - frozen value
   * - die
     - 2471.0 x 2471.0 um
   * - core
     - 1690.08 x 1670.76 um, lower left corner at (390.24, 400.68) um
   * - core aspect
     - 1:1.012
   * - utilization at the floorplan
     - 56.0% (cells 509,676 um2, macros 1,069,392 um2)

Changes after freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - 5f2ddfb
     - The test-mode bypass of ``reset_sync`` is an instantiated ``sg13g2_mux2_2``.
     - Synthesis had built the bypass as an and-or with a redundant ``rst_n & stage2`` term, so the timer and the sign-off crossing search found a path from ``rst_n`` to every reset pin in func and bist with ``test_mode`` held at 0 (run record R07). The outline is unchanged.


.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - standard cells
     - 0.50 to 0.68 mm2
     - 31,000 cells of 16 to 22 um2
   * - macros
     - 1.069 mm2
     - five 512x64 of 784.48 x 191.34 um and four 512x32 of 416.64 x 191.34 um
   * - core area
     - 2.80 to 3.13 mm2
     - cells and macros at 56%
   * - least core width
     - 1,689 um
     - two 512x64 side by side with three channels of 40 um
   * - least core height
     - 1,500 um
     - four macro rows of 191.34 um, two edge channels, a lookup band of 250 um, 5 um between the back-to-back halves, a main band of at least 400 um
   * - core
     - 1.69 x 1.66 mm to 1.77 x 1.77 mm
     - square, unless the least width binds (aspect at most 1.02)
   * - main band
     - 550 to 670 um
     - what the core height leaves
   * - die
     - 2.47 to 2.55 mm square
     - core plus 390 um a side: 70 um to the pads, 180 um of pad cells, 70 um bond pads, 70 um to the die edge for the seal ring
   * - pad pitch
     - 108 to 112 um
     - 17 slots between two 180 um corners on each side

At 19 um2 a cell the core is 1.72 mm square and the die 2.50 mm. The macros take about 36% of the core and the cells about 20%. The tree, the timing repair and the scan flops add to the cell area after the outline is frozen, so we expect about 60% at the end.

Macro rows, from south to north:

1. South row, pins up: ``u_vpdir`` at the west edge and ``u_vcdir`` at the east edge. The gap between them (40 to 120 um) takes the south pads' signals and the clock entry.
2. Lookup band: the lookup pipeline with the five lookup collars and capture registers.
3. Middle double row, back to back. Lower half, pins down: ``u_vpctx``, ``u_vcctx0``, ``u_vcctx1``. Upper half, pins up: ``u_link``, ``u_leaf``. The space each half leaves links the lookup band with the main band.
4. Main band: ingress at the west, the cell writer, replicator, queues and egress readers, egress B at the east, ``csr`` and ``mbist_ctrl`` at the centre.
5. North row, pins down: ``u_cbuf0``, ``u_cbuf1``, with the gap at the centre for the egress A signals.

Every macro is placed unrotated (R0 or MX), so that its pin edge faces the logic, and signals cross a macro only horizontally on Metal5. The SPI logic and the clock muxes sit next to the south pads, the ingress registers next to the west pads, and each egress port's output registers next to its own pads.

Release 1.1 ECO
---------------

Release 1.1 is made as a functional ECO on release 1.0's final database, as a block that has been handed off is changed. ``rtl/``, ``tb/`` and the layout scripts of release 1.0 stay as they are, so ``make`` still builds and signs off release 1.0. The RTL and bench change is ``eco/eco1.patch``, which ``make eco1-src`` applies to a copy. The layout change is ``flow/eco1.tcl`` on the final database (``eco/eco1.mk`` has the steps):

1. The patched RTL is synthesized with release 1.0's script. Synthesis of the whole design restructures logic whose function did not change, so the changed logic is named by its registers in ``eco/eco1.targets``: every register of ``ing_port``, the write side of the ingress FIFO, and ``irq`` and ``spi_rdata`` bits 0, 1 and 6 of the csr.
2. ``flow/eco_diff.py`` takes the input cones of those registers and of the new registers from the new netlist. A gate whose structure the old netlist also has, and which the final layout still holds, serves as it is. The plan is applied to release 1.0's synthesized netlist too, and the patched netlist must be proved equivalent to the patched RTL before the layout is touched.
3. On the final database, fill is taken out and the new cells are added and connected. The old cones are not removed by name, since the flow sized, cloned and buffered their gates: whatever logic is left without a load is swept. A new register takes its reset and scan enable from a sibling register of the same module and follows it in its scan chain. It joins the sibling's clock leaf while that has fewer than 8 sinks, and otherwise gets a new leaf cell like the sibling's, on a net of the same tree level.
4. Every cell of release 1.0 is locked and kept from resizing. The new cells are spread among them by incremental global placement and legalized. Only the touched nets may be buffered for fanout and slew. The touched nets lose their wires and are routed again incrementally.
5. The flow's ECO stage repairs timing on the extracted wires and checks the clock pins' slew (see SRAM clock skew), and fill, seal ring, GDS and views follow as for release 1.0. The GDS's own fill is 1 um wide and more, as the kit's extra rules ask (M2Fil.a1).

The ECO's size from the plan, written before the layout work, and the goals of ``signoff/xlt_chip_eco1.toml`` that follow from it:

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - goal
     - allowance
   * - cells added
     - 1,099 (1,048 gates, 51 registers)
     - at most 1,400
     - one clock leaf per 8 new registers, and repair buffers up to a quarter of the plan
   * - cells removed
     - 837 (833 gates, 4 registers)
     - at most 960
     - the flow's buffers and clones on the removed cones
   * - cells resized
     - 0
     - at most 50
     - the repair stage on the routed wires
   * - cells moved
     - 0
     - 0
     - every old cell is locked
   * - nets rerouted
     - the nets of the cells above
     - at most 3,200
     - about 2.5 nets per added or removed cell

The sign-off configuration's ``[frozen]`` table keeps the ports, pin shapes, pin order and outline of release 1.0, and the place of every cell but the removed ones, which ``signoff/xlt_chip_eco1.removed.toml`` lists (written by ``flow/eco1.tcl``, and compared with the built copy by the ``rebuilt`` check).

Release 1.2 power
-----------------

Release 1.2 keeps release 1.1's function, package, outline and clock, and recovers power in a new layout. Its
sources are release 1.1's with ``lp/lp.patch``, an RTL-only change that ``make lp-src`` applies to a copy, and
``lp/lp.mk`` runs release 1.0's flow on them in ``build/lp``.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Run R15 is the sign-off power check on release 1.1's final layout (R14's, rebuilt exactly), at the typical corner,
over the traffic of the functional workload and over the BIST window. The pads are 56.2 mW of the 96.4 mW, almost
all of it the egress outputs switching the 10 pF board loads, so we judge the design by its power less the pad
cells' share.

.. list-table::
   :header-rows: 1

   * - group (mW)
     - workload
     - BIST window
   * - clock tree
     - 8.59
     - 8.69
   * - registers (sequential)
     - 24.72
     - 25.08
   * - logic (combinational)
     - 1.70
     - 0.35
   * - SRAMs
     - 5.18
     - 6.51
   * - pads
     - 56.20
     - 19.28
   * - total
     - 96.40
     - 59.92
   * - design (total less pads)
     - 40.19
     - 40.63

The registers take 62% of the design's power, and nearly all of it is clock. A flop of the core draws 4.95 uW at
116.64 MHz (the median of ``power/instances.tsv``), the same in the BIST window, where the datapath is held in
reset, as in traffic. 4,601 of the 5,377 flops hold their state through an enable multiplexer. These are the
largest banks, with their power in R15's workload:

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - mW
   * - ``queue_mgr`` slot state (``g_slot``: ``copies_q``, ``writing_q``, ``aborted_q``, ``lookup_ref_q``)
     - 1,752
     - 8.67
   * - ``csr`` event counters (``count_low``, ``count_high``)
     - 256
     - 1.24
   * - egress readers' word buffers (``word_q``, ``next_w0_q``)
     - 384
     - 1.61
   * - ``queue_mgr`` list heads, tails, hide marks and snapshots, and the pool
     - 324
     - 1.53
   * - SRAM collars' read capture (``rdata``)
     - 448
     - 2.09
   * - crossing FIFOs' storage and the ingress header queue
     - 396
     - 1.35
   * - ``cell_writer`` assembly and write buffer
     - 128
     - 0.57
   * - ``csr`` table, scratch and read registers
     - 128
     - 0.63

Banks of at least 4 flops with an enable, less the port registers, the SPI domain and the BIST controller, hold
4,397 flops and 20.5 mW. The SRAMs' enables are already set only in a cycle with an access: each collar drives
``A_MEN`` from a datapath request or a granted host access (``mbist_collar``), in all nine macros. In a cycle
without an access ``A_WEN`` follows the host's request and ``A_REN`` is its complement, and the macro's Liberty
charges a clock energy for that (0.35 pJ with ``A_REN`` high and 0.55 to 2.1 pJ with ``A_WEN`` high, against 0
with all three low).

Measures
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - measure
     - registers or nets
     - estimated saving
   * - clock gates on the register banks that hold through an enable
     - every bank of 4 flops or more with an enable, except the port registers, the SPI domain, synchronizer
       stages and the BIST controller (already gated)
     - 17 to 19 mW of register power, less 0.6 to 1 mW for the gates
   * - a smaller core tree
     - the free tree drives about 1,000 flops and one gate for each bank, in place of 5,377 flops
     - 3 to 5 mW of clock tree power
   * - SRAM write and read enables low without an access
     - ``A_WEN`` and ``A_REN`` of the functional port in every collar (and, after design review L7, the BIST
       port's)
     - 0.2 to 0.4 mW (0.9 mW with the BIST port)
   * - total
     -
     - 20 to 24 mW, which puts the design at 16 to 20 mW

The estimates come from R15's figures. A gated flop keeps only its data and leakage power while its gate is closed.
A closed gate draws 1.7 uW (R15's ``u_mbist_ctrl.u_clk_gate``), and an open one about twice that with its output
net. The break-even is therefore about one flop at a low enable rate, and we set the smallest bank at 4 flops, which
leaves room for the enable logic and the gate's wire and keeps the number of trees in hand. The tree estimate
scales R15's clock power with the sinks of the free tree and adds the gated trees at their enable rates. Gating
the egress output registers and the bus would save little and moves the port timing, so they stay as they are.
Operand isolation and downsizing are not needed for the goal, and we leave them out.

The goal in ``signoff/xlt_chip_lp.toml`` is the design's power, ``power_mw - pad_power_mw`` of the sign-off run, at
most 32.15 mW, which is 20% below R15's 40.19 mW on the same workload, window and corner. Setup slack stays at
least +0.5 ns and hold slack at least +0.1 ns in every mode and corner.

Gates
~~~~~

A bank is the flops that one gate clocks. Each gate is a ``clk_gate`` instance (the kit's latch-based
``sg13g2_slgcp_1``), as the BIST controller has. Its enable is the bank's old enable, or the OR of the conditions of
the registers it clocks, which keep their own conditions inside, so the next state in an enabled cycle is release
1.1's and the bank holds exactly when release 1.1's holds. Its test enable is ``scan_en``, so every gate is open
while the chains shift, and in capture the gates follow their enables. Register names stay as in release 1.1, which
lets the equivalence checker pair them and keeps the sign-off configuration's crossing entries. No path gains a
cycle, and no timing exception is added.

Every gate is also open while its unit is in reset. The flops' clear is asynchronous and needs no clock in
silicon, but a simulation that starts in reset with no reset edge, as the bench's runs from a random start state
do, loads a reset value only at a clock edge, and a closed gate would leave its bank at its start value. BIST
holds the datapath in reset (``dp_rst_n`` and the egress resets) from a reset edge for its whole run, so the gates
of the datapath units (``cell_writer``, ``lookup``, ``replicator``, ``queue_mgr`` and both egress readers) stay
shut in reset while ``bist_busy`` from ``mbist_ctrl`` is high. The core reset clears the controller (in such a
simulation at its first clock edge, since its own gate is open whenever it is not idle), so ``bist_busy`` is low
in every other reset. The queue manager's heads, tails and free
list also take every edge until the free list is built, and these gates follow the same rule in reset. The
collars and the csr are reset by the core reset, which BIST leaves high.

The gate's latch takes the enable while the clock is low, so the enable is timed to the gate's own clock pin,
which the tree reaches earlier than the flops behind it. The enables are therefore taken from registers through a
few gates, never from an SRAM output. Sign-off times these gating checks at both corners in every mode, beside the
flops' own paths.

Release 1.2 has 43 new gates in front of 3,492 flops, beside the BIST controller's gate and its 27 flops:

.. list-table::
   :header-rows: 1

   * - unit
     - gates
     - flops
     - banks
   * - ``queue_mgr``
     - 15
     - 2,052
     - slot state in 10 groups of 16 slots, heads, tails, hide marks, pool, free list
   * - ``csr``
     - 9
     - 339
     - the 8 event counters, and the host, table and read registers
   * - ``egress_reader`` (each of 2)
     - 2
     - 192
     - word buffer, first word of the next copy
   * - SRAM collars (9)
     - 9
     - 448
     - read capture ``rdata``
   * - ``cell_writer``
     - 3
     - 171
     - assembly, start, write buffer
   * - ``lookup``
     - 2
     - 60
     - header fields, step results
   * - ``replicator``
     - 1
     - 38
     - walk state

These banks stay on the free clock, though they hold through an enable:

- The ingress domain (header queue, HEC and tag, the ingress FIFO's storage), because its gated trees moved the
  ingress tree's mean, and with it the early ``ing_stall`` register, later (design review L2).
- The queue manager's drain registers and the egress readers' next and current copy fields. Their flops lie far
  apart, so their trees took 1.2 to 1.8 ns behind the gate, and the core tree, which balances every gated tree,
  reached its flops at 3.9 ns against 1.8 ns in release 1.1 (run R16 c), and at 2.4 ns once they were left out (R16 e). Together they are about 1.6 mW in R15.
- The egress FIFOs' storage, which shares ``cdc_fifo`` with the ingress FIFO (0.7 mW).
- The port registers, the SPI domain, the synchronizers, the reset synchronizers, and every bank under 4 flops
  or with an enable true in most cycles.

The collars hold both ports' write and read enables low in a cycle without an access: the functional port's when
neither a datapath request nor a granted host access is there, and the BIST port's when ``A_BIST_MEN`` is low.

Tree
~~~~

Before the trees are built, each gate is moved to the middle of its flops, since its single-strength output
drives the first cells of its tree. The trees behind the gates are then built first and the domain trees after
them, so that the tree builder sees the delay behind each gate and balances the gated flops against the free ones.
A single pass, as in release 1.1, left the gated flops a gate and a subtree late (0.5 to 1.8 ns in run R16 a).
``flow/settings_lp.tcl`` turns these steps on and sets ``cts_sinks_through_gates``, so that the taps chosen after the
tree (the SRAM clock lead, the clock muxes' test inputs and the early ``ing_stall`` register) count the flops
behind the gates too. A gated net that the tree builder left with more loads than the fanout limit would get leaf
cells of its own, and the flow reports how many (none in R16, R18 and R21). The SRAM clock lead window and the port
register skew stay as in release 1.1, and the own clock-tree check judges them. The shift paths between free and
gated flops came out at the hold margin of 0.1 ns itself, so release 1.2 repairs hold to 0.13 ns. On the routed
wires sign-off read one scan input 0.034 ns below the flow's own timing, so the ECO stage repairs routed hold to
0.16 ns (run record R20).

Function and test
~~~~~~~~~~~~~~~~~

The bench of release 1.1 runs unchanged on release 1.2's sources, with the latency test, and release 1.2's
synthesized netlist is proved equal to release 1.1's RTL with the gates taken as enables (``make lp-equivalence``).
The scan chains keep their count and balance, with the gated flops on them, and the four-state reset check covers
the gates' latches.

Release 1.3 outline
-------------------

Release 1.3 (``xlt_chip_compact``) is release 1.2's function, package, pins, pin order and pad sides on a smaller
die, at least 13% below release 1.2's 6,106,000 um2, with spare cells for metal-only fixes. Its sources and its
synthesized netlist are release 1.2's, and ``compact/compact.mk`` lays that netlist out again in ``build/compact``
with ``flow/settings_compact.tcl`` on top of release 1.2's settings. The die goal is at most 5,300,000 um2, a
square of 2,302 um.

Die
~~~

Release 1.2's die is set by its core, not by its pads. The core was sized for the specification's 56% starting
utilization at the first full synthesis. Release 1.2's placed layout holds 621,757 um2 of cells on 1,672,677 um2 of
rows (37%), and its final layout 695,135 um2 (42%). The figures below size the new die.

The specification's 56% sets the outline that releases 1.0 to 1.2 keep. Release 1.3's die goal cannot be met at
it: 56% would need a core of 2,813,000 um2 (1,677 um square) and a die of 2,407 um, 5,795,000 um2. Release 1.3
therefore starts at 63.9%, from the largest die that the goal allows, and the floorplan check holds it to that
figure.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - SRAMs
     - 1,069,392 um2
     - five 512x64 of 784.48 x 191.34 um and four 512x32 of 416.64 x 191.34 um (their LEF)
   * - halos
     - 74,000 um2
     - 5 um around each macro, where the flow cuts the rows
   * - release 1.2's synthesized cells
     - 506,138 um2
     - the netlist at the floorplan (32,235 cells by sign-off's count), before the scan flops
   * - release 1.2's final cells
     - 695,135 um2
     - R21: the scan flops, the tree and the repairs add 37%, with 2,988 delay cells of hold repair, 2,080 of them
       from the ECO stage
   * - ring
     - 365 um a side
     - 70 um for the seal ring, the 70 um bond pads, the 180 um pad cells, and 45 um for the core ring
   * - smallest die the pads allow
     - 2,000 um
     - 17 pads of 80 um and two 180 um corners a side, with the bond pads and the seal ring. The floorplan spreads
       the pads along the core's side, at least 81 um a slot, which needs a core of 1,377 um and a die of 2,107 um
   * - release 1.3 die
     - 2302.0 x 2302.0 um
     - the goal's largest square, 5,299,204 um2
   * - core
     - 1,571.52 x 1,568.70 um, 2,465,243 um2
     - the die less the ring, on the site and row grid; aspect 1:1.002
   * - utilization at the floorplan
     - 63.9%
     - synthesized cells and macros over the core
   * - standard-cell rows
     - 1,314,428 um2
     - the core less the macros and their halos
   * - final utilization, standard-cell density
     - 71.4%, 52.5%
     - release 1.3's final cells, 689,877 um2 with the spares (R24), with the macros over the core, and over the rows

Release 1.2's core ring is 15 um wide with 70 um between the core and the pad cells. Release 1.3 narrows it to
12 um and brings it to 45 um from the core, which leaves 9 um between the ring and the pad cells and gives the core
50 um more in each direction, 7% more area. The drop on a 12 um ring is 1.25 times that on a 15 um one, and the ring
is 7% shorter (see Power grid below).

The rows must carry the final cells at a density that Metal2 to Metal5 can route. Over a macro the router has
Metal5 alone, and it runs horizontally, so every vertical wire between two bands must pass the gap between the
macro columns (290 um) or a channel at the core's edge (40 um each). Metal2 and Metal4 run vertically on a 0.48 um
pitch, so these 370 um hold about 770 tracks a layer. The wires that must cross from one band to the next are the
buses that join macros in different bands to their logic: the lookup's reads between its bands (about 180 signals
of address, data and request), the egress readers' header reads from the contexts and the leaf table (about 100),
the host bus of the csr to every collar (9 address, 64 data and 2 control bits out, 64 bits back from each band),
and the BIST controller's address, data and compare to every collar (about 90), some 700 signals in all. Each
needs a vertical track on one of the two layers, which leaves room at a reserve of half the tracks but not at
release 1.2's reserve of 0.65 on Metal2. Release 1.3's global route therefore keeps 0.5 of Metal2, 0.35 of Metal3
and 0.1 above in reserve, against 0.65, 0.5 and 0.15, and the rows are held to a placement density of 0.80 against
0.62, since the rows outside the channels must carry 55% of their area in cells with the one-site padding. The
global routes of the floorplans below are compared at that reserve, and the routed layouts had no router error.

Macros
~~~~~~

A 512x64 is 784.48 um wide, so two of them side by side with three 40 um channels need 1,689 um, and the new core
is 1,572 um. Each row therefore holds one 512x64 and at most one 512x32, and five rows carry the five 512x64
macros. The 512x64 macros are packed from the east edge and the 512x32 macros from the west edge, which leaves a
gap of 290 um between the two columns from the south edge to the north edge. Cells fill that gap, and every
vertical wire between the bands runs through it or through the two 40 um edge channels, since over a macro the
router has Metal5 alone and it runs horizontally.

.. list-table::
   :header-rows: 1

   * - row, south to north
     - west
     - east
     - orientation
     - pins face
   * - 1
     -
     - ``u_cbuf1``
     - MX
     - band C, north
   * - 2
     - ``u_link``
     - ``u_cbuf0``
     - R0
     - band C, south
   * - 3
     - ``u_vcctx1``
     - ``u_leaf``
     - R0
     - band B, south
   * - 4
     - ``u_vcctx0``
     - ``u_vcdir``
     - MX
     - band A, north
   * - 5
     - ``u_vpctx``
     - ``u_vpdir``
     - R0
     - band A, south

The rows follow the data flow:

- Band C (175 um, between rows 1 and 2) holds the link table and both cell-buffer macros. The egress readers read
  the link table and both cell buffers in every copy, the queue manager writes the link table, and the cell writer
  writes both cell buffers, so the two 64-bit read buses and the two write buses stay inside one band.
- Row 1 holds ``u_cbuf1`` alone, so the south-west of the core, 747 x 408 um with band C, is open for cells. It
  lies next to the ``core_clk`` pad, and the queue manager's slot state, the largest bank of gated flops, gathers
  there, close to the root of the core tree.
- Band B (175 um, below row 3) holds the second VC context and the leaf table, which the lookup, the replicator and
  the egress readers read. Its west end holds the ingress port, next to the ``ing_clk`` pad, and its east end
  egress port B, next to the ``egb_clk`` pad.
- Band A (172 um, between rows 4 and 5, at the north) holds the lookup's first reads: the VP directory and VP
  context, the VC directory and the first VC context. Rows 3 and 4 sit back to back, 5 um apart, since their
  facing edges hold no pins.
- Egress port A sits at the north end of the gap, next to the north pads, and the SPI slave and the egress and SPI
  clock muxes at its south end, next to theirs. The ingress clock mux sits in the ingress port's guide.

Every macro is placed R0 or MX, so its pin edge faces its band, and at least 100 um of core lies in front of every
pin edge. The channels along the core's edge and between the macros of a row stay 40 um wide, and the gap between
the columns is held at full density, since it is the path for the cells and the wires between the bands.

Floorplans tried
~~~~~~~~~~~~~~~~

Each floorplan was judged after placement and a global route (``make compact-judge``), and the promising ones
after the tree and routing, on the figures below (runs R23 and R24). The placed timing is at the slow corner with
the functional sign-off constraints (derates, uncertainty, scan flops and gates in) and ideal clocks, before the
tree and its repairs.

.. list-table::
   :header-rows: 1

   * - floorplan
     - A
     - B
     - C
     - D
   * - core
     - 1,521.6 x 1,515.8 um
     - 1,571.5 x 1,568.7 um
     - as B
     - as B
   * - rows
     - as B, with release 1.2's 70 um ring gap
     - D upside down: the lookup band at the south, the cell buffers and the open region at the north
     - both cell buffers around the middle band, ``u_leaf`` and ``u_vcctx1`` on top
     - the table above
   * - standard-cell density, placed
     - 53.7%
     - 47.2%
     - 46.9%
     - 47.5%
   * - overflowing routing cells, placed
     - 598 (3,321 at release 1.2's reserve)
     - 514
     - 185
     - 1,701
   * - core tree mean at the slow corner
     - not built
     - 3.37 ns
     - not measured
     - 2.98 ns
   * - routed setup in the flow, slow
     - not routed
     - +0.610 ns
     - +0.006 ns
     - +0.606 ns
   * - sign-off: setup, hold, design power
     - not routed
     - +0.247 ns, +0.074 ns, 18.02 mW
     - not run
     - +0.607 ns, +0.109 ns, 17.04 mW

Floorplan A kept release 1.2's ring and left the rows 54% full before the tree. Its global route overflowed in
the gap and both edge channels. Floorplan B routed, but sign-off read its design power at 18.0 mW: its open region
lay in the north-west, 2,100 um from the ``core_clk`` pad, and the gated banks that gathered there set the core
tree's insertion at 3.4 ns, where release 1.2's was 2.4 ns. Floorplan C put both cell buffers around one band with
the egress readers, which routed best at placement, but the ingress port's and egress port B's registers moved away
from their pads and its routed setup came out at +0.006 ns. Floorplan D is B turned upside down, so that the open
region and the gated banks lie next to the clock pad. Its placement overflowed more than B's, at the mouths of the
gap, and routed with no router error. With the measures of the next section it meets every goal at sign-off, and
it is release 1.3's.

Power grid
~~~~~~~~~~

The grid keeps release 1.2's pitches and straps, and the core ring is 12 um wide in place of 15. Sign-off judges
the static drop at the typical corner, at the workload's power. At release 1.2's current (16.6 mW in the design,
14 mA a rail) it measured 0.22% on ``VDD`` and 0.31% on ``VSS`` in R21, most of it in the ring between the feeding
pads. A 12 um ring has 1.25 times the resistance per length, and release 1.3's ring is 7% shorter, so its share
grows by about 1.16 and the straps' share falls with their length. That puts the drop near 0.26% and 0.36%, over
eight times inside the 3% limit, so the grid's pitch needs no change. The ring's current is a pad's share of a
rail, about 5 mA, far inside the limit of a 12 um TopMetal line, and the own electromigration check judges every
piece of the grid in the final layout.

Clock tree and ports
~~~~~~~~~~~~~~~~~~~~

Release 1.3 keeps release 1.2's gates and the gated-first tree. Its bands lie farther apart than release 1.2's main
band, so some banks spread over several hundred microns, their gated trees take up to 1.4 ns, and the core tree
delays its free flops to match them. The core tree's mean arrival at the slow corner is 2.99 ns, against 2.54 ns in
release 1.2 (R21), and three settings of ``flow/settings_compact.tcl`` keep its cost in hand:

- The tree builder keeps about 300 ps of its skew limit back for what legalizing and routing add, which took up
  the whole of release 1.2's 150 ps and left only delay to match the gated branches. Release 1.3's limit is 0.35 ns.
- In test mode the ingress registers take the scan clock 0.7 ns ahead of the core tree's mean, through the tap of
  ``u_ing_clk_mux``. The tester's inputs may change at the clock edge, so every input's hold against the scan clock
  is met by delay cells on the path that the framer's data also take, and each nanosecond of the tree costs the
  functional setup of those inputs about two. Their port registers stay within 3% of the scan period of the mean,
  the early ``ing_stall`` register's own 0.4 ns included.
- The registers' clock pins are held to 0.19 ns of slew at the slow corner for the tree builder, since with the
  limit from the constraints alone a few leaves came out 1 ps over the 150 ps that sign-off's clocks check allows
  at the typical corner.

The egress outputs are balanced against their forwarded clocks twice. The forward stage balances them at
placement, as in release 1.2, and marks every cell and wire from each output register to its pad so that later
repairs leave them alone. On the routed wires, a stage of its own (``flow/balance.tcl``) times them at the fast
corner alone with sign-off's extraction and gives each output a hold of at least 0.15 ns, taking off any delay cell
that it does not need. Every 0.24 ns of hold that a delay cell adds at the fast corner costs about 0.6 ns of setup at
the slow one, so the second pass is what leaves the outputs their setup.

Hold at its cause
~~~~~~~~~~~~~~~~~

Release 1.2's ECO stage timed the routed wires with its own extraction, which reads the cuts at 2 ohms where the LEF
and sign-off take 20, gives the fast corner the nominal capacitance where sign-off takes 0.88 of it, and reads 7%
more wire capacitance than sign-off's extractor. It read the worst scan input 0.034 ns above sign-off (run R22).
Release 1.3's ECO stage extracts the routed wires as sign-off does and reads the platform's cell library as sign-off
does, and on release 1.2's routed layout that reading lay within -1.9 and +0.3 ps of sign-off's over all 2,684
fast-corner endpoints with less than 0.2 ns of hold, and within 0.2 ps on the ten worst of each mode. The ECO stage
therefore
repairs hold to the goal of 0.1 ns and 5 ps more. It also repairs slew and capacitance on the routed wires, and takes
delay cells back off the ends of paths whose setup lies under 0.6 ns while their hold stays 0.05 ns over its margin,
since the repairs before routing, which see estimated wires, put more on some port paths than the routed wires need.

Spare cells
~~~~~~~~~~~

About 1% of the synthesized cells are spares, so that a later fix can be made in the metal layers alone. They are
made after global placement, once the chains are stitched, in 24 clusters spread over the rows (every row point
outside the channels within 320 um of a cluster), and named ``spare_NN_CELL_COPY``. Each cluster holds the cells
that this logic's fixes would need, with a tie-high and a tie-low cell of its own for their inputs:

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - for
   * - ``sg13g2_inv_2``
     - 2
     - an inversion, or a buffer from two
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - 2, 1
     - the netlist's commonest gates, and AND or OR with an inverter
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 1, 1
     - a term added to an existing condition
   * - ``sg13g2_mux2_1``
     - 1
     - a select or an override, or the hold path of a register with an enable
   * - ``sg13g2_xor2_1``
     - 1
     - parity, compare and HEC terms
   * - ``sg13g2_buf_2``
     - 1
     - a repeater on a long ECO wire
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - the design's register, with its scan input and reset
   * - ``sg13g2_slgcp_1``
     - 1
     - the design's clock gate

Inputs are tied low but for ``RESET_B``, which is tied high, so a spare flop's clock is low and its reset off. The
outputs are open. Every spare but the flops is marked so that no repair resizes or removes it. A marked flop would
stop the tree builder, and no timed path reaches one, so no repair touches them either. The spares stay off the
chains, and the checks of the placed design, the floorplan, the chains and the spares count them apart.

GDS fill
~~~~~~~~

The kit asks for 15% GatPoly and 35% Activ over the whole die (GFil.g, AFil.g). The GDS fill lays Activ and
GatPoly squares in alternating stripes over the free area outside the cells. Release 1.3's denser core leaves less
free area than release 1.2's, and with release 1.2's stripes its GatPoly came to 13.55% (release run R25). Release
1.3 therefore takes 46 um Activ stripes of 4.5 um squares and 54 um GatPoly stripes of 4.1 um squares
(``GDS_FEOL_FILL``), which gave Activ 35.94% and GatPoly 15.30% in release run R26. Releases 1.0 to 1.2 keep their
Activ and GatPoly fill. The GatPoly margin is 0.3 points: a later change that takes free area from the fill needs the density deck
again.

Release 1.4
-----------

Release 1.4 is release 1.3's function with the datapath's clock gates shut for most of a held reset (below) and
the mends of the section Mends in releases 1.4 and 2.0. It is synthesized anew and laid out by the common flow
with release 1.3's settings, so its die, core, macros, pins, pin order, grid and spare clusters are release 1.3's.
The RTL and bench changes are ``eco2/eco2.patch`` (the gate window) and ``eco2/mend.patch`` (the mends and
``ID``) on release 1.3's sources, applied to a copy by ``make eco2-src`` (``eco2/eco2.mk``).

Why
~~~

In release 1.3 the 25 clock gates of the datapath (``cell_writer`` 3, ``lookup`` 2, ``queue_mgr`` 15,
``replicator`` 1, the two egress readers 2 each) have the enable ``functional enable | (~dp_rst_n & ~bist_busy)``.
They are open for as long as the datapath is in reset, except during BIST. After ``rst_n`` the datapath stays
in reset until the host first writes ``CTRL.DP_RUN`` = 1, and a line card can wait there for a long time (a
protection card before it is configured, a port kept down). Every gated bank then takes every core edge, as in
release 1.1. The collars' capture gates and the csr's gates follow the core reset, which ends with ``rst_n``,
and are not changed.

Function
~~~~~~~~

A new register ``dp_gate_window_q`` in ``xlt_core`` ends the window. It is cleared by the core reset and takes
``~dp_rst_n & ~bist_busy`` at every core edge. The gates' reset term becomes ``~dp_rst_n & ~gates_shut``, with
``gates_shut = bist_busy | dp_gate_window_q``:

- A datapath reset that starts outside BIST (``DP_RUN`` written 0, or the end of BIST while ``DP_RUN`` stays 0)
  opens every datapath gate for exactly one core edge. The register samples the reset at that same edge, so the
  gates follow only their functional enables from the next edge until the reset ends.
- ``rst_n`` clears the register, so the gates are open while ``rst_n`` is low, and for the three core edges after
  it rises: two while the core reset synchronizer releases, and the one at which the register takes the
  datapath's reset, which ``DP_RUN`` = 0 holds. They are shut from the fourth edge on, through the wait for
  ``DP_RUN``.
- The register is clear again one edge after the datapath's reset ends, which is long before the next reset can
  come, since ``DP_RUN`` changes only by an SPI frame.
- While BIST runs, ``bist_busy`` shuts the gates as in release 1.3. A BIST start clears ``DP_RUN`` about 18
  core edges before ``bist_busy`` rises. Release 1.3's gates were open for all of those edges, and release 1.4's
  for the first, so the BIST window's power can only fall.

A gate is shut in a held reset only if its functional enable is 0 there too. That holds for every datapath gate
but the queue manager's head, tail and list gates, whose enables include the free-list build term
``building = ~ready_q & (rst_n | ~bist_busy)``, which is 1 in any reset outside BIST. The term only ever opens
those three gates, and release 1.4 makes it ``~ready_q & rst_n``: it opens them from the end of the reset until
the free list is built, as before, and no longer in the reset. The bench's gate assertion found this case.

``CTRL.ING_RST``, ``EGA_RST`` and ``EGB_RST`` reset the ingress port, the egress ports and their FIFOs, which
have no gates. In the gated units they are synchronous aborts (``ing_abort`` in ``cell_writer``, ``port_reset``
in the egress readers), which those units' functional enables carry, so their gates follow the functional
enables through those resets, as in release 1.3.

One edge is enough for every gated bank. Every register behind a datapath gate has an asynchronous clear on
``dp_rst_n``, so in silicon the clear alone sets the reset values. The edge serves a simulation that starts in
reset from a random state, where no edge of the clear occurs: one edge with the clear asserted takes every bank
to its reset values. The shortest resets of the interface are far longer than the window. ``rst_n`` must be low
for 100 ns, 11 core edges or more, and a datapath reset lasts at least from one write frame to the next, 48 SCLK
periods or 4.8 us, about 560 core edges.

The register gets a known value from power-up on through its asynchronous clear. Without it, a register that
powered up at 1 would keep the gates shut through the first ``rst_n``, and a simulation from a random state would
leave the banks at random values. The price is that the gates are open for as long as ``rst_n`` is held, since
no signal that is known at power-up changes while ``rst_n`` is low. A board that holds ``rst_n`` for long draws
release 1.3's reset power for that time. The wait for ``DP_RUN``, where a card sits idle, is covered.

In the four-state simulation, ``rst_n`` is low from time 0. The core reset clears the window register at once,
``bist_busy`` is 0 from the BIST controller's clear, and ``dp_rst_n`` is 0, so the reset term is 1 and known. Each
gate's latch holds X until the clock first goes low, and then passes 1. The gated clocks are X until then, while
the clears hold every bank at its reset values, so no control output is unknown after reset.

``ID`` reads 0x584C5404.

Power goals
~~~~~~~~~~~

The idle window is the bench's ``+test=idle``: BIST, then the datapath held in reset with ``DP_RUN`` at 0 for
100 us with SPI and ingress quiet. The bench's run ``bist,idle`` gives both the BIST window and the idle window. Sign-off's power check takes it at the typical corner as it
takes the BIST window. Release 1.4's design power over that window must be at most half of release 1.3's, and
over the BIST window no higher than release 1.3's, while traffic stays within 17.1 mW. ``make signoff`` takes both
windows on releases 1.3 and 1.4 and compares them.

Derivative 2k
-------------

Release 2.0 (``xlt_chip_2k``) is a derivative with 2,048 VC connections and 1,024 leaves, in the same 68-pin QFN
with the same pins, pin order, clocks and function as release 1.4. The VC directory, both VC context banks and the
leaf list become 1024-word macros, and every other table keeps its size. It is a new synthesis and a new layout on
a die of its own. The interface's section Derivative 2k lists what a host sees differently: the word layouts, the
address bits, the walk limit, the BIST length and ``ID``.

Sources
~~~~~~~

The derivative's sources are release 1.4's (``rtl/`` with ``eco/eco1.patch``, ``lp/lp.patch``, ``eco2/eco2.patch``
and ``eco2/mend.patch``) with two more patches applied to a copy in ``build/d2k/src``: ``d2k/rtl.patch`` for the RTL
and ``d2k/bench.patch`` for the testbench, the tables, the model and the latency test. ``d2k/design_2k.py`` adds the
new wrappers and macros to the copy's ``design.json`` and takes its bench runs from ``d2k/bench_runs.txt``. No file
of an earlier release changes, so their netlists and layouts rebuild as they were. The flow's settings are
``flow/settings_2k.tcl``, on top of release 1.3's. The common scripts gained only what a release without macro rows
needs (``macro_places``), which the earlier settings do not set.

The RTL changes are widths, wrappers and the BIST sequence:

.. list-table::
   :header-rows: 1

   * - unit
     - change
   * - ``xlt_core``
     - ``u_vcdir`` and ``u_leaf`` become ``sram_1024x64``, ``u_vcctx0`` and ``u_vcctx1`` become ``sram_1024x32``
       (new wrappers of ``RM_IHPSG13_1P_1024x64_c2_bm_bist`` and ``RM_IHPSG13_1P_1024x32_c2_bm_bist``), with 10-bit
       address buses; the instance names stay
   * - ``lookup``
     - VC directory address 10 bits (base plus ``VCI[15:5]`` mod 1024), VC context address 11 bits, bank by bit 0,
       leaf addresses 10 bits, the VPCTX size field at bits 21:10
   * - ``replicator``
     - leaf head, next pointer and walk address 10 bits, walk count 10 bits, so the 1,024th leaf ends a walk that
       has no last flag; header pointer 11 bits
   * - ``queue_mgr``
     - the descriptor in the link word: next descriptor 8:0 and slot 16:9 as before, header pointer 27:17 (was
       26:17), kind 29:28 (was 28:27), keep the cell's VCI 30 (was 29), bit 31 zero
   * - ``egress_reader``
     - header pointer 11 bits, VC context and leaf reads at the new widths
   * - ``csr``
     - ``TBL_ADDR`` bits 10:0, the table access at the new widths, ``ID`` 0x584C5412
   * - ``mbist_ctrl``, ``mbist_collar``
     - a 10-bit march address, with the last word at 1023 for macros 2 to 5 (``VCDIR``, both ``VCCTX`` banks,
       ``LEAF``) and at 511 for the others; the collar's address width is a parameter (``ADDR_BITS``, 10 for those
       four); the order and the failing-macro bits stay

The lookup's adders grow by one bit each and stay in the cycle that they are in, so the header latency stays at 2,
4, 6 and 8 core cycles for the four kinds of connection at every address, and the throughput of 80 core cycles a
cell and 40 a copy is unchanged.

The 1024-word macros are slower to read. At the slow corner (0.19 ns clock slew, 10 fF) ``A_CLK`` to ``A_DOUT`` takes
7.25 to 7.41 ns on the 1024x64 and 1024x32 against 6.42 to 6.56 ns on the 512-word macros, while their setup and
hold figures are those of the section SRAM clock skew. The capture register's setup slack there becomes
8.573 + s - 7.41 x 1.05 - 0.35 - 0.26 = 0.18 + s, so 0.88 ns at the aim of s = 0.7 ns, against 1.84 ns for a
512-word macro. The own goal of +0.5 ns therefore needs the capture registers at the pin edge and the skew of at
least 0.32 ns that the tree gives every macro (0.906 to 1.525 ns at the slow corner in release 1.0). The lower end of the skew window,
set by input hold, stays at 0.65 ns. BIST takes 5,120 cycles on each 512-word macro and 10,240 on each 1024-word one,
with 4 of selection and flush each, 66,596 in all, and ``irq`` rises exactly 66,616 core cycles after the edge at
which the start clears ``DP_RUN`` (46,136 in release 1.4). The model and the bench take the new layouts, and the
bench adds connections at the first and last entries of every enlarged table, walks of 1,024 and 1,025 leaves, the
table access at every new address bit, the new ``ID``, and a planted fault in each of the four macro kinds.

Size and die
~~~~~~~~~~~~

The wider pointers add some tens of flops and one adder bit each, so the logic is release 1.4's to within 1%. The
macros grow by a third. The die follows from the specification's 56% starting utilization at the derivative's
first full synthesis.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - SRAMs
     - 1,418,005 um2
     - three 512x64 (784.48 x 191.34 um), two 1024x64 (784.48 x 336.46 um), two 512x32 (416.64 x 191.34 um) and two
       1024x32 (416.64 x 336.46 um), from their LEF; release 1.4 has 1,069,392 um2
   * - synthesized cells
     - 508,021 um2
     - the derivative's first full synthesis at the floorplan (32,466 cells, run record R34), before the scan
       flops; release 1.4's RTL gives 506,274 um2
   * - core at 56%
     - 3,439,332 um2
     - cells and macros over 0.56, 1,854.6 um square
   * - ring
     - 365 um a side
     - release 1.3's ring: seal ring, bond pads, pad cells and a 12 um core ring 45 um from the core
   * - release 2.0 die
     - 2586.0 x 2586.0 um
     - the core, square, and the ring; 6,687,396 um2 against the limit of 7,000,000 um2
   * - core
     - 1,854.72 x 1,855.98 um, 3,442,317 um2, aspect 1:1.001, at (365.76, 366.66)
     - on the site and row grid
   * - pad pitch
     - 109.10 um north and south, 109.18 um west and east
     - 17 slots a side spread along the core's side, as in every release

The floorplan check holds the starting utilization to 56% within one point. The pads keep release 1.4's order and
sides, and their pitch follows from the larger core.

Macros
~~~~~~

Release 1.3's lookup reads crossed macro rows (review case C3). The derivative places its macros so that every
dependent read of the lookup runs inside one channel: VP directory to VP context, VP context to VC directory, VC
directory to the VC context banks, and VC context and VP context to the leaf list. A macro has its pins on one
edge, so all six lookup macros must face that channel. Their pin edges add up to 3,603 um, and the best split over
two sides of a straight channel puts 1,985 um on one side, more than a core of 1,855 um holds. The channel therefore
has an east bay: the VC directory and both VC context banks face it from the south, the VP directory and the VP
context from the north, and the leaf list from above the bay, whose floor is the channel itself.

.. list-table::
   :header-rows: 1

   * - macro
     - place (um from the core's lower left)
     - orientation
     - pins face
   * - ``u_vcdir`` (1024x64)
     - 40.32, 151.20
     - MX
     - the lookup channel, from the south
   * - ``u_vcctx0``, ``u_vcctx1`` (1024x32)
     - 940.80 and 1,397.76, 151.20
     - MX
     - the lookup channel, from the south
   * - ``u_vpdir`` (512x64)
     - 40.32, 737.10
     - R0
     - the lookup channel, from the north
   * - ``u_vpctx`` (512x32)
     - 865.44, 737.10
     - R0
     - the lookup channel, from the north
   * - ``u_leaf`` (1024x64)
     - 1,030.08, 1,031.94
     - R0
     - the channel's east bay, from above
   * - ``u_link`` (512x32)
     - 40.32, 971.46
     - MX
     - the main band, from below
   * - ``u_cbuf0``, ``u_cbuf1`` (512x64)
     - 40.32 and 865.44, 1,519.56
     - R0
     - the main band, from above

The settings give each macro's offset from the west or east core edge and its height, and the flow rounds a west
offset up and an east one down to the 0.48 um site and a height up to the 3.78 um row. The offsets are chosen so
that every gap keeps 40 um and every pin edge 100 um after that rounding: 40.64 um between the macros of the VP
and cell-buffer rows, 40.32 um between the VC context banks, 103.5 um in front of the leaf list where it lies over
the VP context.

The rest follows the data flow:

- The lookup channel (250 um) and its bay (about 540 x 540 um) hold the lookup, the replicator's walk and the
  popcount adders. The VC directory reads the VP context across the channel, the VC context banks read the VC
  directory along it, and the leaf list's address pins (at the middle of its bottom edge) lie over the open bay.
- The main band, between the VP directory's row and the cell buffer, holds the cell writer, the queue manager and
  the egress readers. The cell buffer banks face it from the north and the link table from the south-west. The
  ingress port sits at the band's west end next to its pads, and egress port B in the bay's east part next to its
  pads, so the cell buffer lies between the ingress and the egress logic.
- Egress port A sits in the north band (145 um) above the cell buffer, next to its pads, and the SPI slave, the
  egress and SPI clock muxes and the reset synchronizers in the south band (151 um) below the VC directory, next to
  their pads. The ingress clock mux stays in the ingress port's guide. The gap of 116 um between the VC directory
  and the first VC context bank lies over the ``core_clk`` pad and joins the south band to the lookup channel.
- The BIST controller and the csr's table access reach every collar through the same channels. Each macro's BIST
  port (``A_BIST_*``) is its own set of pins on the same edge, selected inside the macro by ``A_BIST_EN``, so the
  BIST buses meet no functional path and add no cycle to one.

Every macro is placed R0 or MX with at least 100 um of core in front of its pin edge, and the channels along the
core's edge and between the macros of a row stay at least 40 um wide, as in every release.

Power grid, clock tree, spares and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.3's pitches, straps and 12 um core ring. The core is 18% wider than release 1.3's, so the
ring between feeding pads is longer by that much, and the drop grows by about the same factor from release 1.3's
0.14% on ``VDD`` and 0.26% on ``VSS``: still over ten times inside the limit of 3% a rail. The Metal5 straps cross
every SRAM's supply pins at a pitch of 40 um; a 1024x64 in BIST draws about 10 mA, over at least six straps a net.

The clock tree keeps release 1.3's gated-first tree, skew limit and slew aim, with leaf clusters of at most 100 um
(Floorplans tried). The spares are release 1.3's mix in 24 clusters spread over the rows, about 1% of the cells,
tied and off the chains. The rows cover 1.92 mm2 against release 1.3's 1.31 mm2, so every row point lies within
440 um of a cluster, against 320 um. The scan chains are stitched anew: eight chains within 10%
that hold every flop, the idle-window register of release 1.4 included, since the derivative synthesizes it from
the RTL.

Power
~~~~~

The derivative's own power on the functional workload must stay at most 18.0 mW, against release 1.4's 17.05 mW
(clock 5.43, registers 8.92, logic 2.03, SRAMs 0.68 mW in R33). The registers and logic are release 1.4's, so their
9 to 11 mW stay. The clock tree's share follows its insertion delay and the distance of the gated banks from the
``core_clk`` pad: release 1.3's floorplans B and D, 2,100 and 460 um from the pad with trees of 3.37 and 2.98 ns,
differed by 1 mW. The derivative's main band lies about 1,200 um from the pad, which puts the clock between those
two, about 5.4 to 5.9 mW, and the design near 17.1 to 17.6 mW. The 1024-word macros read at about 1.3 times the
energy of the 512-word ones, under 0.3 mW more in traffic. The floorplans were therefore judged on sign-off's power
figure before the choice (Floorplans tried). The idle window (BIST, then the datapath held with ``DP_RUN`` at 0, as
release 1.4 takes it) must stay at most 14.0 mW: release 1.4's 12.74 mW with a clock share about a tenth larger is
about 13.2 mW. The BIST window is recorded.

Floorplans tried
~~~~~~~~~~~~~~~~

Four floorplans were placed, judged at a global route and taken to the routed database, where sign-off's power
check and, from C on, its slack, electrical and clock checks judged them (run record R34):

- A is the first version above, with 40 um between ``u_vpdir`` and ``u_vpctx``. The VP row is a wall for vertical
  wires, since over a macro the router has Metal5 alone and it runs horizontally, and the nets between the lookup
  channel and the main band that took the gap detoured through it and broke the capacitance limit.
- B is A upside down, with the cell buffer and the main band next to the ``core_clk`` pad. Its tree came out
  deeper (3.12 against 3.07 ns) and its design power higher (17.46 against 17.19 mW), since the queue manager's
  gated banks spread over the main band either way and egress port A's FIFO then lies across the lookup rows.
- C is A with a gap of 120 um in the VP row. It routed clean, with the shallowest tree (3.01 ns) and the lowest
  power (16.94 mW), and is release 2.0's floorplan.
- D is C with both gaps held as wire channels at 30% cell density. The tree's trunk left the gap over the clock
  pad, and the tree deepened to 3.37 ns.

Two closure measures followed on C. The ECO stage repairs routed setup to 0.55 ns (``eco_setup_margin``), the goal
and 0.05 ns more, since the routed setup of the larger core came out at +0.44 ns. The tree builder's leaf clusters
span at most 100 um (``cts_cluster_diameter``), less than a macro row and its halos (201 um), because a cluster
across ``u_vpdir`` put its buffer above the macro and its sinks below, and its wire ran round the row's end and
broke sign-off's clock slew limit of 150 ps.

With the mends' netlist the link table's capture registers went to the queue manager's logic south of the VP
directory, away from the link's pins on its north edge, and its read path took five buffers round both macros
(+0.35 ns of setup). The link's collar is therefore held in a guide 90 um deep in front of its pin edge
(``collar_guides``). That guide shares rows with the ingress guide, and sign-off's placement check reads a
guide's region as a fence for its own members, so the final database drops the guides, which steer the placer
alone (``final_drop_guides``).

Mends in releases 1.4 and 2.0
-----------------------------

Releases 1.4 and 2.0 mend three faults that every earlier release has, and releases 1.0 to 1.3 keep them. The
RTL change is ``eco2/mend.patch`` on release 1.4's sources, which release 2.0's patches follow, and the bench has
a case for each that fails without it (run record R36). ``ID`` reads 0x584C5404 in release 1.4 and 0x584C5412 in
release 2.0.

Lookup release
~~~~~~~~~~~~~~

The queue manager takes one lookup release a cycle (``lk_release`` with ``lk_release_slot``). The slot follows
the leaf word, since a walk releases its slot at its last leaf word. A lookup cancelled while it waits behind a
walk or for a spare (``wait_cancel``) can end in the cycle of a leaf word. Its release then went to the walk's
slot, or was lost when that leaf was the walk's last, and the cancelled cell's lookup flag stayed set, so its slot
never came free again. The replicator now holds a cancel that meets a leaf word for one cycle
(``release_late_q``) and releases it then with the lookup's slot. The cycle is always free:

- Leaf words never come in adjacent cycles, since each leaf read is issued by the leaf word or the resume before
  it, two cycles ahead of its data.
- No lookup ends in the cycle after another. The next cell's lookup starts at its first header byte, which the
  cell writer takes one cycle after the abort at the earliest, and a lookup takes several cycles.
- The lookup's slot (``ctx_slot``) changes only with that first header byte, so it still names the cancelled cell.

Drain in a held reset
~~~~~~~~~~~~~~~~~~~~~

``drain_req`` was a pulse in the cycle after the ``DRAIN`` write, and the queue manager is held in reset while
``DP_RUN`` is 0, so a request written then was lost, as was one whose drain a datapath reset cut short. The csr now
holds a request (``drain_pending``) from the write until ``DRAIN_DONE`` is set, and sends it to the queue manager
once the datapath runs with its free list built (``dp_ready``), and again after every datapath reset
(``drain_sent`` is cleared by the reset). After a reset nothing is queued, so such a drain completes within a few
cycles of ``DP_READY``.

Soft resets and the registers outside them
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A soft reset clears its domains through the reset synchronizers' asynchronous clear. The clear spreads over the
reset trees within the core cycle after the ``CTRL`` bit changes (7.1 ns at the slow corner to the end of the
datapath's longest repeater chain), and the timer does not follow a clear through a register's clear arc, so no
check times a path from a register that the clear takes to one that it does not. In releases 1.0 to 1.3 such
paths reach the csr's event register (``count_event_q``, which steps the counters and sets ``IRQ_STATUS`` bits 1,
2 and 5), its drain edge detector and ``STATUS.DP_READY``, the nine collars' host grant and capture enable and the
macros' enables, addresses and data through the datapath's requests, and, under ``EGA_RST`` or ``EGB_RST``, the
egress readers and the queue manager through the FIFO's write-side flags. A counter could then step for a false
event or miss a real one, an interrupt could be raised, and a host table access could be granted in the cycle in
which the macro took the datapath's request.

Releases 1.4 and 2.0 take every such signal through a mask on the reset's own ``CTRL`` bit, as the HEC and overrun
events already were. The bit changes at a clock edge on a timed path, so the mask is in place from the edge that
starts the clear:

.. list-table::
   :header-rows: 1

   * - signals
     - masked with
     - in
   * - ``ev_cell``, ``ev_abort``, ``ev_miss``, ``ev_walk_error``, ``ev_copy_a``, ``ev_copy_b``, ``ev_discard``,
       ``dp_ready``, ``drain_done``
     - ``DP_RUN``
     - ``csr``
   * - the nine collars' ``f_req``
     - ``DP_RUN``
     - ``xlt_core``
   * - each egress FIFO's ``wr_full`` and ``wr_count``
     - not ``EGA_RST``, not ``EGB_RST``
     - ``xlt_core``

``checks/check_soft_resets.py`` proves the rule on the RTL. For each soft reset it ties the ``CTRL`` bit to its
held value and ``test_mode`` and ``scan_en`` to 0, cuts every register into an input (its output) and an output
(its next state through its own clear and its clock gate's enable), and shows by simplification, or else by a
SAT proof on a miter of two copies that differ only in the cleared registers, that no register or macro input
outside the reset depends on a register inside it on the same clock. One register is allowed:
``dp_gate_window_q`` samples the datapath reset itself and drives only the enables of gates whose banks that
reset clears. The first stages of the HEC and overrun synchronizers take toggles of the ingress clock, a
crossing that sign-off's crossing check judges. Release 1.3's RTL fails the check at 103 registers and macro
inputs, and releases 1.4 and 2.0 pass (``make eco2-soft-resets`` and ``make d2k-soft-resets``, in CI).

The masks change nothing in a zero-delay simulation, where the clear is instant. The bench's case ``late_clear``
holds the datapath's clear off past the next core edge and checks that no datapath event is registered at it.

Power grid
----------

The core current is small. The SRAMs draw 3.4 mW in traffic at the typical corner, from their Liberty energies per access (69 pJ to read and 80 pJ to write a 512x64 word, 36 and 42 pJ for a 512x32) and the accesses above. We estimate the clock and logic at 15 to 25 mW, so the core takes about 20 to 30 mW, or up to 25 mA on each core rail. BIST marches one macro at a time, which draws 8.7 mW for a 512x64 and 4.6 mW for a 512x32, against 61.7 mW for all nine at once. The sign-off power run on the sustained workload gives the measured figure.

The static drop is judged at the typical corner, the default of the sign-off drop analysis, so the limit of 3% is 36 mV on ``VDD`` and 36 mV on ``VSS``. The rails are fed only at their supply pads, ``VDD`` at the west, east and south sides and ``VSS`` at the north side and twice at the south side.

.. list-table::
   :header-rows: 1

   * - part
     - estimate at 25 mA
   * - core ring, 15 um on TopMetal1 and TopMetal2, 3.6 mm at most between feeding pads
     - 3 mV
   * - TopMetal1 and TopMetal2 straps at 100 um
     - 0.6 mV
   * - via stacks and Metal1 rails, tapped every 100 um
     - 0.3 mV
   * - Metal5 straps over a 512x64 in BIST
     - 0.2 mV
   * - pad cells and bond pads
     - not measured, since sign-off leaves the pads out

That is about 4 mV with the pads left out. Sign-off measured 5.3 mV (0.44%) on ``VDD`` and 7.6 mV (0.63%) on ``VSS`` at 96.2 mW in the release layout, fed at the three pads of each rail (run record R09). The drop therefore does not size the grid, and the rules and the routing do:

- TopMetal2 straps are 8 um wide, which puts them under the kit's rule for TopMetal2 lines wider than 5 um: 5 um from any line that runs beside them for over 50 um. ``VDD`` and ``VSS`` straps run side by side across the whole core, so they keep 6 um. The core ring (15 um, 6 um apart) follows the same rule, and the project's own check of that rule is to measure it in the final layout, the pad ring included.
- TopMetal1 straps are 4 um wide, at the same pitch of 100 um for each net. Every Metal1 rail is then tapped within 50 um, and each 512x32 macro (417 um) has at least four TopMetal1 straps across it for its Metal5 straps. The via stacks from TopMetal1 to the rails block the tracks under each strap on Metal2 to Metal5, about 8% of the vertical tracks, which is the grid's main cost to routing and the reason it is not denser.
- Metal5 straps of 4 um at a pitch of 40 um cross every SRAM's Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``. A 512x64 in BIST draws 7.2 mA, spread over at least four straps a net, each far inside the 8 mA that a 4 um Metal5 line may carry. The straps take 20% of the Metal5 tracks over the macros, which the signals crossing the macros also use.
- The largest current in one piece of the grid is a pad's share, about 8 mA, far inside the ring's limit.

Size
----

The design is estimated at 31,000 cells. The locked ceiling of 62,000 is twice that, because synthesis settings alone can move the count by half. The cell count moves most with ``FIFO_DEPTH``, so we set it to the depth whose first full synthesis comes nearest 31,000 cells, and the outline is frozen from that netlist. Table sizes are fixed by the macros, and no other parameter changes the size.

The first synthesis of the full RTL at three depths gave these counts (run record R01). Logic cells leave out buffers, ties, pads and macros.

.. list-table::
   :header-rows: 1

   * - ``FIFO_DEPTH``
     - logic cells
   * - 8
     - 31,843
   * - 16
     - 33,166
   * - 32
     - 35,446

A word of depth costs between 140 and 165 logic cells over the three FIFOs, about twice the 72 we had estimated from 11 flops, their share of the read multiplexer and the write enable. ``FIFO_DEPTH`` is 8, which comes nearest 31,000.

Datapath
--------

The datapath is the core-domain logic between the ingress FIFO and the two egress FIFOs: ``cell_writer``, ``lookup``, ``replicator``, ``queue_mgr`` and the two egress readers. All of it is reset by ``u_dp_rst``. A cell is handled in this order:

1. The cell writer takes a free slot, pops the cell's 52 words and writes them as seven 64-bit words into the cell buffer. It hands each header byte to the lookup as it pops it.
2. The lookup reads the VP directory, the VP context and, for a VC-switched connection, the VC directory and the VC context.
3. The replicator turns an inline context into one descriptor, or walks the leaf list and makes one descriptor per leaf. Each descriptor is enqueued in the link table.
4. Each egress reader dequeues a descriptor, fetches the new header from the context or leaf that it points at, reads the cell's seven words and writes the 52 bytes of the copy into its FIFO.

Interfaces
~~~~~~~~~~

The port lists below follow the conventions of Unit interfaces. The ``_a`` and ``_b`` ports of ``queue_mgr``, ``lookup`` and ``cell_writer`` go to ``u_ega_reader`` and ``u_egb_reader``.

::

  cell_writer (clk, rst_n,
               fifo_rd_data[11], fifo_rd_empty, fifo_rd_en, ing_abort,
               slot_offer_valid, slot_offer[8], slot_take,
               wr_done, wr_done_abort, wr_done_slot[8],
               lookup_ready, hdr_valid, hdr_index[2], hdr_byte[8], hdr_tag[2], hdr_slot[8], hdr_cancel,
               cbuf0_req, cbuf0_we, cbuf0_addr[9], cbuf0_wdata[64],     // to the two cell-buffer collars
               cbuf1_req, cbuf1_we, cbuf1_addr[9], cbuf1_wdata[64],
               rd_req_a, rd_bank_a, rd_row_a[9], rd_gnt_a,              // cell-buffer reads of each reader
               rd_req_b, rd_bank_b, rd_row_b[9], rd_gnt_b,
               ev_cell, ev_abort)
  lookup      (clk, rst_n,
               hdr_valid, hdr_index[2], hdr_byte[8], hdr_tag[2], hdr_slot[8], hdr_cancel,
               desc_avail, walk_busy, lookup_ready, lookup_busy, lookup_hold,
               vpdir_req, vpdir_addr[9], vpdir_rdata[41],               // rdata bits 40:0
               vpctx_req, vpctx_addr[9], vpctx_rdata[32],
               vcdir_req, vcdir_addr[9], vcdir_rdata[42],               // rdata bits 41:0
               vcctx0_req, vcctx0_addr[9], vcctx0_rdata[32],
               vcctx1_req, vcctx1_addr[9], vcctx1_rdata[32],
               leaf_req, leaf_addr[9],
               ctx_cycle, ctx_strobe, ctx_is_vc, ctx_flags[5], ctx_head[9], ctx_ptr[10], ctx_slot[8],
               end_strobe, end_miss, walk_req, walk_addr[9],
               hdr_rd_req_a, hdr_rd_kind_a[2], hdr_rd_ptr_a[10], hdr_rd_gnt_a,
               hdr_rd_req_b, hdr_rd_kind_b[2], hdr_rd_ptr_b[10], hdr_rd_gnt_b)
  replicator  (clk, rst_n,
               ctx_cycle, ctx_strobe, ctx_is_vc, ctx_flags[5], ctx_head[9], ctx_ptr[10], ctx_slot[8],
               end_strobe, end_miss, lookup_busy,
               leaf_head[4], leaf_next[9],                              // leaf rdata bits 63:60 and 8:0
               walk_req, walk_addr[9], spare_count[3],
               enq_reserve, enq_valid, enq_queue[3], enq_slot[8], enq_ptr[10], enq_kind[2], enq_keep,
               lk_release, lk_release_slot[8], walk_busy, pipe_busy,
               ev_miss, ev_walk_error)
  queue_mgr   #(FIFO_DEPTH) (clk, rst_n,
               link_req, link_we, link_addr[9], link_wdata[32], link_next[9],   // link rdata bits 8:0
               enq_reserve, enq_valid, enq_queue[3], enq_slot[8], enq_ptr[10], enq_kind[2], enq_keep,
               spare_count[3], desc_avail,
               queue_ready_a[4], deq_req_a, deq_queue_a[2], deq_gnt_a, deq_valid_a,
               queue_ready_b[4], deq_req_b, deq_queue_b[2], deq_gnt_b, deq_valid_b,
               slot_offer_valid, slot_offer[8], slot_take,
               wr_done, wr_done_abort, wr_done_slot[8], lk_release, lk_release_slot[8],
               rel_a, rel_slot_a[8], rel_b, rel_slot_b[8],
               state_slot_a[8], state_complete_a, state_aborted_a,
               state_slot_b[8], state_complete_b, state_aborted_b,
               lookup_hold, pipe_busy,
               core_open, dp_ready, free_slots[8], free_desc[10],
               copy_end_a, copy_end_b,                                  // ev_copy or ev_discard of each reader
               fifo_wr_a, fifo_count_a[$clog2(FIFO_DEPTH)+1],           // egress FIFO wr_en and wr_count
               fifo_wr_b, fifo_count_b[$clog2(FIFO_DEPTH)+1],
               drain_req, drain_done)
  egress_reader (clk, rst_n, port_reset,
               queue_ready[4], deq_req, deq_queue[2], deq_gnt, deq_valid, deq_fields[21],  // link rdata bits 29:9
               state_slot[8], slot_complete, slot_aborted, rel, rel_slot[8],
               hdr_req, hdr_kind[2], hdr_ptr[10], hdr_gnt,
               vpctx_vpi[12], vcctx0_hdr[28], vcctx1_hdr[28], leaf_hdr[28],  // rdata bits 11:0, 27:0, 27:0, 59:32
               cb_req, cb_bank, cb_row[9], cb_gnt, cbuf0_rdata[64], cbuf1_rdata[64],
               fifo_wr_en, fifo_wr_data[11], fifo_wr_full,
               other_discard, ev_copy, ev_discard)

``port_reset`` is that port's soft reset. ``ev_discard`` of reader A is ``other_discard`` of reader B, which then holds its own discard for a cycle, so the two never discard in the same cycle and the csr's single ``ev_discard`` input is their OR. Every ``_req`` with its address is combinational to the collar, every grant is in the same cycle, and the read data is taken from the collar's ``rdata`` exactly two cycles after the grant, so a host read in between never disturbs it.

Word formats
~~~~~~~~~~~~

Cell byte k (0 to 51, the header bytes first and the HEC removed) is in word k / 8 at bits 63 - 8 (k mod 8) down to 56 - 8 (k mod 8). Bits 31:0 of word 6 are written 0. Slot s occupies rows 7 (s / 2) to 7 (s / 2) + 6 of bank s mod 2.

Link table word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 8:0
     - next descriptor
   * - 16:9
     - cell slot (0 to 145)
   * - 26:17
     - header pointer: VP context, VC context (0 to 1023) or leaf address
   * - 28:27
     - kind: 0 VP context, 1 VC context, 2 leaf
   * - 29
     - keep the cell's VCI (VP-switched)
   * - 31:30
     - 0

Lookup
~~~~~~

The lookup issues the VP directory read in the cycle in which the second header byte is popped, from the first byte and the tag held in registers. The bitmap masks (the bits below ``VPI[4:0]`` and below ``VCI[4:0]``) are registered from the held header bytes a cycle after each byte arrives, so each popcount cycle starts from two flops: the collar's capture register and the mask. The popcount is a tree of adders of growing width (16, 8, 4 and 2 sums), then the base is added and the result goes through an AND-OR with the egress header requests to the collar. The hit bit, the range check and the decode of the context flags are registered beside this path and used one or two cycles later.

Every read of the pipeline is issued from flops. The VC directory read goes out in the VP context cycle before the VP-switched flag is decoded, and both VC context banks are read with the row of the VC context address, the bank being picked in the next step. A read that turns out not to be needed is not followed.

The schedule of Lookup latency needs the third header byte popped within 3 cycles of the VP directory read and the fourth within 4. With back-to-back pops the second, third and fourth bytes leave in cycles -2, -1 and 0 and the table holds as it stands. At line rate the second byte leaves 3 cycles before the fourth, so every case is one cycle shorter. ``ing_port`` releases the four header bytes on consecutive ingress edges, so a late byte needs a pause of the FIFO crossing inside a header. The lookup then drops the reads in flight and issues the VP directory read again once the fourth byte is in, in the cycle after it or, when the fourth byte arrives just as the VC directory word does, two cycles after it. The VC leaf-list case then takes 11 or 12 cycles, still within the limit.

The VP directory read also waits until no walk is running and a spare descriptor is in the pool. While a header waits for this, ``lookup_hold`` is high and ingress is closed (see Ingress opening). The lookup ends at the context of the connection, or at a miss: a clear VPI bit (cycle 2), a VCI group at or above the size (cycle 4) or a clear VCI bit (cycle 6).

Walk and enqueue
~~~~~~~~~~~~~~~~

The first leaf read is issued with the context word and each next read with the leaf word, before the last flag is decoded. A leaf read is only issued while the pool holds a spare for its enqueue two cycles later: two spares at a leaf word (one is taken by that leaf), one when the walk resumes after a pause. The walk therefore runs at two cycles per leaf while spares last and otherwise pauses, since only the walk takes spares. The pool's refill sets the pace of a long walk at about 3.7 cycles per leaf, because each refill waits until the previous one has returned and gives way to every reserved enqueue cycle and dequeue request (below). The 512th leaf without a last flag ends the walk with ``ev_walk_error``.

The link table is reserved, straight from flops, in every cycle in which a context word or a walk's leaf word arrives, since each of these may enqueue. The other users of the table therefore never wait on read data. A reserved cycle that does not enqueue becomes a read of a spare tail, which nobody waits for. These cycles are never adjacent.

Each queue keeps its own spare tail. An enqueue writes the descriptor into the tail with the next pointer set to a spare from the pool, and that spare becomes the new tail. The pool is a stack of four spares in flops. A dequeued descriptor goes back to the pool in its dequeue cycle, or to the free list in the link table when the pool is full. The pool refills from the free list, one read at a time, while it holds two spares or fewer. After every datapath reset descriptors 0 to 7 are the queues' spare tails and 8 to 511 are linked into the free list, 504 writes that take about 540 cycles with the idle cycles below, before ``dp_ready`` rises. ``FREE_DESC`` counts the free list, the pool and a descriptor waiting to be returned.

Slots
~~~~~

Each slot has a writer flag, a lookup flag, an aborted flag and a copy count of 9 bits (at most 504 descriptors exist). The cell writer takes a slot with both flags set, which are its two references: the writer's is removed when it marks the slot complete or aborted, the lookup's at the end of the walk, after an inline enqueue, on a miss or when the lookup is cancelled. Each enqueue adds a copy and each copy sent or discarded removes one, up to one add and two removes on a slot in one cycle, applied as one change. The adds, the removes and the lookup's release are registered once before they reach the 146 slots, which keeps the slot decoders and counters out of the enqueue and release paths. The lookup's release is delayed with the adds, so that the last add of a walk and its release land in the same cycle. A slot with no flag and no copy is free. The lowest free slot is offered from a register, and the offer is withheld for one cycle after each take. ``FREE_SLOTS`` is the count of free slots through two register stages.

The slot state seen by the readers is writing (writer flag), aborted, or complete. The writer marks a slot complete in the cycle in which it writes the seventh word, so a reader that starts in the next cycle reads only written data.

The descriptors of the cell still being written are hidden from the readers: each queue remembers its first such descriptor, and ``queue_ready`` stops there until the cell is complete or aborted. A reader therefore never waits on a slot that is still being written.

Ingress opening
~~~~~~~~~~~~~~~

``core_open`` is a register, high when ``dp_ready`` is high, at least two slots are free and ``lookup_hold`` is low.

The cell writer pops every visible word of a cell once it has taken its slot, and it stops only at the start of a new cell, which needs a free slot and an idle lookup. After ``core_open`` falls, at most 14 words can still enter the ingress FIFO (see Ingress stall), fewer than a cell. The rule keeps ``core_open`` high only while the next cell can start, so whatever the framer still sends can always be taken:

- With two slots free, the cell being received has a slot and the next has one. When a cell takes the second to last slot, ``core_open`` falls within four cycles, at the start of that cell, and the framer stops inside it.
- The lookup takes the next header only when the walk and the pool allow (``lookup_hold``). A walk longer than about 23 leaves, or an empty pool, holds the header, and ``core_open`` falls at the first byte of that cell.
- Slot and spare counts alone do not close ingress for the cell being received, since these may only recover when that cell is complete. The framer may stop inside a cell, and the cell then waits for ``core_open`` to rise again. It does so without the waiting cell: its copies are hidden, so the readers send every older copy, which frees slots and returns descriptors, and a walk needs at most the descriptors that older cells and its own completed cell give back.

Egress readers
~~~~~~~~~~~~~~

A reader serves its four queues round robin. It dequeues the next descriptor and fetches its header while the current copy is sent. The header read goes to the VP context, a VC context bank or the leaf table, in a cycle that the lookup and the walk leave free, reader A before reader B. A copy starts when its slot is complete and its header is in. A copy of an aborted slot is discarded from the second cycle of its descriptor, since the slot state is registered, once a header read granted for it is in. Every copy is discarded without a header read while the port's soft reset is high and for three cycles after it falls, until the FIFO's write side has left reset. A copy cut short by the soft reset is discarded too, and the receiver sees the next ``soc`` early.

While a copy drains, the reader also reads the first word of the next copy once that copy's slot is complete, so the next copy starts in the cycle after the last byte of the current one. The reader reads the remaining words into a two-word buffer, replaces bytes 0 to 3 with the new header (the cell's own VCI for a VP-switched copy, PT and CLP always from the cell) and writes one byte per cycle while the FIFO is not full. The tag of each byte is the tributary of the queue. The slot reference is released when the seventh word has been read, and ``ev_copy`` is counted when the 52nd byte enters the FIFO.

With the link table and the header port free, a run of discarded copies takes a reader 8 core cycles a copy: it requests the next descriptor 2 cycles after a discard, the descriptor comes 2 cycles after the grant, its header read is granted in the next cycle and the discard comes 3 cycles after that grant (6 cycles a copy when the header read is refused in its first cycle, since the copy is then discarded without it). The dequeue grant waits at most 7 cycles: enqueues never come in consecutive cycles, and between them it can lose at most one cycle each to the link table's idle cycle after 14 busy ones, to the other reader's dequeue (which then leaves the turn to this reader) and to the return of that descriptor. Reader B also holds a discard for one cycle of reader A's. A discarded copy therefore takes at most 15 core cycles of reader A and 16 of reader B, at most about 11 byte times of the egress bus at 77.76 MHz, which bounds the idle bytes per discarded copy between the copies around a run of them (interface, Egress buses).

SRAM access
~~~~~~~~~~~

The host finds each SRAM idle at least once in any 16 cycles. For the link table this is enforced: every user except the reserved enqueue cycles backs off after 14 busy cycles in a row, and reserved cycles never follow each other. For the other SRAMs it follows from the schedule. The cell writer writes at most one word in 8 cycles, each reader reads at most two words in 8 cycles, a walk reads the leaf table at most every other cycle, each reader fetches at most one header per copy of 52 cycles, and the directories are read once per lookup.

Accesses per cell time for a VC-switched cell with two leaves, one per port, and the unused speculative reads counted:

.. list-table::
   :header-rows: 1

   * - SRAM
     - datapath accesses per cell time
   * - ``u_cbuf0``, ``u_cbuf1``
     - 7 writes, 14 reads
   * - ``u_link``
     - 2 enqueue writes, 2 reserved reads, 2 dequeue reads, up to 2 free-list reads and 2 returns
   * - ``u_leaf``
     - 2 walk reads, 2 speculative reads, 2 header reads
   * - ``u_vpdir``, ``u_vpctx``, ``u_vcdir``
     - 1 lookup read
   * - ``u_vcctx0``, ``u_vcctx1``
     - 1 lookup read each (one used)

An inline copy adds one header read of its context.

Drain
~~~~~

A ``DRAIN`` request first waits until the lookup or walk in progress, if any, has ended (a new lookup always leaves one idle cycle first). It then takes each queue's tail and waits until every head has reached its tail, so that every copy enqueued before is dequeued. Then it waits until each reader has finished the copies that it held at that moment (sent, discarded or cut short), and last until the egress FIFOs have passed on the bytes written before. It counts the FIFO writes from then on and waits until ``wr_count`` is no larger, which errs on the late side because the write side sees the read pointer late. ``drain_done`` then stays high until the next request or a datapath reset. The method may wait for copies of cells that arrived after the request, never less.

Events
~~~~~~

.. list-table::
   :header-rows: 1

   * - event
     - counted
   * - ``ev_cell``
     - when the cell writer takes a cell's first word with a slot
   * - ``ev_miss``
     - when the lookup ends on a miss
   * - ``ev_walk_error``
     - at the 512th leaf without a last flag
   * - ``ev_copy_a``, ``ev_copy_b``
     - when the 52nd byte of a copy enters the egress FIFO
   * - ``ev_discard``
     - when a copy is discarded or cut short
   * - ``ev_abort``
     - when a cell being written meets an early ``soc`` or the ingress soft reset

A cell aborted before its lookup ends cancels the lookup, which then counts no miss. A walk already under way runs to its end, and its copies are discarded.
