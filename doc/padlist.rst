Pad list
========

launeddas-xlt sits in a 68-pin QFN with 17 pads on each side: 52 signal pads, three core supply pairs and five I/O supply pairs. Every side has its own I/O supply pair, and each core rail is fed from at least two sides. Each pad has a 70 um bond pad outside its pad cell. This list is the hand-off to the line card and to chip integration.

Electrical
----------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core supply ``VDD``
     - 1.2 V, signed off from 1.08 V to 1.32 V
   * - I/O supply ``IOVDD``
     - 3.3 V, signed off from 3.0 V to 3.6 V
   * - input pads
     - ``sg13g2_IOPadIn``, 0.22 pF, no pull resistor
   * - output pads
     - ``sg13g2_IOPadOut16mA``, 16 mA, into 10 pF at most
   * - board edges at the inputs
     - 1 ns at most
   * - output edge into 10 pF
     - 3.7 ns at the slow corner, 1.7 ns at the fast corner

The input budgets below hold for board edges of 1 ns or less. The input pad's falling delay grows with a slower edge (1.8 ns at the slow corner for a 2.4 ns edge against 1.1 ns for 1 ns).

Timing convention
-----------------

Every budget is measured at our pins against the rising edge of the named clock at its own pin. An input delay is the time from that edge to the data at our input pin. An output delay follows the usual constraint convention: the maximum is the time that the receiver and the board need before the next edge, and a minimum of -1.0 ns is a hold of 1.0 ns after the edge. ``ega_clk`` and ``egb_clk`` are outputs, so the egress buses are timed at our pins against the forwarded clock as it leaves us. Their data are valid from 5.8 ns before each rising edge of the forwarded clock until 1.0 ns after it. The SPI runs in mode 0.

Sign-off slack at the ports
---------------------------

The table gives the worst slack of each group of ports against its budget, in ns, in the functional mode of the release run R09 at the slow and fast corners. It was taken by ``make port-timing`` (``flow/port_timing.tcl``) on R09's final layout with the sign-off run's parasitics and ``constraints/func.sdc``. A dash marks a check that the budget does not have.

.. list-table::
   :header-rows: 1

   * - ports
     - budget
     - setup, slow
     - hold, slow
     - setup, fast
     - hold, fast
   * - ``ing_data[7:0]``
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - +2.892
     - +1.554
     - +4.341
     - +1.089
   * - ``ing_soc``, ``ing_tag[1:0]``, ``ing_valid``
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - +2.985
     - +1.973
     - +4.371
     - +1.404
   * - ``ing_stall``
     - valid 7.86 ns after ``ing_clk`` until 1.0 ns after the next edge
     - +0.669
     - +4.788
     - +4.574
     - +1.199
   * - ``ega_data[7:0]``, ``ega_soc``, ``ega_tag[1:0]``, ``ega_valid``
     - output delay 5.8 ns max, -1.0 ns min to ``ega_clk``
     - +1.165
     - +2.384
     - +4.360
     - +0.136
   * - ``egb_data[7:0]``, ``egb_soc``, ``egb_tag[1:0]``, ``egb_valid``
     - output delay 5.8 ns max, -1.0 ns min to ``egb_clk``
     - +1.099
     - +2.408
     - +4.310
     - +0.158
   * - ``spi_mosi``, ``spi_cs_n``
     - input delay 0 to 40 ns after ``spi_sclk``
     - +3.904
     - +3.259
     - +6.843
     - +1.252
   * - ``spi_miso``
     - output delay 40 ns max, 0 ns min to ``spi_sclk``
     - +1.515
     - +56.811
     - +5.819
     - +52.980
   * - ``ega_stall``, ``egb_stall``
     - asynchronous, bounded by 12.86 ns to the synchronizer
     - +10.929
     - -
     - +11.653
     - -
   * - ``rst_n``
     - asynchronous, bounded by one core period to the reset synchronizers
     - +3.139
     - -
     - +6.405
     - -
   * - ``irq``
     - bounded by one core period from its register
     - +2.840
     - -
     - +6.178
     - -

Pads
----

West side, ingress
~~~~~~~~~~~~~~~~~~

