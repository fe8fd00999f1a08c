R09 and R10: release runs
=========================

Both are one ``make signoff`` from a clean clone, at 8 threads: R09 from commit 9072e31 and R10, the release run, from commit 9945a39. They built the same layout (the flow repeats exactly at a fixed thread count, and the commits between them change only the testbench and documents).

R09
---

R09 passed 29 sign-off checks and failed one:

.. code-block:: text

   FAIL  gatesim      23 of 24 items passed
           fail final/test=test_mode: fails from seed1, seed2, seed3, ones: BENCH FAIL: test_mode, 8 errors,
           ERROR egress A tag 1: copy 41 01 41 01 01 ..., expected 00 00 00 00 00

In test mode ``ega_data`` carries the scan outputs. The RTL ties them low, and the bench expected zeros on port A, but in the stitched final netlist they are the last flops of the chains. Commit 838f92c takes port A's bytes as 0 on both sides of the comparison while test mode is on. ``signoff run --only bench,gatesim`` then passed 24 of 24 on the same layout. Every own check of ``make signoff`` passed on R09.

R10
---

R10 took 50 minutes. Every check of ``make signoff`` passed:

.. code-block:: text

   PASS  crossings    16 of 16 items passed
   PASS  slack        84 of 84 items passed
   PASS  clocks       32 of 32 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  lvs          25 of 25 items passed
   PASS  drc          3 of 3 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   scan shift: PASS, 8 chains of 2796 cycles
   bist netlist: PASS, 9 macros in 46139 core cycles
   read-views: every view read back
   check_reset_reach: PASS func
   check_tm2_spacing: PASS wide TopMetal2 lines keep 5 um where they run side by side over 50 um
   make signoff: sign-off and every own check passed

The other sign-off checks (lock, design, size, structure, bench, equiv, antenna, coverage, placement, grid, parasitics, electrical, corners, macros, constrained, exceptions, sdc, power, routing, rtl, ir, mutants, goals) passed as well. Frozen, rebuilt, levels and faults had nothing to judge. The kit's extra DRC rules were not run (``decks.extra_rules`` is false). The figures below are R10's.

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - R05
     - R07
     - R09 and R10
   * - setup slack, every mode and corner (ns)
     - +0.519
     - +0.034
     - +0.700
   * - hold slack (ns)
     - +0.049
     - +0.091
     - +0.121
   * - worst egress hold at the fast corner (ns)
     - not read
     - not read
     - +0.136 (``ega_data[1]``)
   * - port skew, shift and capture, slow (ns)
     - 1.254, fail
     - 1.899, fail
     - pass
   * - power, functional workload (mW)
     - 98.6
     - 100.2
     - 96.2
   * - IR drop, VDD / VSS
     - 0.68%
     - not read
     - 0.44% (5.3 mV) / 0.63% (7.6 mV)
   * - standard-cell area (um2)
     - 653,955
     - 670,720
     - 658,250
   * - synthesized cells
     - 33,045
     - 33,112
     - 33,112 (31,748 without buffers and ties)
   * - DRC with density / LVS
     - 224 M5Fil.c / clean
     - clean / clean
     - clean / clean
   * - mutants, all / control
     - 27 of 30 / 19 of 20
     - pass
     - 28 of 30 / 20 of 20
   * - coverage, lines / branches
     - pass
     - pass
     - 99.4% / 98.5%

The two mutants that survive are listed in the README with the reason that no bench run catches them.

Own checks
----------

- Floorplan and scan targets: die 2471.0 um square, core 1690.1 x 1670.8 um, aspect 1:1.012, utilization 56.0% at the floorplan, nine macros, eight chains of 666 and 667 flops.
- Reset reach: ``rst_n`` reaches 101 registers in func and bist, the 16 reset synchronizer stages and the SPI slave, and no other.
- Scan shift on the final netlist: every chain traced to the stitch report (5,330 flops, 5 lockup latches), and 0101, 0011 and random patterns through all eight with no wrong bit. The copy with chain 3 broken fails that chain alone.
- Netlist BIST at 116.64 MHz: all nine macros pass in 46,139 core cycles, as derived in the test structure note. The copy with a fault planted in ``u_vcctx1`` fails that macro alone.
- Clock trees, at every pin of every tree, in every mode at both corners: the worst slew is 0.412 ns at ``u_cbuf0``'s ``A_CLK`` at the slow corner, against the 0.5 ns of the constraints.
- Electromigration on ``VDD`` and ``VSS`` from the sign-off currents, signal wires on Metal1 to Metal5 only, and TopMetal2 wide-line spacing (closest side-by-side run 5.000 um) pass.

Clock trees of the functional mode from the clock-tree check:

