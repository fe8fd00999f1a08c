Interface of launeddas-xlt
==========================

launeddas-xlt takes ATM cells from one 8-bit cell bus, looks up each header in a two-level compressed table, stores the cell once and sends one rewritten copy per leaf of the connection on two egress cell buses. A host programs it over an SPI slave. This note gives what can be seen at the pins and in the registers, in enough detail to verify the chip from it. Internal structure is in the Plan of launeddas-xlt.

It covers releases 1.0 to 1.4 and the derivative release 2.0 (section Derivative 2k). Release 1.1 is a functional ECO of release 1.0 that changes only the ingress port's room for bytes sent after a stall, what happens to a byte that finds no room, ``IRQ_STATUS`` bit 6 with its enable in ``IRQ_ENABLE`` bit 6, and the ``ID`` value. Release 1.2 is a new layout with release 1.1's function, cycle for cycle at every pin this document defines, and reads release 1.1's ``ID``; what it changes inside the chip (clock gates and SRAM enables) shows at no pin. Release 1.3 is release 1.2 on a smaller die, with the same package, pins and function. Release 1.4 is release 1.3 with a new ``ID``, the datapath's clock gates shut through most of a held reset, which shows at no pin but in the supply current, and three mends that releases 1.0 to 1.3 lack: a cell aborted while its lookup waits frees its slot, a drain requested or cut short while the datapath is held in reset completes once it runs, and no counter or interrupt takes an event from the datapath as a soft reset clears it. Where the releases differ, the text names each, and what it says of release 1.1 holds for releases 1.2 to 1.4.

Ports
-----

All inputs and outputs are 3.3 V pad cells. Every output drives up to 10 pF.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - clock
     - function
   * - ``ing_clk``
     - in
     -
     - ingress clock, 77.76 MHz, forwarded by the framer
   * - ``ing_data[7:0]``
     - in
     - ``ing_clk``
     - ingress byte; in test mode bit i is the scan input of chain i
   * - ``ing_soc``
     - in
     - ``ing_clk``
     - first byte of a cell
   * - ``ing_tag[1:0]``
     - in
     - ``ing_clk``
     - ingress tributary, sampled with the first byte of the cell
   * - ``ing_valid``
     - in
     - ``ing_clk``
     - a byte is present
   * - ``ing_stall``
     - out
     - ``ing_clk``
     - the framer must stop (see Ingress bus)
   * - ``ega_clk``, ``egb_clk``
     - out
     -
     - egress clocks, 77.76 MHz, forwarded from ``egr_clk``
   * - ``ega_data[7:0]``, ``egb_data[7:0]``
     - out
     - ``ega_clk``, ``egb_clk``
     - egress byte; in test mode ``ega_data[i]`` is the scan output of chain i
   * - ``ega_soc``, ``egb_soc``
     - out
     - as data
     - first byte of a cell
   * - ``ega_tag[1:0]``, ``egb_tag[1:0]``
     - out
     - as data
     - egress tributary of the cell, constant for all its bytes
   * - ``ega_valid``, ``egb_valid``
     - out
     - as data
     - a byte is present
   * - ``ega_stall``, ``egb_stall``
     - in
     - asynchronous
     - the receiver asks the port to stop
   * - ``core_clk``
     - in
     -
     - core clock, 116.64 MHz; the scan clock (25 MHz) in test mode
   * - ``egr_clk``
     - in
     -
     - egress reference clock, 77.76 MHz
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - ``spi_sclk``
     - SPI slave, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - ``spi_sclk``
     - SPI read data
   * - ``rst_n``
     - in
     - asynchronous
     - chip reset, active low
   * - ``test_mode``
     - in
     - static
     - 0 in functional use
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in functional use
   * - ``irq``
     - out
     - asynchronous
     - interrupt, active high level

Cell format
-----------

A cell on every bus is 53 bytes: four header bytes, the HEC byte and 48 payload bytes. Headers are NNI.

.. list-table::
   :header-rows: 1

   * - byte
     - bits 7..4
     - bits 3..0
   * - 0
     - VPI[11:8]
     - VPI[7:4]
   * - 1
     - VPI[3:0]
     - VCI[15:12]
   * - 2
     - VCI[11:8]
     - VCI[7:4]
   * - 3
     - VCI[3:0]
     - PT[2:0], CLP
   * - 4
     - HEC
     -

