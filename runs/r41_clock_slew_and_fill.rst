R41 onward: clock-pin slew on the SRAM taps, and release 1.0's fill
=================================================================

Two faults of releases 1.0 and 1.1 that sign-off did not show:

- At the slow corner, on the wires as sign-off extracts them, the clock pins of ``u_cbuf1``'s macro (``A_CLK`` and
  ``A_BIST_CLK``) had 0.5217 ns of slew in release 1.0 and 0.5282 ns in release 1.1, against the constraints'
  clock-path limit of 0.5 ns (``constraints/common.sdc``). ``u_cbuf0``'s read 0.4998 ns in release 1.0. The own
  clock-tree check passed them, since it read the views' SPEF, the router's own extraction, which put the worst
  clock pin at 0.412 ns.
- Release 1.0's GDS broke the kit's extra rule M2Fil.a1 (Metal2 fill at least 1 um wide) with its 0.6 um Metal2 fill
  squares, and its sign-off left the extra rules out.

Cause of the slew
-----------------

The tap of each SRAM hangs beside the tree cell that drives its net (the plan's section SRAM clock skew). Release
1.0's two cell-buffer taps are an ``sg13g2_buf_8`` and an ``sg13g2_inv_8`` with about 1.8 mm of wire to their
macros: ``u_cbuf1_tap`` runs from (1249, 410) to the macro's pins at (1641, 1837) um, 0.291 pF of wire. Sign-off's
SPEF gives that net 1,254 ohm and a capacitance unit of 1.12 pF at the slow corner. The views' SPEF gives it 964
ohm (2 ohm cuts against the LEF's 20) and one capacitance for all corners. ``openroad`` with sign-off's SPEF of
this session's rebuild of the earlier layout (DEF SHA-256 ac8ad2ce, the same as R37 and R40) read:

.. code-block:: text

   u_core.u_cbuf1.u_macro/A_CLK 0.521690 0.493406      (rise, fall)
   u_core.u_cbuf0.u_macro/A_CLK 0.499765 0.475539

With sign-off's parasitics, ``checks/check_clock_tree.tcl`` fails that layout:

.. code-block:: text

   check_clock_tree: FAIL func/slow: 2 pins of core_clk are over the clock-path slew limit of 0.5 ns, such as
   {u_core.u_cbuf1.u_macro/A_CLK 0.522} {u_core.u_cbuf1.u_macro/A_BIST_CLK 0.522}

Changes
-------

- ``flow/clock_slew.tcl`` (commit 09ccb3a) times every clock pin at the slow corner on a DEF of the ECO stage, in a
  ``openroad`` session of its own, with the open extractor, the LEF's cuts, the capacitance factor 1.12 and the
  platform's copy of the cell library. On the earlier layout it gave the same 0.5217 and 0.4998 ns.
- The ECO stage (``flow/eco.tcl``) gives each net with a clock pin over ``eco_clock_slew_target`` (0.45 ns) an
  ``sg13g2_buf_8`` halfway between its driver and those pins, which then drives them, and reroutes the net. Timing
  repair there runs only where timing asks for it, as before.
- The own checks' clock-tree check reads the sign-off run's parasitics at each corner (commit 85fe566).
- Release 1.0's GDS takes least fill width 1.0 um and Metal2 squares 0.44 um apart, as releases 1.2 to 2.0, and
  ``signoff/xlt_chip.toml`` sets ``extra_rules = true`` (commit fad865c).

R41: releases 1.0 and 1.1 in the development build
--------------------------------------------------

``make gds views``, ``make signoff-release SIGNOFF_JOBS=4``, ``make eco1-gds eco1-views`` and
``make eco1-signoff SIGNOFF_JOBS=4`` in the working build, with the flow of commit fad865c (the same as at commit
6a51d9e). Release 1.0's ECO stage:

.. code-block:: text

   eco: clock-path slew at sign-off's extraction, slow corner: 6432 pins, worst 0.5217 ns at u_core.u_cbuf1.u_macro/A_CLK
   eco: clock pin over 0.45 ns: u_core.u_cbuf0.u_macro/A_CLK 0.4998 u_cbuf0_tap
   eco: clock pin over 0.45 ns: u_core.u_cbuf0.u_macro/A_BIST_CLK 0.4998 u_cbuf0_tap
   eco: clock pin over 0.45 ns: u_core.u_cbuf1.u_macro/A_CLK 0.5217 u_cbuf1_tap
   eco: clock pin over 0.45 ns: u_core.u_cbuf1.u_macro/A_BIST_CLK 0.5217 u_cbuf1_tap
   eco: repeater eco_clock_repeater_0 on u_cbuf0_tap at (1023.9, 1216.4) um, driving 2 pins
   eco: repeater eco_clock_repeater_1 on u_cbuf1_tap at (1445.0, 1123.6) um, driving 2 pins
   eco: 4 nets routed again
   eco: clock-path slew at sign-off's extraction after the ECO, slow corner: 6434 pins, worst 0.4026 ns at eco_clock_repeater_1/A

The legalizer moved ``eco_clock_repeater_1`` 158 um, since its halfway point lay on a macro; the router left no
violation. The two banks' clocks arrive 0.19 and 0.30 ns later at the slow corner (0.876 and 0.884 ns), and their
lead over the registers at their pins is 0.98 to 1.25 ns, inside the window of 0.65 to 4.0 ns. Release 1.0's
final DEF is 1aad6798, release 1.1's a6e4678b. Release 1.1's ECO stage found every clock pin under the target
(worst 0.4037 ns).

Sign-off, release 1.0 (at 4 jobs beside release 1.1's run; drc with the extra rules ended 3,180 s into it):

.. code-block:: text

   PASS  slack        84 of 84 items passed, 742 s
   PASS  electrical   37 of 37 items passed, 741 s
   PASS  lvs          25 of 25 items passed, 1715 s
   PASS  ir           2 of 2 items passed, 2343 s
   PASS  drc          3 of 3 items passed, 3180 s
           deck: ran 863 KLayout rules, density
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff-release: sign-off and every own check passed for release 1.0

Setup +0.700 ns, hold +0.121 ns, 96.20 mW, IR drop VDD 0.44% and VSS 0.63%, as in R10. The clock-tree check, now on
sign-off's parasitics, passed in every mode at every corner; the worst clock pin is 0.404 ns (slow), 0.329 ns (typ)
and 0.276 ns (fast), at the input of ``eco_clock_repeater_1``.

Sign-off, release 1.1: SIGNOFF PASS ``xlt_chip_eco1``, 32 passed (not applicable: levels, faults), and
``make eco1-signoff: sign-off and every own check passed for release 1.1``. Setup +0.680 ns (R14: +0.693), hold
+0.121 ns, 96.42 mW, IR drop VDD 0.44% and VSS 0.63%; the ECO's goals: 1,341 cells added (at most 1,400), 889
removed, 0 resized, 0 moved, 3,009 nets rerouted (at most 3,200). Worst clock pin 0.405 ns at the slow corner.

The same flow laid out releases 1.2, 1.3, 1.4 and 2.0 to their earlier DEFs (12c1b58d, a3beb0b2, 4480e219,
8c2dff0e): their ECO stages read the worst clock pin at 0.3705, 0.4090, 0.3344 and 0.4045 ns and added nothing.
``signoff run --only electrical`` on releases 1.2, 1.3 and 2.0 in scratch folders, then the clock-tree check on its
parasitics, passed in every mode and corner for releases 1.2 and 1.3, and in ``func`` and ``bist`` for release 2.0
(a first try on release 2.0 without its settings file could not read its 1024-word macros and failed, ODB-0421).

Release 1.0's GDS, windows around the three points where M2Fil.a1 had been reported
-----------------------------------------------------------------------------------

``runs/drc_window.py build/final/xlt_chip.gds xlt_chip OUT 60 42.6,198.6 901.8,1078.2 1408.2,1758.6`` cut 60 um
windows out of R41's GDS and ran the kit's ``run_drc.py`` (main deck and ``sg13g2_maximal.drc``, without density)
on each, in 2 minutes. Every marker touches the cut (TopMetal fill squares cut narrow, and the like); none lies
inside, and the script exits 0. On a copy of the middle window with a 0.6 um Metal2 fill square planted at its
centre it reports ``M2Fil.a1: 2 inside`` and exits 1. The whole GDS was judged by sign-off's drc with the extra rules
above.