.. list-table::
   :header-rows: 1

   * - clock
     - registers
     - insertion, slow (ns)
     - skew, slow (ns)
     - insertion, fast (ns)
     - skew, fast (ns)
   * - ``core_clk``
     - 4,912
     - 1.734 to 2.677
     - 0.943
     - 0.762 to 1.151
     - 0.389
   * - ``ing_clk``
     - 251
     - 1.489 to 1.902
     - 0.413
     - 0.647 to 0.825
     - 0.177
   * - ``egr_clk``
     - 86
     - 2.028 to 2.131
     - 0.103
     - 0.885 to 0.948
     - 0.063
   * - ``spi_sclk``
     - 86
     - 1.260 to 2.486
     - 1.226
     - 0.528 to 1.453
     - 0.925

The SPI skew is the falling-edge ``miso`` register, which is clocked late on purpose. The core skew includes the BIST controller behind its clock gate.

Each SRAM's clock leads the registers at its pins by the lead below, against the plan's window of 0.65 to 4.0 ns at the slow corner and 0.24 to 2.23 ns at the fast one:

.. list-table::
   :header-rows: 1

   * - macro
     - lead, slow (ns)
     - lead, fast (ns)
   * - ``u_vpdir``
     - 1.074 to 1.335
     - 0.464 to 0.566
   * - ``u_vpctx``
     - 1.079 to 1.342
     - 0.466 to 0.569
   * - ``u_vcdir``
     - 1.208 to 1.308
     - 0.512 to 0.552
   * - ``u_vcctx0``
     - 0.872 to 1.120
     - 0.386 to 0.482
   * - ``u_vcctx1``
     - 1.225 to 1.309
     - 0.520 to 0.553
   * - ``u_leaf``
     - 1.051 to 1.304
     - 0.452 to 0.550
   * - ``u_link``
     - 1.186 to 1.459
     - 0.511 to 0.615
   * - ``u_cbuf0``
     - 1.139 to 1.386
     - 0.451 to 0.548
   * - ``u_cbuf1``
     - 1.241 to 1.300
     - 0.508 to 0.540

BIST window power
-----------------

The power check was run on the same layout over the BIST window of ``+test=bist`` (``signoff run --only power -D "power_run=test=bist +nominal_spi" -D power_from=bist_from_ns -D power_to=bist_to_ns -D power_mode=bist``). The window runs from the start of the march to its end (26.8 us to 422.4 us of the run). BIST takes 59.7 mW against 96.2 mW for the functional workload, because it marches one macro at a time with the datapath in reset.

Hand-off views
--------------

``make read-views`` read every view back with a tool other than the one that wrote it:

.. code-block:: text

   read_views: SPEF slow: 41496 nets, drivers 0 unannotated, 0 partially unannotated, 0 nets missing
   read_views: func slow setup WNS 0.510 ns, hold WNS 0.311 ns
   read_views: func fast setup WNS 4.306 ns, hold WNS 0.119 ns
   read_views: Liberty model at slow against the pad list's budgets: passed
   read_views: fast ega_data[1] output delay 5.8 / -1.0 against ega_clk: setup 4.475, hold 0.094
   read_views: die 2471.0 x 2471.0 um in the plan, LEF outline (0.0, 0.0, 2471.0, 2471.0), GDS top cell (0.0, 0.0, 2471.0, 2471.0)
   read_views: GDS pad ring: 68 pad cells, 68 bond pads, 4 corner cells, 244 pad fillers
   read_views: KLayout and Magic each read 128 and 128 cells placed 800552 and 800552 times in xlt_chip

- OpenSTA linked the netlist with the kit's Liberty of each corner, read each corner's SPEF with every net annotated, and read the SDC view of each mode (func, shift, capture, bist) with no unmatched object. Its slack is the router's extraction, not sign-off's, and is given for the record.
- Yosys and OpenSTA read the three Liberty models. Every signal port of the pad list is there with its direction, and each port budget of the pad list is met on a board model at the slow and fast corners. The model is up to 0.04 ns more pessimistic than the netlist at the egress hold, because it loses the credit for the common path of data and forwarded clock.
- KLayout read the LEF and the GDS, and Magic the GDS. The outline is the frozen die, every bond-pad pin lies on its bond pad in pad-list order on its side, 70 um inside the die edge, and the GDS holds the seal ring and fill on nine layers.

Each of these checks was seen to fail on a damaged copy of its view: a netlist with an unknown cell, a SPEF with one net removed, an SDC with a misspelt pin, a Liberty model with a port turned round or 3 ns added to an arc, a LEF with a pin moved by 30 um or turned round or an outline 1 um narrower, and a GDS without seal ring or Metal3 fill or with another top cell.

Not checked: the LEF's TopMetal2 obstruction over the bond-pad pins, and the model's timing in the scan modes, which the model does not cover.
