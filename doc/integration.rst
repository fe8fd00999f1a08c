Integration notes
=================

launeddas-xlt needs four clocks, one reset, an SPI host and its connection tables before it carries traffic. These notes give the order in which the line card brings it up and changes it. The registers and tables are specified in the interface specification, and the pads and their budgets in the pad list.

Clocks at the board
-------------------

.. list-table::
   :header-rows: 1

   * - pin
     - source
     - frequency
   * - ``core_clk``
     - board synthesizer, six times the 19.44 MHz SDH reference
     - 116.64 MHz
   * - ``ing_clk``
     - the framer, forwarded with its bus
     - 77.76 MHz
   * - ``egr_clk``
     - egress reference
     - 77.76 MHz
   * - ``spi_sclk``
     - SPI host, mode 0
     - 10 MHz at most

The clocks need no phase relation to each other, but ``egr_clk`` should not run slower than ``ing_clk``. The egress ports then keep up with back-to-back cells that have one copy per port, and ingress stalls only when a port is stalled or a cell has more copies than the ports can carry. Every clock input expects edges of 1 ns or less at the pin. ``ega_clk`` and ``egb_clk`` are our outputs, and each receiver takes its bus on their rising edges.

Power-up and reset
------------------

1. Bring up ``VDD`` and ``IOVDD`` and start ``core_clk``, ``ing_clk`` and ``egr_clk``. Hold ``spi_cs_n`` high, and ``test_mode`` and ``scan_en`` low.
2. Hold ``rst_n`` low for at least 100 ns with those clocks running, and release it while ``spi_cs_n`` is high.
3. Read ``ID`` to check the SPI link: 0x584C5401 for release 1.0, 0x584C5402 for releases 1.1 to 1.3, 0x584C5404 for release 1.4, 0x584C5412 for release 2.0.
4. Run BIST now if it is wanted (see Memory BIST), because it overwrites every table.
5. Load the VP directory, VP context, VC directory, VC context and leaf tables through ``TBL_ADDR``, ``TBL_DATA_HI`` and ``TBL_DATA_LO``. The link table and the cell buffer are the datapath's own and are not loaded.
6. Write ``CTRL.DP_RUN`` = 1. The datapath builds its descriptor free list, sets ``STATUS.DP_READY`` and lowers ``ing_stall``.

Until ``DP_READY`` is set, ``ing_stall`` is high and no cell is taken, so the framer may run from the start.

Memory BIST
-----------

1. Write ``BIST_CTRL`` bit 0 = 1. This clears ``CTRL.DP_RUN``, so traffic stops at once. Copies being sent are cut short, and ``ing_stall`` rises.
2. Wait until ``BIST_STATUS`` shows done, about 400 us, or enable ``IRQ_STATUS`` bit 3 and wait for ``irq``. Table accesses during the run are refused.
3. Read ``BIST_STATUS``. All passed is set when every macro passed, and bits 24:16 show each failing macro.
4. Reload the tables and write ``CTRL.DP_RUN`` = 1, as after a reset.

Changing a connection
---------------------

A queued copy reads its new header from its context or leaf only when it is sent, so a word that is in use must not be rewritten for another connection until nothing refers to it.

1. Write the new context or leaf words into free entries.
2. Make them reachable by rewriting the directory word. A 64-bit word is stored whole from ``TBL_DATA_HI`` and ``TBL_DATA_LO``, so a lookup sees either the old or the new bitmap and base.
3. Write ``DRAIN`` and wait for ``STATUS.DRAIN_DONE`` or ``IRQ_STATUS`` bit 4.
4. Reuse the old entries.

Setting a bit in a bitmap moves the context of every higher provisioned VPI or VCI of that group up by one, since the context is found by counting set bits. A connection is therefore added to a group by writing the group's whole new context block into free entries and then switching the directory word to the new bitmap and base in one write. The drain then frees the old block. Traffic continues through a drain.

Stalls
------

