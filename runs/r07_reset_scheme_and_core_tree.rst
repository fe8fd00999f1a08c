R07 and R08: reset scheme, core clock tree taps, egress hold and setup margin
=============================================================================

R07 is one ``make signoff`` from a clean clone of commit 138d6a9 (8 threads, 56 minutes with the decks and the own checks). It was the first run with the reset synchronizers' bypass on a kit mux. R08 is a series of layouts in the project's build folder that fixed what R07 showed, each judged by ``signoff run --only slack,clocks,electrical,corners`` and, for the last ones, ``sdc`` and ``constrained``.

Reset scheme
------------

Before R07 the crossing search reported ``rst_n`` as reaching 5,229 registers past the reset synchronizers in func and bist. The timer agreed on the same netlist:

.. code-block:: text

   check_reset_reach: func: rst_n reaches 5330 registers, 16 of 16 reset synchronizer stages, 5229 other
     reached past the synchronizers: u_core.u_cbuf0_collar.bist_addr_q[0]$_DFF_PP0_/RESET_B
   rst_n (in) -> u_pad_rst_n/p2c -> ... -> _31477_/Y (nand2) -> _31478_/Y (nand2) -> ... -> RESET_B

Synthesis had built ``rst_n_out = test_mode ? arst_n : stage2`` of every ``reset_sync`` as ``mux | (arst_n & stage2)``, a consensus term that is logically redundant but keeps a live path from ``rst_n`` with ``test_mode`` held at 0. Commit 5f2ddfb puts the bypass on an instantiated ``sg13g2_mux2_2``, whose select the case analysis holds. In R07 the search finds ``rst_n`` at the 16 synchronizer stages alone in func and bist, with the bist entry that took ``rst_n`` on its reason removed. ``checks/check_reset_reach.tcl`` now runs in ``make signoff`` on func and bist; it fails on the earlier layout as shown above and passes on R07. The crossings check of R07 failed only on the pending row, which was then removed.

Core clock tree
---------------

R07 failed the port skew of the scan modes at the slow corner:

.. code-block:: text

   fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.8992 ns (at most 1.2),
        u_core.u_ing_port.ing_stall$_DFF_PN1_/CLK at 1.763, mean 3.663; 37 of 49 port registers over

In test mode the cell-bus and SPI registers sat near 2.3 ns and the core registers near 4.0 ns. The clock tree stage had chosen the taps of the clock mux test inputs for a core mean of 2.54 ns, but the core tree measured 4.08 ns on the stage's own output. The taps of the clock muxes were hung on the ``core_clk`` pad's net, and every tap cell was placed at its pins, so long wires hung on the pad and on nets near the root. We now place each tap cell beside the tree cell that drives the tapped net (beside the first tree buffer where a pad drives it), and the tap drives the wire to its pins. With ``sg13g2_buf_4`` taps the SRAM clock pins of ``u_cbuf1`` then had 0.639 ns of slew against their 0.595 ns limit, so the taps are ``sg13g2_buf_8`` and ``sg13g2_inv_8``.

The constraints now also hold clock edges under 0.5 ns at every tree pin (``set_max_transition -clock_path`` in ``constraints/common.sdc``), which ``checks/check_clock_tree.tcl`` measures at every pin of every tree, at both corners and in every mode. The tree builder then built a faster core tree.

.. list-table::
   :header-rows: 1

   * - layout
     - core mean at the tree stage, before and after the taps (ns)
     - core registers, slow, shift (ns)
     - cell-bus registers, slow, shift (ns)
     - port skew, shift, slow (ns)
   * - R07
     - 2.539 / not measured
     - 3.92 to 4.13
     - 1.86 to 2.38
     - 1.899, fail
   * - R08, taps beside the tree
     - 2.539 / 2.637
     - 2.72 to 2.80
     - 2.32 to 2.77
     - pass
   * - R08, and 0.5 ns clock slew limit
     - 1.791 / 2.006
     - see R09
     - see R09
     - pass

Egress hold and setup margin
----------------------------

The faster trees cost margin elsewhere. With the slew limit the run passed every timing check, but setup slack was +0.359 ns (``u_vcdir_collar.rdata[2]`` to ``u_vcctx1`` ``A_ADDR[6]``, where one ``sg13g2_xnor2_1`` drove 148 fF with a 1.9 ns edge) and egress hold at the fast corner +0.014 ns (``ega_data[0]``), against +0.5 ns and +0.046 ns before. The forward stage balanced the egress outputs to 0.2 ns of hold at placement, and routing took 0.21 ns of it. The repair margin for setup was 0.05 ns, so the repair left that path alone. The forward stage's hold margin is now 0.3 ns and the setup repair margin 0.6 ns.

Other R07 results
-----------------

DRC with density passed on the kit's deck (3 of 3 items, 2,528 s), so the corner cells' fill of commit a71c43f is confirmed: no M5Fil.c marker is left, and no waiver is used. LVS passed (25 of 25). Bench, coverage, mutants, gatesim, equiv, rtl, structure, placement, macros, grid, routing, antenna, power (100.2 mW), ir, parasitics, electrical, corners, constrained, sdc, exceptions and goals passed. ``record`` failed because the figures moved (setup +0.034 ns against +0.519 ns recorded, on the SPI request path into ``u_csr.h_addr``, with the slow core tree).

Of the own checks, the floorplan, placed-design, four-state reset, scan shift, electromigration, signal layer and TopMetal2 spacing checks passed. The clock-tree check failed in every mode and corner, on a command that the router's timer lacks (``sta::set_path_divider``); commit f33febc reads the SPEF without it.
