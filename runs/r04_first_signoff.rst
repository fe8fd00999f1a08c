R04: first whole sign-off of the routed chip
============================================

The layout was built with ``make gds`` in the project's build folder from commit 94f6901. Its GDS took a draft of ``flow/gds_fill.py`` that was being edited at the time, so the fill of this GDS (the kit's metal fill plus a draft own fill) matches no commit; commit 922d3ac has the finished fill. Sign-off ran on it in four parts, each with its own output folder: every group but the decks (11.6 minutes at 8 cores), the crossings and equivalence checks again after the crossing list of commit 7ca1bdb, power and IR drop again with the workload of commit 107358d, and the decks.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - function
     - design, bench, coverage and gatesim pass; mutants 25 of 30 (83.3%, bar 85%) and 14 of 20 in control logic
   * - logic
     - size, structure, equiv and rtl pass (equiv and rtl once ``test_mode`` is held at 0 with ``scan_en``); crossings fail on the reset scheme (below)
   * - timing
     - corners, parasitics, electrical, clocks, sdc, constrained and exceptions pass; slack 82 of 84
   * - layout
     - placement, macros, grid, routing and antenna pass; power 99.9 mW and IR drop 0.70% (8.4 mV) pass with the workload of commit 107358d
   * - decks
     - drc and lvs pass (density rules included, extra rules left out; 831 bond-pad Pad.fR markers inside the kit's black boxes are not counted)

Main figures: setup slack -0.393 ns (``spi_miso`` in ``shift`` and ``capture`` at the slow corner; every other endpoint meets, ``func`` and ``bist`` by +0.6 ns), hold slack +0.038 ns, 33,191 synthesized cells, die 6.106 mm2, core 2.824 mm2, cell area 0.654 mm2, 2.97 m of signal wire.

Misses and their causes:

- ``spi_miso`` is launched on the falling edge of the SPI clock, so it has half a scan period in test mode. The clock-tree stage tapped the SPI clock mux's test input late, to balance it with the core tree, and the path missed by 0.39 ns. The tap is moved to the core tree's root in commit 922d3ac.
- Power and IR drop need the workload run with every clock no faster than sign-off's periods. The bench loaded its tables with a fast SPI clock (10 ns), so the first attempt stopped. Commit 107358d runs the power workload with ``+nominal_spi`` and takes activity over the traffic alone (126 us); power is then 99.9 mW, of which 56.2 mW in the pads, and the drop 0.70%.
- Crossings: the chip reset reaches the datapath and the collars only through the ``reset_sync`` outputs in the RTL, but the search reports ``rst_n`` at collar and datapath registers as the first stages of a reset chain (in ``bist`` with the collars' BIST enables held by case analysis, and then in ``func``). The cause has not been found.
- Mutants: the gated BIST clock added a survivor (the clock inverted at the gate), which took the score under the bar. Commit 13d4b08 adds bench checks for seven survivors; CI on that commit passes with 27 of 30 and 19 of 20.
- Record: no row yet in runs/signoff.csv.