Slots are counted from south to north.

.. list-table::
   :header-rows: 1
   :widths: 5 20 15 19 5 24 6 14

   * - slot
     - pad
     - port or net
     - cell
     - dir
     - timing
     - load
     - test mode
   * - 1
     - ``u_pad_ing_data_0``
     - ``ing_data[0]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     - scan input of chain 0
   * - 2
     - ``u_pad_ing_data_1``
     - ``ing_data[1]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     - scan input of chain 1
   * - 3
     - ``u_pad_ing_data_2``
     - ``ing_data[2]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     - scan input of chain 2
   * - 4
     - ``u_pad_ing_data_3``
     - ``ing_data[3]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     - scan input of chain 3
   * - 5
     - ``u_pad_west_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     -
     - pad supply, 3.3 V
     -
     -
   * - 6
     - ``u_pad_ing_data_4``
     - ``ing_data[4]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     - scan input of chain 4
   * - 7
     - ``u_pad_ing_data_5``
     - ``ing_data[5]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     - scan input of chain 5
   * - 8
     - ``u_pad_west_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     -
     - core supply, 1.2 V
     -
     -
   * - 9
     - ``u_pad_ing_clk``
     - ``ing_clk``
     - ``sg13g2_IOPadIn``
     - in
     - clock, 77.76 MHz, from the framer
     - 0.22 pF
     - replaced by ``core_clk``
   * - 10
     - ``u_pad_west_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     -
     - pad ground
     -
     -
   * - 11
     - ``u_pad_ing_data_6``
     - ``ing_data[6]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     - scan input of chain 6
   * - 12
     - ``u_pad_ing_data_7``
     - ``ing_data[7]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     - scan input of chain 7
   * - 13
     - ``u_pad_ing_soc``
     - ``ing_soc``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     -
   * - 14
     - ``u_pad_ing_tag_0``
     - ``ing_tag[0]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     -
   * - 15
     - ``u_pad_ing_tag_1``
     - ``ing_tag[1]``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     -
   * - 16
     - ``u_pad_ing_valid``
     - ``ing_valid``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 1.0 ns min, 6.4 ns max after ``ing_clk``
     - 0.22 pF
     -
   * - 17
     - ``u_pad_ing_stall``
     - ``ing_stall``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.0 ns max, -1.0 ns min against ``ing_clk``
     - 10 pF
     -

North side, egress A
~~~~~~~~~~~~~~~~~~~~

Slots are counted from west to east.