The HEC is the CRC-8 with generator x^8 + x^2 + x + 1 over bytes 0 to 3, initial value 0, most significant bit first, XORed with 0x55.

Ingress bus
-----------

A byte is transferred at each rising edge of ``ing_clk`` with ``ing_valid`` high. ``ing_soc`` is high on byte 0 of a cell, and ``ing_tag`` is taken from byte 0. The framer may leave gaps (``ing_valid`` low) anywhere.

- A cell whose HEC is wrong is dropped whole and counted in ``CNT_HEC``. There is no correction. HEC errors are not counted while ``CTRL.ING_RST`` is 1 or ``CTRL.DP_RUN`` is 0.
- A cell cut short by the next ``ing_soc`` after its HEC byte is aborted. Its copies are never sent, and it is counted in ``CNT_ABORT``. A walk already under way runs to its end, and its copies are discarded. A cell cut short before its HEC byte (within its first four bytes) never enters the core and is not counted.
- Bytes after the 53rd and before the next ``ing_soc``, and bytes with no ``ing_soc`` seen since reset, are ignored.
- ``ing_stall`` high asks the framer to stop. Call e0 the first rising edge of ``ing_clk`` at which the framer samples ``ing_stall`` high. The framer may still transfer bytes at e0 and at the four edges after it (e1 to e4), and it may resume at any edge at which it samples ``ing_stall`` low. No byte sent within these rules is lost.
- ``ing_stall`` is high while the ingress port or the core datapath is in reset, while the datapath is not released (``CTRL.DP_RUN`` = 0), and while the cell buffer, the descriptor pool or the leaf walk cannot take more cells.
- Release 1.0: bytes transferred at e5 or later, while ``ing_stall`` stays high, are ignored.
- Release 1.1: bytes transferred at e5 or later are taken while the port has room. At every phase of ``ing_clk`` against ``core_clk`` the port has room for at least 2 bytes after e4, and at the line rate ``ing_stall`` stays low with room for at least 2 words to spare (the plan's section Release 1.1 margins derives both). A byte that the framer sends with no room left, which only a framer outside these rules can do, is an overrun.

Overrun (release 1.1). The port has no room when its 12-word header queue is full and no word leaves it at that edge. A byte that would take a word of the queue (``ing_soc``, header bytes 1 to 3 and payload bytes, not the HEC byte) is then dropped, and so is the rest of its cell up to the next ``ing_soc``. ``IRQ_STATUS`` bit 6 is set. A cell whose HEC byte was taken before the overrun has entered the core. It is cut short and aborted when the next ``ing_soc`` is taken, and counted in ``CNT_ABORT`` (``IRQ_STATUS`` bit 5). A cell that overruns before its HEC byte never enters the core. An ``ing_soc`` byte that finds no room starts no cell, and the bytes after it are ignored up to the next ``ing_soc``. Overruns are not flagged while ``CTRL.ING_RST`` is 1 or ``CTRL.DP_RUN`` is 0, and one that comes less than 5 core cycles before either is written may go unflagged, since its cell is cleared by that reset. A cell cut short by an overrun after its HEC byte stays open, holding its slot and hiding its copies, until the next ``ing_soc`` is taken or ``CTRL.ING_RST`` is written, as any cell that the framer cuts short. A word that the port has taken is never lost inside the chip, at any ratio of the clocks: it waits in the queue until the ingress FIFO has room. Every cell that the framer sends is therefore delivered, dropped for its HEC or a lookup miss, aborted, or marked by ``IRQ_STATUS`` bit 6.

The core accepts one cell per 80 core cycles, and a back-to-back cell at the ingress line rate takes 53 ingress cycles (79.5 core cycles). Back-to-back cells are therefore taken without a stall as long as each has at most one copy per egress port, the egress ports are not stalled and ``egr_clk`` is not slower than ``ing_clk``.

Egress buses
------------

Each egress port sends one byte at each rising edge of its forwarded clock with ``valid`` high. Data change on the rising edge of ``egr_clk`` inside the chip. At the pins they are valid from 5.8 ns before each rising edge of ``ega_clk`` (``egb_clk``) until 1.0 ns after it.

- Byte 0 carries ``soc``. The header carries the new VPI and VCI of the copy (the VCI of the cell for a VP-switched connection), the PT and CLP of the cell, and a new HEC.
- ``tag`` is the egress tributary of the copy, from its queue.
- The port sends copies back to back when it has them, but each copy that it discards takes the port's reader up to 16 core cycles, so a run of discarded copies can leave up to about 11 idle bytes per copy between the copies around it. Gaps inside a cell are allowed by the bus and do not occur at the nominal clock periods.
- ``stall`` is asynchronous. Once ``stall`` is high at the pin before a rising edge of the forwarded clock, the port presents at most 4 more bytes after that edge. Once it is low again at the pin before a rising edge, the port presents its next byte within 6 edges, counting that edge as the first, and the receiver takes it at the edge that follows. A stall can last indefinitely. The shared cell buffer then fills, and ingress stalls, so the other port runs dry as well.

Connection tables
-----------------

A lookup goes through up to four table reads. Table words are loaded over SPI (see Table access). Additions are mod 512 within a 512-word table, and mod 1024 for the VC context.

VP directory (``VPDIR``, 512 x 64), index ``{tag[1:0], VPI[11:5]}``:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - VPI bitmap; bit n set when VPI[4:0] = n is provisioned
   * - 40:32
     - VP context base
   * - 63:41
     - reserved, written 0

If bit ``VPI[4:0]`` is 0 the cell misses. Otherwise the VP context address is the base plus the number of set bitmap bits below bit ``VPI[4:0]``.

VP context (``VPCTX``, 512 x 32):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - VP-switched
   * - 30
     - inline (VP-switched only)
   * - 29:27
     - queue (VP-switched inline)
   * - 11:0
     - new VPI (VP-switched inline)
   * - 8:0
     - leaf head (VP-switched, not inline)
   * - 8:0
     - VC directory base (VC-switched)
   * - 20:9
     - VC directory size in groups of 32 VCIs, 0 to 2048 (VC-switched)

A VP-switched copy keeps the cell's VCI. For a VC-switched connection, the cell misses when ``VCI[15:5]`` is not below the size. Otherwise the VC directory address is the base plus ``VCI[15:5]``.

VC directory (``VCDIR``, 512 x 64):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - VCI bitmap; bit n set when VCI[4:0] = n is provisioned
   * - 41:32
     - VC context base (0 to 1023)
   * - 63:42
     - reserved, written 0

If bit ``VCI[4:0]`` is 0 the cell misses, else the VC context address is the base plus the count of set bits below it.

VC context (``VCCTX``, 1,024 x 32, in two banks by address bit 0):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 31
     - inline
   * - 30:28
     - queue (inline)
   * - 27:16
     - new VPI (inline)
   * - 15:0
     - new VCI (inline)
   * - 8:0
     - leaf head (not inline)

Leaf list (``LEAF``, 512 x 64):

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - last leaf of the list
   * - 62:60
     - queue
   * - 59:48
     - new VPI
   * - 47:32
     - new VCI (not used on a VP-switched connection)
   * - 8:0
     - next leaf (ignored on the last leaf)

A queue number is ``{port, tag[1:0]}``, with port 0 for egress A and 1 for egress B. An inline context gives one copy. A leaf list gives one copy per leaf, in list order. A walk that reaches 512 leaves without a last flag stops there, keeps the 512 copies and counts ``CNT_WALK``. A cell that misses is dropped and counted in ``CNT_MISS``.

Copies of one cell to one queue leave in list order. Copies in one queue leave in the order their cells arrived. Nothing else about the order between queues is fixed. Each port serves its four queues round robin, one copy at a time.

The reserved words and fields are stored and read back but have no effect. Table contents are not changed by traffic, except that BIST overwrites every table.

Latency
-------

The latency is counted from the core cycle in which the fourth header byte leaves the ingress FIFO to the core cycle in which the first copy's descriptor is written into its queue. It is at most 12 core cycles for every kind of connection (VP- or VC-switched, inline or leaf list) when nothing else uses the lookup SRAMs in that time.

SPI
---

The SPI slave uses mode 0. The host changes ``spi_mosi`` and ``spi_cs_n`` after the falling edge of ``spi_sclk``, and we sample ``spi_mosi`` on the rising edge. We change ``spi_miso`` after the falling edge and the host samples it on the rising edge. Bytes go most significant bit first. ``spi_miso`` is 0 outside read data.

.. list-table::
   :header-rows: 1

   * - frame
     - bytes
   * - write
     - command 0x00, address, data[31:24], data[23:16], data[15:8], data[7:0]
   * - read
     - command 0x80, address, turnaround (ignored), then data[31:24] to data[7:0] on ``spi_miso``

- ``spi_cs_n`` must be high for at least 200 ns between frames. A frame shorter than its full length has no effect. A read is carried out once its address byte is complete, and a write once its last bit is in. Bits after the end of a frame are ignored.
- Each register access is carried out exactly once per frame, in frame order.
- ``rst_n`` must be released while ``spi_cs_n`` is high. A frame that ``rst_n`` interrupts has no effect.

Registers
---------

Registers are 32 bits wide and are numbered 0x00 to 0x3F, the number being the SPI address byte. Reads of unused addresses return 0, and writes to them are ignored. RO bits ignore writes. W1C bits are cleared by writing 1. WO registers read 0. Bits that no field names read 0 and ignore writes, and ``TBL_ADDR`` bit 31 reads 0.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - RO
     - 0x584C5401 (release 1.0), 0x584C5402 (releases 1.1 to 1.3), 0x584C5404 (release 1.4)
     - device identifier
   * - 0x01
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``DP_RUN``, bit 1 ``ING_RST``, bit 2 ``EGA_RST``, bit 3 ``EGB_RST``
   * - 0x02
     - ``STATUS``
     - RO
     -
     - bit 0 ``DP_READY``, bit 1 ``BIST_BUSY``, bit 2 ``DRAIN_DONE``, bit 3 ``TBL_BUSY``
   * - 0x03
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit 0 HEC error, bit 1 miss, bit 2 walk error, bit 3 BIST done, bit 4 drain done, bit 5 abort, bit 6 ingress overrun (release 1.1; reads 0 in release 1.0)
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one bit per ``IRQ_STATUS`` bit (bit 6 in release 1.1 only)
   * - 0x05
     - ``TBL_ADDR``
     - RW
     - 0
     - bits 9:0 word address, bits 14:12 table; a write with bit 31 set starts a read
   * - 0x06
     - ``TBL_DATA_LO``
     - RW
     - 0
     - bits 31:0 of a table word; a write stores the word (see Table access)
   * - 0x07
     - ``TBL_DATA_HI``
     - RW
     - 0
     - bits 63:32 of a 64-bit table word
   * - 0x08
     - ``TBL_STATUS``
     - RO
     - 0
     - bit 0 busy, bit 1 refused (sticky until the next table access)
   * - 0x09
     - ``BIST_CTRL``
     - WO
     -
     - writing bit 0 = 1 starts BIST
   * - 0x0A
     - ``BIST_STATUS``
     - RO
     - 0
     - bit 0 busy, bit 1 done, bit 2 all passed, bits 24:16 fail per macro
   * - 0x0B
     - ``DRAIN``
     - WO
     -
     - writing bit 0 = 1 requests a drain
   * - 0x0C
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x10
     - ``CNT_CELLS``
     - RO
     - 0
     - cells taken by the core (HEC good; counted when the first byte is taken)
   * - 0x11
     - ``CNT_HEC``
     - RO
     - 0
     - cells dropped for a HEC error
   * - 0x12
     - ``CNT_MISS``
     - RO
     - 0
     - cells dropped by a lookup miss
   * - 0x13
     - ``CNT_WALK``
     - RO
     - 0
     - walks stopped at 512 leaves
   * - 0x14
     - ``CNT_COPY_A``
     - RO
     - 0
     - copies sent on egress A, counted when their last byte enters the port's FIFO, so a copy that a reset then cuts short there counts here and not in ``CNT_DISCARD``
   * - 0x15
     - ``CNT_COPY_B``
     - RO
     - 0
     - copies sent on egress B, counted as in ``CNT_COPY_A``
   * - 0x16
     - ``CNT_DISCARD``
     - RO
     - 0
     - copies discarded (aborted cell, or port in reset)
   * - 0x17
     - ``CNT_ABORT``
     - RO
     - 0
     - cells aborted while being written
   * - 0x18
     - ``FREE_SLOTS``
     - RO
     - 146 when idle
     - free cell-buffer slots
   * - 0x19
     - ``FREE_DESC``
     - RO
     - 504 when idle
     - free descriptors (512 less one spare tail per queue)

Counters are 32 bits, wrap at 2^32 and are cleared only by ``rst_n``. ``FREE_SLOTS`` and ``FREE_DESC`` read 0 while ``CTRL.DP_RUN`` is 0. The ``IRQ_STATUS`` bits are set by the events named, and ``irq`` is high while any bit of ``IRQ_STATUS`` AND ``IRQ_ENABLE`` is set.

The SPI address byte is the register number (bits 5:0). Bits 7:6 must be 0, and other values read 0 and ignore writes. A frame whose command byte is neither 0x00 nor 0x80 has no effect. Writing ``DP_RUN`` = 1 while BIST is starting or busy is ignored, and the bit reads back 0; the other ``CTRL`` bits are written.

Table access
------------

The table number in ``TBL_ADDR`` bits 14:12 selects:

.. list-table::
   :header-rows: 1

   * - table
     - name
     - words
     - width
   * - 0
     - ``VPDIR``
     - 512
     - 64
   * - 1
     - ``VPCTX``
     - 512
     - 32
   * - 2
     - ``VCDIR``
     - 512
     - 64
   * - 3
     - ``VCCTX``
     - 1,024
     - 32
   * - 4
     - ``LEAF``
     - 512
     - 64
   * - 5
     - ``LINK``
     - 512
     - 32
   * - 6
     - ``CBUF``
     - 1,024
     - 64

- Write: set ``TBL_ADDR``, write ``TBL_DATA_HI`` (64-bit tables), then write ``TBL_DATA_LO``. The write of ``TBL_DATA_LO`` stores ``{TBL_DATA_HI, TBL_DATA_LO}`` (or ``TBL_DATA_LO`` alone) at the address in one SRAM write, and then increments the address. A 64-bit word is never stored half.
- Read: write ``TBL_ADDR`` with bit 31 set. The word appears in ``TBL_DATA_HI`` and ``TBL_DATA_LO`` and ``TBL_STATUS.busy`` falls within 64 core cycles, which is always before the next frame can read them. The address does not increment.
- An access takes a cycle in which the datapath does not use that SRAM. The datapath leaves every SRAM idle for at least one cycle in any 16, so an access finishes within 64 core cycles under any traffic.
- A table write and a lookup read of the same word meet in one order or the other: the lookup sees either the whole old word or the whole new word. Which one is free.
- While BIST runs, table accesses are refused, set ``TBL_STATUS.refused`` and change nothing. A refused write of ``TBL_DATA_LO`` still updates the register, but neither the table nor the address.
- Table numbers 7 and above are refused. ``CBUF`` picks its bank by address bit 0, as ``VCCTX`` does. The 512-word tables ignore address bit 9. A read of a 32-bit table sets ``TBL_DATA_HI`` to 0.
- ``LINK`` and ``CBUF`` are the datapath's own state. They can be read for debugging at any time, and written only while the datapath is in reset (writes while it runs are refused).

Changing a connection
---------------------

A copy in a queue holds only a pointer to the context or leaf that gives its new header, which is read when the copy is sent. A context or leaf that is in use must therefore not be rewritten for another connection until nothing refers to it. To change the tables under traffic the host:

1. unlinks the old entries (clears the bitmap bit or rewrites the directory word) so no new cell finds them,
2. writes ``DRAIN`` and waits for ``STATUS.DRAIN_DONE`` (or its interrupt),
3. reuses the old entries.

``DRAIN_DONE`` is set when every cell whose lookup started before the ``DRAIN`` write has had every copy sent or discarded. It is cleared by the next drain request and by a datapath reset. A drain that is requested while the datapath is held in reset, or that a datapath reset cuts short, completes once the datapath runs again (releases 1.4 and 2.0). Traffic is not stopped by a drain.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - what it clears
     - shortest
   * - ``rst_n`` low
     - everything but the table contents, registers included; the datapath stays held until ``CTRL.DP_RUN`` is written 1
     - 100 ns
   * - ``CTRL.DP_RUN`` = 0
     - the core datapath (lookup, walk, queues, slots, descriptors) and all three FIFOs; registers, counters and tables are kept; copies not yet counted as sent and a cell being written are dropped uncounted
     - one SPI frame
   * - ``CTRL.ING_RST`` = 1
     - the ingress port and the ingress FIFO; a cell being written is aborted
     - one SPI frame
   * - ``CTRL.EGA_RST``, ``CTRL.EGB_RST`` = 1
     - that egress port and its FIFO; its copies are discarded while the bit is 1
     - one SPI frame

- ``rst_n`` asserts asynchronously, and every domain leaves reset within 4 cycles of its own clock after it rises. ``rst_n`` must be low for at least 100 ns with ``core_clk``, ``ing_clk`` and ``egr_clk`` running, and released while ``spi_cs_n`` is high.
- After ``rst_n`` the datapath is held. The host loads the tables, then writes ``CTRL.DP_RUN`` = 1. The datapath then builds its descriptor free list. It sets ``STATUS.DP_READY`` at most 546 core cycles after the rising edge of ``spi_sclk`` that takes the last bit of the write, and opens ingress (``ing_stall`` falls) at most 554 core cycles after that edge.
- While a port or the datapath behind it is in reset, the port accepts nothing: ``ing_stall`` is high, and ``ega_valid`` and ``egb_valid`` are low. A copy being sent when its port or the datapath is reset is cut short; the receiver sees the next cell's ``soc`` early.
- Release 1.4: the datapath's clock gates pass only the first core edge of a datapath reset (``CTRL.DP_RUN`` written 0, or the end of BIST with ``DP_RUN`` at 0), and after ``rst_n`` only the edges while it is low and the three after it rises, so a datapath held in reset, as while the host has not yet set ``DP_RUN``, draws little core current. Releases 1.2 and 1.3 clock the gated registers at every edge of a held reset outside BIST. ``ING_RST``, ``EGA_RST`` and ``EGB_RST`` reset no gated register, and nothing at the pins differs.
- A soft reset bit stays in force until it is written back. The first byte that the framer sends at the first edge at which it samples ``ing_stall`` low is taken.

BIST
----

Writing ``BIST_CTRL`` bit 0 clears ``CTRL.DP_RUN``, waits until no SRAM is in use, and runs March C- on each of the nine SRAMs in turn (5,120 operations and 4 cycles of selection and flush each, about 46,140 core cycles from the write to the end). The run has a fixed length. If the datapath was running, ``ing_stall`` rises at the ``core_clk`` edge at which the start clears ``DP_RUN``, and with ``IRQ_ENABLE`` bit 3 set ``irq`` rises exactly 46,136 core cycles after that edge. ``BIST_STATUS.busy`` is high meanwhile. At the end ``done`` and ``all passed`` are set, and bits 24:16 show a failing macro in the order ``VPDIR``, ``VPCTX``, ``VCDIR``, ``VCCTX`` bank 0, ``VCCTX`` bank 1, ``LEAF``, ``LINK``, ``CBUF`` bank 0, ``CBUF`` bank 1. ``IRQ_STATUS`` bit 3 is set. The datapath stays in reset until the host writes ``DP_RUN`` = 1 after reloading the tables. A BIST start while BIST is busy is ignored.

Test mode
---------

With ``test_mode`` = 1 every clock domain runs on ``core_clk``, and every internal reset follows ``rst_n`` directly, asserting and releasing with it. Test mode changes only the clocks, the reset network and ``ega_data``, which carries the scan outputs. All other logic keeps its function, so that a capture tests it as it works:

- The soft-reset bits (``CTRL.DP_RUN`` = 0, ``ING_RST``, ``EGA_RST``, ``EGB_RST``) are held off the reset network. They reset no domain and hold no port, so with ``DP_RUN`` = 0 the datapath still builds its free list after ``rst_n`` and opens ingress.
- Their synchronous effects stay. The egress reader of a port whose bit is 1 discards every copy to that port, and while ``ING_RST`` is 1 the cell writer takes no cell, so ingress stalls once the ingress FIFO is full. The registers show the logic as it runs, so with ``DP_RUN`` = 0 ``STATUS.DP_READY``, ``FREE_SLOTS`` and ``FREE_DESC`` report a running datapath.
- The SPI domain runs on ``core_clk`` and ignores ``spi_cs_n``. The slave takes one frame after each release of ``rst_n``, one bit at each rising edge of ``core_clk`` from the first.

With ``scan_en`` = 1 the eight scan chains shift one bit per rising edge of ``core_clk``, from ``ing_data[i]`` to ``ega_data[i]``. Chain lengths are in the pad list.

Derivative 2k
-------------

Release 2.0 (``xlt_chip_2k``) is a derivative with twice the VC connections and leaves, in the same package with the same pins, clocks, registers and function as release 1.4. Everything above holds for it, apart from the differences listed here.

.. list-table::
   :header-rows: 1

   * - table
     - release 1.4
     - release 2.0
   * - ``VPDIR``
     - 512 x 64
     - 512 x 64
   * - ``VPCTX``
     - 512 x 32
     - 512 x 32
   * - ``VCDIR``
     - 512 x 64
     - 1,024 x 64
   * - ``VCCTX``
     - 1,024 x 32 in two banks, 1,024 connections
     - 2,048 x 32 in two banks of 1,024 by address bit 0, 2,048 connections
   * - ``LEAF``
     - 512 x 64, 512 leaves
     - 1,024 x 64, 1,024 leaves
   * - ``LINK``
     - 512 x 32
     - 512 x 32
   * - ``CBUF``
     - 1,024 x 64 in two banks, 146 cells
     - unchanged

Every pointer into an enlarged table is one bit wider, so the word layouts change as follows. Fields not named keep their bits.

.. list-table::
   :header-rows: 1

   * - word
     - field
     - release 1.4
     - release 2.0
   * - ``VPCTX``, VP-switched, not inline
     - leaf head
     - 8:0
     - 9:0
   * - ``VPCTX``, VC-switched
     - VC directory base
     - 8:0
     - 9:0
   * - ``VPCTX``, VC-switched
     - VC directory size in groups of 32 VCIs, 0 to 2048
     - 20:9
     - 21:10
   * - ``VCDIR``
     - VC context base
     - 41:32 (0 to 1023)
     - 42:32 (0 to 2047)
   * - ``VCDIR``
     - reserved, written 0
     - 63:42
     - 63:43
   * - ``VCCTX``, not inline
     - leaf head
     - 8:0
     - 9:0
   * - ``LEAF``
     - next leaf
     - 8:0
     - 9:0

Additions are mod 512 into ``VPCTX``, mod 1024 into ``VCDIR`` and mod 2048 into ``VCCTX``. The VC directory address is the base plus ``VCI[15:5]`` mod 1024, and the VC context address is the base plus the count of set bitmap bits below ``VCI[4:0]``, mod 2048.

A walk that reaches 1,024 leaves without a last flag stops there, keeps the 1,024 copies and counts ``CNT_WALK`` (``IRQ_STATUS`` bit 2). The latency limit of 12 core cycles holds at every address of every table.

``TBL_ADDR`` bits 10:0 are the word address and bits 14:12 the table, and both read back as written, whatever the table. ``VCCTX`` and ``CBUF`` pick their bank by address bit 0. The 512-word tables ignore address bits 10:9, and ``VCDIR``, ``LEAF`` and ``CBUF`` ignore bit 10. The increment after a write counts over bits 10:0 and wraps from 2047 to 0, so a table whose last word is written next addresses the word that the incremented ignored bits select. ``ID`` reads 0x584C5412 (derivative 1, revision 2).

BIST runs March C- on each of the nine SRAMs in the same order, with 10 operations per word: 5,120 operations on each of ``VPDIR``, ``VPCTX``, ``LINK`` and the two ``CBUF`` banks, and 10,240 on each of ``VCDIR``, the two ``VCCTX`` banks and ``LEAF``, with 4 cycles of selection and flush each, about 66,620 core cycles from the write to the end. With ``IRQ_ENABLE`` bit 3 set ``irq`` rises exactly 66,616 core cycles after the edge at which the start clears ``DP_RUN`` (46,136 in release 1.4). The failing-macro bits 24:16 of ``BIST_STATUS`` keep their order, and a BIST start clears them, as in every release.