- The framer must stop within 4 bytes after it first samples ``ing_stall`` high. Bytes sent within that rule are never lost.
- Release 1.1 has room for 2 more bytes beyond that rule, so one edge of board delay on ``ing_stall`` or a framer 2 bytes late loses nothing. A byte that still finds no room is dropped with the rest of its cell and sets ``IRQ_STATUS`` bit 6 (ingress overrun), which the host should enable in ``IRQ_ENABLE`` bit 6 and treat as a fault of the framer or the board. Release 1.0 ignores bytes sent after the rule and flags nothing.
- After raising ``ega_stall`` or ``egb_stall``, the receiver must still take 5 bytes. Once the stall is low at the pin before a rising edge of the forwarded clock, the next byte is launched within 6 edges, counting that edge as the first.
- A stall may last indefinitely. The cell buffer, common to both ports, then fills, ingress stalls, and the other egress port runs dry too. There is no quota per port.
- A long leaf list is walked at about 3.7 core cycles a leaf, the rate at which the descriptor pool refills. A list longer than about 23 leaves takes more than a cell time to walk and stalls ingress for the difference.

Test-mode pins
--------------

``test_mode`` and ``scan_en`` must be tied to ground on the line card, since their pads have no pull resistor. For production test the tester drives ``test_mode`` = 1, uses ``core_clk`` as the scan clock (25 MHz at most), shifts with ``scan_en`` = 1, and captures with ``scan_en`` = 0. ``ing_data[i]`` is the scan input of chain i and ``ega_data[i]`` its output. ``rst_n`` must stay high while patterns shift.

Release 1.2
-----------

Release 1.2 drops into release 1.1's place with no change on the board: the same pins, pad ring, outline, register map, ``ID`` and timing at every port. Its core draws 16.6 mW in traffic at the typical corner against release 1.1's 40.2 mW, with the pads' share unchanged, and 14.3 mW through BIST against 40.6 mW (run R21), so the core supply's current falls by about 20 mA. Its hand-off views are made by the same rules in ``build/lp/views``.

Release 1.3
-----------

Release 1.3 is release 1.2 on a die of 2302.0 x 2302.0 um, against 2471.0 x 2471.0 um. The pins, their sides and
their order, the register map, ``ID`` and the timing at every port are release 1.2's, so it needs no change on the
board, and the package keeps its bond diagram with shorter bond wires. The bond pads sit on the new slot pitch that
the pad list gives. Its core draws 17.0 mW in traffic at the typical corner (run R24).

It holds 336 spare cells for a metal-only fix, in 24 clusters of 14 spread over the standard-cell rows, so that
every row point outside the edge channels lies within 256 um of a cluster. Each cluster has two ``sg13g2_inv_2``,
two ``sg13g2_nand2_1``, and one each of ``sg13g2_nor2_1``, ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``,
``sg13g2_mux2_1``, ``sg13g2_xor2_1``, ``sg13g2_buf_2``, ``sg13g2_sdfrbpq_1`` and ``sg13g2_slgcp_1``, with its own
``sg13g2_tiehi`` and ``sg13g2_tielo``. They are named ``spare_NN_CELL_COPY`` (``spare_07_nand2_1_1``), with the
tie nets ``spare_NN_high`` and ``spare_NN_low``, so that ``get_cells spare_*`` finds them. Their inputs are tied
(``RESET_B`` high, every other input low) and their outputs open, and they are on no scan chain. A fix must first
take the mark that keeps repairs off a spare, and a spare flop or gate used in it needs its clock pin joined to the
tree. Its hand-off views are made by the same rules in ``build/compact/views``.

Release 1.4
-----------

Release 1.4 is release 1.3's function with three mends, laid out again on release 1.3's die. The pins, pad list,
register map and timing at every port are release 1.3's, so it needs no change on the board. ``ID`` reads
0x584C5404. While the datapath is held in reset, as after ``rst_n`` until the host sets ``DP_RUN``, the datapath's
clock gates stay shut after the first core edge, so the core draws less there than release 1.3 does (the README
gives the idle window). A board that holds ``rst_n`` itself low keeps them open while it does. The mends change
what a host sees in three cases, which releases 1.0 to 1.3 get wrong:

- A cell that the framer cuts short while its lookup waits behind a walk frees its cell-buffer slot. Earlier
  releases lose that slot for good, and ``FREE_SLOTS`` then reads less than 146 at idle until ``DP_RUN`` = 0 or
  ``rst_n``, so a framer that cuts cells behind multicast traffic can stop ingress.