.. list-table::
   :header-rows: 1
   :widths: 5 20 15 19 5 24 6 14

   * - slot
     - pad
     - port or net
     - cell
     - dir
     - timing
     - load
     - test mode
   * - 1
     - ``u_pad_ega_data_0``
     - ``ega_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     - scan output of chain 0
   * - 2
     - ``u_pad_ega_data_1``
     - ``ega_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     - scan output of chain 1
   * - 3
     - ``u_pad_ega_data_2``
     - ``ega_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     - scan output of chain 2
   * - 4
     - ``u_pad_ega_data_3``
     - ``ega_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     - scan output of chain 3
   * - 5
     - ``u_pad_north_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     -
     - pad supply, 3.3 V
     -
     -
   * - 6
     - ``u_pad_ega_data_4``
     - ``ega_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     - scan output of chain 4
   * - 7
     - ``u_pad_ega_data_5``
     - ``ega_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     - scan output of chain 5
   * - 8
     - ``u_pad_north_vss``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     -
     - core ground
     -
     -
   * - 9
     - ``u_pad_ega_clk``
     - ``ega_clk``
     - ``sg13g2_IOPadOut16mA``
     - out
     - forwarded ``egr_clk``, 77.76 MHz
     - 10 pF
     - carries ``core_clk``
   * - 10
     - ``u_pad_north_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     -
     - pad ground
     -
     -
   * - 11
     - ``u_pad_ega_data_6``
     - ``ega_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     - scan output of chain 6
   * - 12
     - ``u_pad_ega_data_7``
     - ``ega_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     - scan output of chain 7
   * - 13
     - ``u_pad_ega_soc``
     - ``ega_soc``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     -
   * - 14
     - ``u_pad_ega_tag_0``
     - ``ega_tag[0]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     -
   * - 15
     - ``u_pad_ega_tag_1``
     - ``ega_tag[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     -
   * - 16
     - ``u_pad_ega_valid``
     - ``ega_valid``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``ega_clk``
     - 10 pF
     -
   * - 17
     - ``u_pad_ega_stall``
     - ``ega_stall``
     - ``sg13g2_IOPadIn``
     - in
     - asynchronous, see Stalls
     - 0.22 pF
     -

East side, egress B
~~~~~~~~~~~~~~~~~~~

Slots are counted from south to north.

.. list-table::
   :header-rows: 1
   :widths: 5 20 15 19 5 24 6 14

   * - slot
     - pad
     - port or net
     - cell
     - dir
     - timing
     - load
     - test mode
   * - 1
     - ``u_pad_egb_data_0``
     - ``egb_data[0]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 2
     - ``u_pad_egb_data_1``
     - ``egb_data[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 3
     - ``u_pad_egb_data_2``
     - ``egb_data[2]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 4
     - ``u_pad_egb_data_3``
     - ``egb_data[3]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 5
     - ``u_pad_east_iovdd``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     -
     - pad supply, 3.3 V
     -
     -
   * - 6
     - ``u_pad_egb_data_4``
     - ``egb_data[4]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 7
     - ``u_pad_egb_data_5``
     - ``egb_data[5]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 8
     - ``u_pad_east_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     -
     - core supply, 1.2 V
     -
     -
   * - 9
     - ``u_pad_egb_clk``
     - ``egb_clk``
     - ``sg13g2_IOPadOut16mA``
     - out
     - forwarded ``egr_clk``, 77.76 MHz
     - 10 pF
     - carries ``core_clk``
   * - 10
     - ``u_pad_east_iovss``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     -
     - pad ground
     -
     -
   * - 11
     - ``u_pad_egb_data_6``
     - ``egb_data[6]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 12
     - ``u_pad_egb_data_7``
     - ``egb_data[7]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 13
     - ``u_pad_egb_soc``
     - ``egb_soc``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 14
     - ``u_pad_egb_tag_0``
     - ``egb_tag[0]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 15
     - ``u_pad_egb_tag_1``
     - ``egb_tag[1]``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 16
     - ``u_pad_egb_valid``
     - ``egb_valid``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 5.8 ns max, -1.0 ns min against ``egb_clk``
     - 10 pF
     -
   * - 17
     - ``u_pad_egb_stall``
     - ``egb_stall``
     - ``sg13g2_IOPadIn``
     - in
     - asynchronous, see Stalls
     - 0.22 pF
     -

South side, clocks, SPI, reset and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Slots are counted from west to east.

.. list-table::
   :header-rows: 1
   :widths: 5 20 15 19 5 24 6 14

   * - slot
     - pad
     - port or net
     - cell
     - dir
     - timing
     - load
     - test mode
   * - 1
     - ``u_pad_south_iovdd_1``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     -
     - pad supply, 3.3 V
     -
     -
   * - 2
     - ``u_pad_irq``
     - ``irq``
     - ``sg13g2_IOPadOut16mA``
     - out
     - asynchronous level, active high
     - 10 pF
     -
   * - 3
     - ``u_pad_test_mode``
     - ``test_mode``
     - ``sg13g2_IOPadIn``
     - in
     - static, 0 in functional use
     - 0.22 pF
     - held at 1
   * - 4
     - ``u_pad_scan_en``
     - ``scan_en``
     - ``sg13g2_IOPadIn``
     - in
     - static, 0 in functional use
     - 0.22 pF
     - shift enable
   * - 5
     - ``u_pad_rst_n``
     - ``rst_n``
     - ``sg13g2_IOPadIn``
     - in
     - asynchronous, low for at least 100 ns
     - 0.22 pF
     - clears every domain
   * - 6
     - ``u_pad_spi_cs_n``
     - ``spi_cs_n``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 0 ns min, 40 ns max after ``spi_sclk`` falls
     - 0.22 pF
     -
   * - 7
     - ``u_pad_spi_sclk``
     - ``spi_sclk``
     - ``sg13g2_IOPadIn``
     - in
     - clock, 10 MHz at most
     - 0.22 pF
     - replaced by ``core_clk``
   * - 8
     - ``u_pad_south_vss_1``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     -
     - core ground
     -
     -
   * - 9
     - ``u_pad_core_clk``
     - ``core_clk``
     - ``sg13g2_IOPadIn``
     - in
     - clock, 116.64 MHz
     - 0.22 pF
     - scan clock, 25 MHz at most
   * - 10
     - ``u_pad_south_vdd``
     - ``VDD``
     - ``sg13g2_IOPadVdd``
     -
     - core supply, 1.2 V
     -
     -
   * - 11
     - ``u_pad_spi_mosi``
     - ``spi_mosi``
     - ``sg13g2_IOPadIn``
     - in
     - input delay 0 ns min, 40 ns max after ``spi_sclk`` falls
     - 0.22 pF
     -
   * - 12
     - ``u_pad_spi_miso``
     - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     - out
     - output delay 40 ns max, 0 ns min against ``spi_sclk`` rising
     - 10 pF
     -
   * - 13
     - ``u_pad_south_iovss_1``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     -
     - pad ground
     -
     -
   * - 14
     - ``u_pad_egr_clk``
     - ``egr_clk``
     - ``sg13g2_IOPadIn``
     - in
     - clock, 77.76 MHz reference
     - 0.22 pF
     - replaced by ``core_clk``
   * - 15
     - ``u_pad_south_vss_2``
     - ``VSS``
     - ``sg13g2_IOPadVss``
     -
     - core ground
     -
     -
   * - 16
     - ``u_pad_south_iovdd_2``
     - ``IOVDD``
     - ``sg13g2_IOPadIOVdd``
     -
     - pad supply, 3.3 V
     -
     -
   * - 17
     - ``u_pad_south_iovss_2``
     - ``IOVSS``
     - ``sg13g2_IOPadIOVss``
     -
     - pad ground
     -
     -

Die and bond pads
-----------------

Releases 1.3 and 2.0 keep every pad, its side and its slot, so the bond order and the package's bond diagram are
release 1.2's. Release 1.3's die is smaller and release 2.0's larger, and the slots spread evenly along each side of
the core. Slot k of a side has its bond
pad centred at the first slot's position plus (k - 1) times the pitch, along the side, counted from the die's lower
left corner, within half a micron, since each pad cell's place is rounded to a whole micron (the final layouts
of R21, R24 and R34).

.. list-table::
   :header-rows: 1

   * - release
     - die
     - west and east, slot 1 and pitch
     - north and south, slot 1 and pitch
   * - 1.0 to 1.2
     - 2471.0 x 2471.0 um
     - y = 449.82 um, 98.28 um
     - x = 439.94 um, 99.42 um
   * - 1.3
     - 2302.0 x 2302.0 um
     - y = 412.80 um, 92.28 um
     - x = 411.50 um, 92.44 um
   * - 2.0
     - 2586.0 x 2586.0 um
     - y = 421.25 um, 109.18 um
     - x = 420.31 um, 109.10 um

Supplies
--------

Each supply pad joins its rail in the pad ring. The core rails leave the ring through the pads' core-side pins to the core ring on TopMetal1 and TopMetal2, which feeds the grid of the standard cells and the SRAMs. The I/O rails stay in the ring and supply the drivers and receivers of the signal pads.

.. list-table::
   :header-rows: 1

   * - rail
     - voltage
     - pads
     - feeds
   * - ``VDD``
     - 1.2 V
     - ``u_pad_west_vdd``, ``u_pad_east_vdd``, ``u_pad_south_vdd``
     - core ring and grid: standard cells, the SRAMs' ``VDD!`` and ``VDDARRAY!``, and the core side of every pad cell
   * - ``VSS``
     - 0 V
     - ``u_pad_north_vss``, ``u_pad_south_vss_1``, ``u_pad_south_vss_2``
     - core ring and grid, as ``VDD``
   * - ``IOVDD``
     - 3.3 V
     - ``u_pad_west_iovdd``, ``u_pad_north_iovdd``, ``u_pad_east_iovdd``, ``u_pad_south_iovdd_1``, ``u_pad_south_iovdd_2``
     - output drivers and input receivers of the 52 signal pads
   * - ``IOVSS``
     - 0 V
     - ``u_pad_west_iovss``, ``u_pad_north_iovss``, ``u_pad_east_iovss``, ``u_pad_south_iovss_1``, ``u_pad_south_iovss_2``
     - as ``IOVDD``

Sign-off takes the static drop of ``VDD`` and ``VSS`` with the core rails fed only at their three pads each.

Stalls
------

The framer must stop within 4 bytes after the first rising edge of ``ing_clk`` at which it samples ``ing_stall`` high, and it may resume at any edge at which it samples it low. ``ing_stall`` comes from a register clocked by ``ing_clk`` next to its pad, so the framer samples it at the edge after the one that launched it. At our pin it is valid from 7.86 ns after a rising edge of ``ing_clk`` (at the ``ing_clk`` pin) until 1.0 ns after the next one. We take every byte sent within these rules, at every ``FIFO_DEPTH``.

``ega_stall`` and ``egb_stall`` are asynchronous and pass through a 2-flop synchronizer. After a stall rises at our pin the port launches at most 4 more bytes. A byte launched just before the stall arrived reaches the receiver at the next forwarded edge, so the receiver must be able to take 5 bytes after it raises stall. Once the stall is low at our pin before a rising edge of the forwarded clock, the port launches its next byte within 6 edges, counting that edge as the first. A stall may last indefinitely. The cell buffer, common to both ports, then fills and ingress stalls, so the other egress port runs dry as well.

Test mode
---------

With ``test_mode`` at 1 every domain runs on ``core_clk``, which is then the scan clock of 25 MHz at most. ``scan_en`` at 1 shifts the eight chains by one bit per rising edge, from ``ing_data[i]`` to ``ega_data[i]``. In ``shift`` and ``capture`` every input has 10 ns after the rising edge of ``core_clk`` at its pin, and every output must be sampled 10 ns before the next rising edge or later.

.. list-table::
   :header-rows: 1

   * - chain
     - scan input
     - scan output
     - length
   * - 0 to 7
     - ``ing_data[i]``
     - ``ega_data[i]``
     - release 1.0: 666 flops (chains 0, 1 and 4 to 7) or 667 (chains 2 and 3). Release 1.1: 666 (chains 0, 1 and 5 to 7), 672 (chain 2), 667 (chain 3) and 708 (chain 4). Release 1.2: 672 (chains 0 to 3 and 5 to 7) or 673 (chain 4). Release 1.4: 672 (chains 3, 5 and 7) or 673 (chains 0 to 2, 4 and 6). Release 2.0: 674 (chains 1 to 5 and 7) or 675 (chains 0 and 6)

A bit reaches the scan output as many cycles after it was applied as its chain has flops, since the lockup latches add no cycle. Chain 0 is the exception, because it begins with the falling-edge MISO register of the SPI slave, which takes a bit applied 10 ns after a rising edge at the falling edge of the same cycle. Its bits therefore come out after 665 cycles in releases 1.0 and 1.1. Release 1.1's ECO puts its new registers into chains 2 and 4 beside registers of the same unit, and leaves the order of every release 1.0 register as it was. Release 1.2's chains are stitched anew, with 6 lockup latches, and the MISO register begins chain 3, whose bits come out after 671 cycles (the chains of run R21's layout). Release 1.4's chains are stitched anew on release 1.3's floorplan, with 7 lockup latches, and hold every flop of its netlist but the spares'. The MISO register begins chain 4, whose bits come out after 672 cycles. Release 2.0's chains are stitched anew on its own floorplan, with 8 lockup latches, and hold every flop of its netlist but the spares'. The MISO register begins chain 5, whose bits come out after 673 cycles (the chains of run R36's layouts).

``test_mode`` and ``scan_en`` must be tied to ground on the line card, since their pads have no pull resistor.
