R02: closing the core clock in the RTL at placement
===================================================

The first full placement missed the core clock by 2.06 ns in ``func`` (TNS -67.87 ns) and 1.18 ns in ``bist``. We read the worst paths of each run at the slow corner (1.08 V, 125 C) on the detailed-placement database, with the mode constraints, 5% OCV, the uncertainties, placement parasitics and ideal clocks, and fixed the cause in the RTL each time. The bench passed after every change with 79.5 and 39.75 cycles.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - func WNS / TNS (ns)
     - bist WNS / TNS (ns)
     - logic cells
   * - base
     - RTL of commit fed1b6b
     - -2.06 / -67.87
     - -1.18 / -47.41
     - 32,047
   * - r1
     - ingress FIFO head register, csr events registered and counters split in halves, slot changes predecoded
     - -1.88 / -20.46
     - -0.31 / -2.79
     - 32,630
   * - r3
     - writer completion predecoded, slot offer in two registered levels, reader sees resets a cycle late
     - -0.70 / -0.91
     - -0.22 / -0.22
     - 32,943
   * - r7
     - FIFO full flag from a registered read count (commit ba2ab9d)
     - -0.13 / -0.13
     - -0.13 / -0.13
     - 33,176
   * - r8
     - ``FIFO_DEPTH`` 8 (commit ba2ab9d)
     - -0.55 / -0.99
     - -0.20 / -0.44
     - 31,853
   * - r11
     - host grant registered at the collar, link-port refill gives way, duplicate reader flops
     - -0.28 / -0.63
     - -0.28 / -0.63
     - 31,858

Several runs moved the worst path elsewhere: r5 exposed ``CTRL.EGA_RST`` straight into the reader's take decision, and r9 a 17-level path from leaf read data through the link-port grants into the descriptor pool. Each was registered in the next run.

At r11 every core path meets (worst +0.044 ns, at the SRAM ``A_DOUT`` capture registers, which get their early clock only from the tree). The only misses are two egress output ports (``egb_data`` -0.28 ns, ``ega_tag`` -0.19 ns), which have no forwarded-clock latency before the tree. After the clock tree stage the same RTL met in every mode (core +0.339 ns, ports +0.39 ns, ``shift`` and ``capture`` +0.38 ns, placement parasitics). The ``shift`` and ``capture`` modes met in every run here.

Placed figures move by about 0.5 ns from one netlist to the next: a depth-16 sample of the r10 RTL read -0.49 ns. Not run in these rounds: hold, equivalence and gate-level simulation.
