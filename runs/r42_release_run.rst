R42: release run of commit 8e1a091
==================================

One ``make signoff`` from a clean clone of commit 8e1a091 with an empty build folder (a link to a folder under
/var/cache), on a machine of 15 cores and 47 GB, from 19:30 to 21:50 UTC on 2026-12-29: 140 minutes
(``real 140m14.6s``), exit 0. Releases 1.0 and 1.1 carry the ECO stage's clock repeaters and release 1.0's fill of
1 um and more (run record R41); the clock-tree check of every release reads its sign-off run's parasitics.

Sign-off and own checks
-----------------------

.. code-block:: text

   SIGNOFF PASS xlt_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS xlt_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_2k: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: sign-off and every own check passed for releases 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0

Each run's lock check ran and passed (0 of 15 locked files missing or changed). Each drc ran the kit's 863 extra
rules and density, in 2,635 to 3,499 s. Each record check passed against ``runs/signoff.csv``, which this run did
not write. The ``FAIL`` lines in the log are the own checks' planted faults (a broken scan chain, a faulty macro
in the netlist BIST), each reported as found.

Final DEFs, SHA-256: release 1.0 1aad6798 and 1.1 a6e4678b (as R41), 1.2 12c1b58d, 1.3 a3beb0b2 and 1.4 4480e219
(as R37), 2.0 8c2dff0e (as R39). Release 1.0's GDS is e2e2b0f0.

.. list-table:: sign-off's figures
   :header-rows: 1

   * - release
     - setup (ns)
     - hold (ns)
     - power (mW)
     - design power (mW)
     - worst IR drop
     - cell area (um2)
   * - 1.0
     - +0.700
     - +0.121
     - 96.20
     - 39.99
     - 0.63%
     - 658,295
   * - 1.1
     - +0.680
     - +0.121
     - 96.42
     - 40.22
     - 0.63%
     - 664,664
   * - 1.2
     - +0.671
     - +0.137
     - 72.82
     - 16.61
     - 0.31%
     - 695,135
   * - 1.3
     - +0.607
     - +0.109
     - 73.23
     - 17.04
     - 0.26%
     - 689,877
   * - 1.4
     - +0.566
     - +0.137
     - 72.88
     - 16.69
     - 0.26%
     - 689,258
   * - 2.0
     - +0.762
     - +0.137
     - 73.57
     - 17.39
     - 0.37%
     - 701,329

Clock trees on sign-off's parasitics
------------------------------------

``checks/check_clock_tree.tcl`` passed in every mode at all three corners for all six releases. From the log, in
``func``, whose figures are the worst of the four modes at each corner:

.. list-table::
   :header-rows: 1

   * - release
     - worst clock-path slew, slow (ns)
     - at
     - typ / fast (ns)
     - SRAM lead, slow (ns)
     - SRAM lead, fast (ns)
     - core_clk skew, slow (ns)
   * - 1.0
     - 0.404
     - ``eco_clock_repeater_1/A``
     - 0.329 / 0.276
     - 0.906 to 1.525
     - 0.376 to 0.612
     - 1.000
   * - 1.1
     - 0.405
     - ``eco_clock_repeater_1/A``
     - 0.329 / 0.274
     - 0.906 to 1.527
     - 0.377 to 0.612
     - 1.000
   * - 1.2
     - 0.445
     - ``u_pad_ing_clk/p2c``
     - 0.280 / 0.217
     - 0.979 to 1.320
     - 0.395 to 0.578
     - 0.250
   * - 1.3
     - 0.418
     - ``clkbuf_9_3__f__00499_/A``
     - 0.268 / 0.177
     - 0.826 to 1.475
     - 0.345 to 0.567
     - 0.330
   * - 1.4
     - 0.340
     - ``clkbuf_leaf_61__00499_/A``
     - 0.228 / 0.173
     - 1.041 to 1.542
     - 0.394 to 0.599
     - 0.384
   * - 2.0
     - 0.405
     - ``u_core.u_ing_clk_mux.u_cell/A1``
     - 0.316 / 0.254
     - 0.918 to 1.323
     - 0.355 to 0.561
     - 0.358

The limit is 0.5 ns of clock-path slew (``constraints/common.sdc``); the lead windows are the plan's (section SRAM
clock skew). ``runs/clock_tree_count.tcl`` on the final DEFs: release 1.0 has 910 buffers and inverters in the core
clock tree, release 1.1 911, release 1.2 1,091 with 44 clock gates.

Beside the run
--------------

On the finished build, with sign-off's parasitics of release 1.0:

- ``flow/port_timing.tcl``, as ``make port-timing`` runs it, in ``func``: ingress inputs setup +2.892 ns (slow), hold
  +1.088 ns (fast); egress outputs setup +1.099 ns (slow), hold +0.136 ns (fast); ``spi_cs_n`` +3.904 ns,
  ``spi_mosi`` +6.818 ns, ``spi_miso`` +1.524 ns (slow).
- ``checks/check_clock_tree.tcl`` in ``func`` at the slow corner on the views' SPEF (``build/views/xlt_chip_slow.spef``,
  the router's own extraction) passed with the worst core clock pin at 0.269 ns, against 0.404 ns on sign-off's.
- ``runs/drc_window.py build/final/xlt_chip.gds xlt_chip OUT 60 42.6,198.6 901.8,1078.2 1408.2,1758.6``: the kit's
  main deck and extra rules on three 60 um windows of release 1.0's GDS, in 2 minutes. Every marker lies at the cut
  (M2Fil.a1: 0 inside in each window), and the script exited 0.

Not run here: the power of release 1.0 and 1.1's BIST windows, which the README gives from R09's and R15's builds.