- A ``DRAIN`` written while ``DP_RUN`` is 0, or one that a datapath reset cuts short, completes once the datapath
  runs again. Earlier releases never set ``DRAIN_DONE`` for it.
- Writing ``DP_RUN`` = 0 or starting BIST never steps a counter or raises a miss, walk-error or abort interrupt
  by itself, and a host table access at that moment is not lost.

It has release 1.3's 336 spare cells in the same 24 clusters, all unused. The test patterns must be generated
from release 1.4's netlist.

Its hand-off views are made by the same rules in ``build/eco2/views``.

Release 2.0
-----------

Release 2.0 (``xlt_chip_2k``) takes release 1.4's place in the same 68-pin QFN with the same pins, pad order and
sides, clocks, port budgets and register map. A host that knows it by ``ID`` 0x584C5412 can provision 2,048 VC
connections and 1,024 leaves, with the word layouts and table addresses of the interface's section Derivative 2k:
the VP context's VC directory size moves to bits 21:10, the VC directory's VC context base to bits 42:32, every
leaf pointer is 10 bits wide, and ``TBL_ADDR`` carries 11 address bits. Tables written for release 1.4 must be
converted to these layouts, so the driver selects the layout by ``ID``. It has release 1.4's three mends. A walk without a last flag now stops at
1,024 copies, and BIST takes 66,616 core cycles from the start to ``irq``, about 571 us, against 46,136.

The die is 2586.0 x 2586.0 um against release 1.4's 2302.0 x 2302.0 um, and the bond pads spread along the larger
core at a pitch of 109.18 um on the west and east sides and 109.10 um on the north and south sides, in the same
slots (``doc/padlist.rst``, Die and bond pads). The package's bond wires are therefore shorter, but the bond
diagram and the board footprint are unchanged. The core draws 16.95 mW in traffic, 12.79 mW in the idle window and
14.70 mW through BIST at the typical corner (run R34). The 336 spares are release 1.3's mix in 24 clusters, all
unused. The test patterns must be generated from release 2.0's netlist, whose chains hold every flop. Its hand-off
views are made by the same rules in ``build/d2k/views``.

Hand-off views
--------------

``make views`` writes the views of the final database into ``build/views/``, and ``make read-views`` (part of ``make signoff``) reads each of them back with a tool other than the one that wrote it. The router writes each timing view in a session of its own, one corner at a time.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - written by
     - read back and compared
   * - GDS
     - ``xlt_chip.gds``
     - the GDS merge with pad ring, bond pads, seal ring and fill, the file that DRC and LVS sign off
     - KLayout and Magic: top cell, die outline, seal ring, fill on nine layers, and the same placed cells in both readers
   * - LEF
     - ``xlt_chip.lef``
     - the router's abstract writer
     - KLayout: outline against the frozen die, every bond-pad pin by name, side, order, pitch and inset against the pad list, each on a bond pad of the GDS
   * - Liberty
     - ``xlt_chip_slow.lib``, ``_typ``, ``_fast``
     - the router's timing model writer, from ``constraints/func.sdc``
     - Yosys and OpenSTA: every signal port with its direction, and each port budget of the pad list met on a board model at the slow and fast corners
   * - netlist
     - ``xlt_chip.v``
     - the router, with pads, macros, scan chains and clock trees
     - OpenSTA, linked with the kit's cell, pad and SRAM Liberty
   * - SPEF
     - ``xlt_chip_slow.spef``, ``_typ``, ``_fast``
     - the router's extraction with the kit's rules
     - OpenSTA: every net of the netlist annotated
   * - SDC
     - ``sdc/func.sdc``, ``shift``, ``capture``, ``bist``
     - the router's timer, one self-contained file a mode, written from the final netlist's objects
     - OpenSTA: every line matches an object, at every corner

The Liberty model covers the functional mode only. The scan modes are for the tester, and their port timing is in the pad list. The kit's RC rules have one corner, so the three SPEF files differ only in rounding. The bond pads have no Verilog model, so the netlist simulates with the kit's models only if an empty ``bondpad_70x70`` module is added.
