R03: first routed layouts and the first sign-off of layout and timing
=====================================================================

Two routed layouts were built in a scratch folder with the flow as in commit c401140 (4 threads, 8 for detailed routing) on the RTL of the time, and sign-off's layout and timing groups were run on them.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - slow setup (ns)
     - fast hold (ns)
     - global-route overflow
     - router violations
     - cell area (um2)
     - sign-off
   * - A
     - before the gated BIST clock
     - +0.616
     - +0.047
     - 169 gcell edges over the reduced capacity
     - 0
     - 658,710
     - 12 of 13 groups pass; ``clocks`` fails
   * - B
     - commit 9 of the RTL with the gated BIST clock
     - +0.667 (router's extraction)
     - +0.081 (router's extraction)
     - 58 gcell edges
     - 0
     - 61.3% utilization
     - ``slack`` 82 of 84

Run A failed ``clocks`` on the port skew of the ``ing_stall`` register: ``u_core.u_ing_port.ing_stall`` was clocked at 1.206 ns against a mean of 2.062 ns (0.856 ns, limit 0.5 ns) in ``func`` and ``bist``, and by 1.43 ns against 1.2 ns in ``shift`` and ``capture``. It had been tapped early for its output budget. The tree stage now hangs it 0.4 ns ahead of its domain's mean, inside the limit.

Run B failed ``slack`` on ``spi_miso`` in ``shift`` and ``capture`` at the slow corner (-0.39 ns). Balancing the SPI clock mux's test input against the core tree made the SPI tree late in test mode, and MISO is launched on the falling edge, so it has half a scan period. The fix is to tap that mux input at the core tree root; it is being built.

Clock trees in run B (tree builder's report): core 4,913 sinks, 1.98 to 2.05 ns insertion, 72 ps skew; egress 87 sinks, 1.64 ns, 13 ps; the gated BIST clock 27 sinks, 1.5 ps. The SRAMs lead their registers by 0.69 to 1.22 ns at the slow corner and 0.31 to 0.54 ns at the fast corner (checks/check_clock_tree.tcl), inside the plan's windows.

The kit's density deck on the GDS of run A read Activ at 34.90% (minimum 35%) and found 19 windows of 800 um under 25% on Metal2 to Metal5 after the kit's metal fill. DRC, LVS, IR drop and power were not run on these layouts.
