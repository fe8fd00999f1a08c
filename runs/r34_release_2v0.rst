R34 onward: release 2.0, the derivative with 1024-word tables
=============================================================

Release 2.0 (configuration ``xlt_chip_2k``) is release 1.4's function with 2,048 VC connections and 1,024 leaves in
1024-word SRAMs, on a die of its own (the plan's section Derivative 2k). These records cover the first synthesis,
the floorplans tried, the closure of the chosen one and the release run.

R34: first synthesis, floorplans and closure in the working build
-----------------------------------------------------------------

R34 is the series of scratch builds of release 2.0 from commit c289031 to commit e43ce49, each in a build folder of
its own, with the flow at 4 threads and the router at 4 or 8.

Synthesis
~~~~~~~~~

The derivative's first full synthesis gave 32,466 cells and 5,391 registers against release 1.4's 32,273 and 5,378;
the 13 new flops are the wider pointers, walk count and BIST address. At the floorplan the netlist holds
508,021 um2 of cells and 1,418,005 um2 of macros, so the core at 56% is 3,439,332 um2 and the die 2,586 um square
(6,687,396 um2 against the limit of 7,000,000 um2). Synthesis's worst path, with ideal clocks, is the VC directory's
read into its collar at +0.448 ns: the 1024-word macros take 7.25 to 7.41 ns from clock to data at the slow
corner, 0.86 ns more than the 512-word ones, and the SRAM clock lead of the tree pays for it.

Floorplans
~~~~~~~~~~

Each floorplan was placed and judged (``make d2k-judge``: placed timing with ideal clocks and the functional
sign-off constraints, a global route and its overflow), then taken through the tree, routing and the ECO stage,
and its final DEF given to sign-off's power check (and, from C on, its slack, electrical and clocks checks).

.. list-table::
   :header-rows: 1

   * - floorplan
     - A
     - B
     - C
     - D
   * - macros
     - the plan's first version: the lookup channel with its east bay, the VP row with a 40 um gap
     - A upside down: the cell buffer at the south with a 205 um gap over the ``core_clk`` pad, the lookup rows at
       the north
     - A with a 120 um gap between ``u_vpdir`` and ``u_vpctx``
     - C with both gaps over 100 um held as wire channels at 30% cell density
   * - placed setup, ideal clocks
     - -0.391 ns
     - -4.142 ns
     - -0.262 ns
     - not judged
   * - global route setup, ideal clocks; overflowing cells
     - -1.605 ns; 262
     - -8.698 ns; 532
     - -0.305 ns; 448
     - not judged
   * - core tree mean at the slow corner
     - 3.065 ns
     - 3.124 ns
     - 3.007 ns
     - 3.368 ns
   * - routed setup and hold in the flow
     - +0.587, +0.129 ns
     - +0.301, +0.144 ns
     - +0.438, +0.143 ns
     - +0.755, +0.134 ns
   * - sign-off setup, hold
     - +0.596, +0.129 ns
     - not run
     - +0.437, +0.143 ns
     - +0.430, +0.134 ns
   * - sign-off design power, workload
     - 17.19 mW (clock 5.60)
     - 17.46 mW (clock 5.84)
     - 16.94 mW (clock 5.36)
     - 17.06 mW (clock 5.49)
   * - sign-off electrical and clocks
     - 7 pins over the capacitance limit and 3 over the slew limit; 6 clock pins over 150 ps
     - not run
     - electrical clean; clocks not run
     - electrical clean; clocks not run

The placed timing with ideal clocks is led by the SRAM read captures, which the tree's SRAM clock lead pays for, and
by long reset and SPI paths that repair mends, so the routed figures decided. B, with the gated banks next to the
clock pad, had a deeper tree than A (3.12 against 3.07 ns) and 0.27 mW more power: the banks of the queue manager
spread over the main band either way, and in B the egress readers and egress port A's FIFO lie 1.4 mm apart across
the lookup rows. Its routed setup was the worst of the four. A's failures at sign-off had one cause: the VP row
(``u_vpdir`` and ``u_vpctx``, y 737 to 928 um) is a wall for vertical wires, since over a macro the router has Metal5
alone and it runs horizontally, and the 40 um gap between the two macros was the only way through it short of the
core's edge. The nets that took it detoured: ``net4593`` spans 67 x 325 um and routed at 1,737 um, and drove
437 fF against the limit of 300 fF. C widens the gap to 120 um, which cleared every capacitance and slew miss and
gave the lowest power. D held the gaps as wire channels, which pushed the tree's trunk out of the gap over the clock
pad and deepened the tree by 0.36 ns.

Closure on C
~~~~~~~~~~~~

C's routed setup, +0.437 ns on a path from ``u_ega_reader.port_reset_q`` to ``u_queue_mgr.remove_b_lane_q[2]``, lay
under the goal of 0.5 ns, while the ECO stage, which times the routed wires as sign-off does (within 1 ps here),
repaired setup only to 0 ns. The ECO stage now takes a setup margin from the settings (``eco_setup_margin``, 0 for
the earlier releases), 0.55 ns for release 2.0, and with it C's routed setup came to +0.718 ns at sign-off.

Sign-off's clock check then found 6 register clock pins of C over 150 ps at the typical corner, the worst
``u_core.u_ing_fifo.storage[3][0]`` at 241.8 ps. Their leaf net ``clknet_leaf_12__00522_`` has 6 sinks in a box of
23 x 234 um and routed at 784 um: the tree builder had put the leaf buffer above ``u_vpdir`` and the sinks below
it, so the wire ran round the row's end. In A the same happened to 6 pins of the replicator's ``leaf_addr_q`` at
199 ps. A leaf cluster now spans at most 100 um (``cts_cluster_diameter``, unset for the earlier releases), under
the 201 um that a macro and its halos take, so no cluster straddles a macro row. That took the core tree's mean to
3.119 ns and the routed setup to +0.536 ns, with the ECO stage at its margin.

.. list-table::
   :header-rows: 1

   * - C, sign-off
     - as placed first
     - with the ECO setup margin
     - with the cluster span (release 2.0)
   * - setup, hold
     - +0.437, +0.143 ns
     - +0.718, +0.143 ns
     - +0.536, +0.138 ns
   * - electrical; clocks
     - clean; not run
     - clean; 6 pins over 150 ps
     - clean; clean
   * - design power, workload
     - 16.94 mW
     - 16.94 mW
     - 16.95 mW

Bench at the new sizes
~~~~~~~~~~~~~~~~~~~~~~

The bench (``d2k/bench.patch``, 12 runs in ``d2k/bench_runs.txt``) passed sign-off's bench check on the derivative's
RTL, 18 of 18 items, at 79.5 core cycles a cell and 39.75 a copy. Its new cases, and where each fails:

.. list-table::
   :header-rows: 1

   * - case (run)
     - what it checks
     - on release 1.4's RTL
   * - ``spi``
     - the new ``ID``; every table written at word 0, at each address bit alone, at its last word and across the top
       bit by the increment; the ignored bits of the 512-word and 1024-word tables
     - "register 0x00 reads 0x584c5403, expected 0x584c5411"; with that ID given, "TBL_ADDR after a write: register
       0x05 reads 0x000002c0" and "table 2 word 0 reads 025a02002a00fdff, expected 025a00002800ffff"
   * - ``edges``
     - connections at the first and last entries of every enlarged table (VC directory 1023 and 0, VC context 2047 in
       bank 1, 0 and 1, leaves 1022, 1023 and 0) and at the words where one address bit too few would land; every
       word read back, 44 cells checked by the model
     - "table 2 word 0 reads 0000040100000100, written 0000000100000100", and with the read-back taken out, "egress A
       tag 1: copy 0c 90 0c f8 0e id 1, expected 06 50 06 b8 5a"
   * - ``walk``
     - a list of exactly 1,024 leaves (all copies, no ``CNT_WALK``), then the same ring without a last flag (1,024
       copies, ``CNT_WALK``, ``IRQ_STATUS`` bit 2)
     - "egress B tag 2: copy 60 f8 20 55 3f id 2, expected 00 f8 00 55 c4 id 2"
   * - ``full``, ``drain``
     - the looped list's walk limit at 1,024 copies
     - "walk limit: traffic did not drain, 512 copies still due"; "DRAIN_DONE with 512 copies of older cells still
       to be sent"
   * - ``mix``
     - all 2,048 VC contexts and the VC directory with wraps, 342 leaves
     - "table 3 word 5 reads 0000000097fb9d37, written 000000009633911d"
   * - ``bist``, ``bist_fault``
     - the exact ``irq`` count of 66,616; stuck-at 1, stuck-at 0 and coupling faults in one macro of each kind
     - "irq rose 46136 core cycles after the BIST start, not 66616"
   * - latency test
     - 2, 4, 6 and 8 core cycles for the four kinds at the lowest and the highest addresses, with decoy words at
       the address with the top bit inverted
     - "first vc_inline cell 0: no descriptor was written", "LATENCY FAIL: 29 errors"

Release 1.4's bench fails every run on the derivative's RTL (for example ``spi``: "reads 0x584c5411, expected
0x584c5403", ``bist``: "irq rose 66616 ... not 46136"). Two scratch copies of the RTL with a March element run in the
wrong direction gave ``BIST_STATUS`` 0x00880002 and 0x00440002 in ``bist_fault``'s coupling pass against 0x00cc0002.
Sign-off's mutants caught 28 of 30 and 19 of 20 (release 1.4's thresholds are 26 and 14); the survivors are the two
that the README lists for release 1.0 (slot 18's lookup reference, the core reset bypass in test mode) and release
1.2's collar read enable. Coverage is 99.46% of lines and 98.47% of branches.

Checks seen to fail
~~~~~~~~~~~~~~~~~~~

- The spares' check failed on the first placement: "the row point at 1271 2179 um is 433 um from the nearest
  cluster, over 320 um". Release 1.3's 24 clusters, about 1% of the cells, cover 1.92 mm2 of rows here against
  1.31 mm2, so the reach is set to 440 um for release 2.0 and the count and mix stay release 1.3's.
- ``checks/check_power_windows.py --idle-max 14.0`` was given a report of 20 mW in the idle window and failed with
  "idle window 20.000 mW is over 14.0 mW"; with 10 mW it passed.
- ``make d2k-bist-fault`` fails on release 1.4's RTL, as it must: "irq rose 46136 core cycles after the BIST
  start, not 66616".
- The netlist BIST check now takes the march length from the netlist's macros; on release 1.4's final netlist it
  gave 46,139 cycles as before, and on release 2.0's it expects 66,619.

Earlier releases
~~~~~~~~~~~~~~~~

The common scripts changed in three places that the earlier releases do not reach (``macro_places``,
``eco_setup_margin`` at 0, ``cts_cluster_diameter`` unset). Release 1.0's and release 1.3's final DEFs, built from
scratch with the changed scripts, have the SHA-256 of R33's (``ac8ad2ce...`` and ``a3beb0b2...``).

Sign-off of the closed layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run on floorplan C closed (commit e43ce49's settings, 49 minutes at ``-j 5``, with
``--record``) gave::

    PASS  slack        84 of 84 items passed, 767 s
    PASS  clocks       32 of 32 items passed, 1846 s
    PASS  ir           2 of 2 items passed, 1911 s
    PASS  drc          3 of 3 items passed, 2940 s
    SIGNOFF PASS xlt_chip_2k: 30 passed; not applicable: rebuilt, levels, faults, record

Its figures are release 2.0's rows of ``runs/signoff.csv``. In the same build, ``make d2k-own-checks`` passed every
own check: floorplan at 56.0% with 8 chains of 673 to 674 flops, reset reach, the four-state reset, scan shift
through all eight chains (2,824 cycles) and the broken chain found, the netlist BIST in 66,619 core cycles with the
planted fault in ``u_vcctx1`` found alone, the views' read-back, the spares (reach 377 um of 440), clock-tree slew in
every mode and corner (worst 0.357 ns against 0.5 ns), TopMetal2 spacing and signal layers; the EM check ran after
the IR step and passed. ``make d2k-power-windows`` gave::

    check_power_windows: idle window, design power 12.786 mW (total 32.050, pads 19.264), at most 14.0 mW
    check_power_windows: BIST window, design power 14.701 mW (total 33.966, pads 19.265)
    check_power_windows: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (R33)
     - release 2.0 (R34)
   * - synthesized cells (sign-off's count), logic cells
     - 32,248
     - 32,441, 31,185
   * - final cell area with the spares
     - 689,877 um2
     - 692,607 um2
   * - macro area
     - 1,069,392 um2
     - 1,418,005 um2
   * - die, core
     - 5,299,204 um2 (2,302 um square), 2,465,243 um2
     - 6,687,396 um2 (2,586 um square), 3,442,323 um2
   * - starting utilization
     - 63.9%
     - 56.0%
   * - setup, hold (every mode and corner)
     - +0.607, +0.109 ns
     - +0.536, +0.138 ns
   * - design power, workload: clock / registers / logic / SRAMs
     - 17.05 mW: 5.43 / 8.92 / 2.03 / 0.68
     - 16.95 mW: 5.44 / 8.96 / 1.83 / 0.73
   * - design power, idle window: clock / registers / logic / SRAMs
     - 12.74 mW: 4.70 / 8.03 / 0.004 / 0.003
     - 12.79 mW: 4.68 / 8.10 / 0.004 / 0.004
   * - design power, BIST window: clock / registers / logic / SRAMs
     - 14.51 mW: 5.09 / 8.32 / 0.29 / 0.81
     - 14.70 mW: 4.99 / 8.39 / 0.23 / 1.10
   * - static IR drop, VDD and VSS
     - 0.14%, 0.26%
     - 0.18%, 0.33%
   * - wire length, vias
     - 2,969,564 um, 336,654
     - 2,854,515 um, 324,974
   * - core tree: mean arrival at the slow corner, buffers and inverters, gates
     - 2.99 ns (R24), 1,153, 44
     - 3.12 ns, 1,314, 44
   * - sign-off's clock latency, clock skew (SRAM taps and early port registers included), port skew
     - 2.99, 2.25, 1.15 ns
     - 3.10, 2.30, 1.16 ns
   * - BIST, netlist, to ``irq`` from the write
     - 46,139 core cycles
     - 66,619 core cycles

The wire is shorter than release 1.4's on the larger die: release 1.3's denser rows made the router detour more, and
release 2.0's channels leave the horizontal layers room. The SRAMs draw 0.05 mW more in traffic and 0.29 mW more in
BIST, where the 1024-word macros are marched twice as long. Not run in R34: a proof of the final netlist by the equivalence checker
(sign-off's equiv and rtl checks compare it with its RTL), the lockstep run against release 1.4 (the derivative's
function differs at every enlarged table by design).

R35: release run
----------------

R35 was one ``make signoff`` from a clean clone of commit 2fd6fec with an empty build folder, started at 14:21 and
ended at 16:15 (114 minutes). Memory, sampled every 20 s, peaked at 41.9 GB 23 minutes in, while the sign-off runs
of releases 1.0, 1.1, 1.3 and 1.4 went side by side; release 1.2's started when release 1.0's had ended, and
release 2.0's at 15:16, when release 1.3's had ended. It ended with::

    SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS xlt_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xlt_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xlt_chip_eco1: 32 passed; not applicable: levels, faults
    SIGNOFF PASS xlt_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS xlt_chip_2k: 31 passed; not applicable: rebuilt, levels, faults
    own checks of build/d2k/final: every check passed
    check_power_windows: idle window, design power 12.786 mW (total 32.050, pads 19.264), at most 14.0 mW
    make signoff: sign-off and every own check passed for releases 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0

The final DEFs of releases 1.0 to 1.4 have the SHA-256 of R33's (``ac8ad2ce...``, ``9852b0a6...``, ``12c1b58d...``,
``a3beb0b2...``, ``347feae6...``), and release 2.0's that of R34 (``5771115f...``), so every figure of R34's table
stands. Release 2.0's record check passed its 22 rows of ``runs/signoff.csv``. Its netlist BIST took 66,619 core
cycles, its scan shift 2,824 cycles through the eight chains, and its latency test passed at the lowest and highest
addresses of every table. Release 1.4's windows came out as in R33 (idle 12.739 mW, 31.4% of release 1.3's).

CI (``.ci/run`` with an empty ``HOME``, which runs ``make ci``) passed on a clean clone of commit ec10617, the release
commit with documents added, in 13 minutes 42 seconds with the machine otherwise idle; on commit e43ce49, beside
R34's sign-off runs, it had taken 21 minutes 19 seconds.

