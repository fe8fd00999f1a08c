Runs
====

One row per run that decided something. Slack is sign-off's where sign-off ran, else the router's own extraction or placement estimate as the record says. Area is the standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
     - record
   * - R01
     - ba2ab9d
     - synthesis
     -
     -
     -
     -
     -
     - 31,843 logic cells at ``FIFO_DEPTH`` 8
     - r01_fifo_depth.rst
   * - R02 base
     - fed1b6b
     - detailed placement
     - -2.06 (func)
     - -67.87
     - not run
     -
     -
     - 32,047 logic cells
     - r02_rtl_timing.rst
   * - R02 r11
     - 6bc2963
     - detailed placement
     - -0.28 (ports, ideal clocks); core +0.044
     - -0.63
     - not run
     -
     -
     - 31,858 logic cells
     - r02_rtl_timing.rst
   * - R03 A
     - scratch flow before c401140
     - GDS
     - +0.616
     - 0
     - +0.047
     - 169 gcell edges (reduced capacity)
     - density: Activ 34.90%, 19 metal windows
     - 658,710 um2
     - r03_first_route.rst
   * - R03 B
     - scratch flow before c401140
     - final database
     - -0.39 (``spi_miso``, shift)
     - -0.39
     - +0.081
     - 58 gcell edges
     - not run
     - 61.3% utilization
     - r03_first_route.rst
   * - R04
     - 94f6901 (layout), 107358d (checks)
     - GDS, whole sign-off in parts
     - -0.393 (``spi_miso``, shift and capture)
     - -0.393 per mode
     - +0.038
     - 0 router violations
     - 0 (LVS clean)
     - 653,820 um2
     - r04_first_signoff.rst
   * - R05
     - dc50e02
     - GDS, one whole sign-off with ``--record``
     - +0.519
     - 0
     - +0.049
     - 48 gcell edges at global route (reduced capacity), 0 router violations
     - 224 (M5Fil.c, one corner cell); LVS clean
     - 653,955 um2
     - r05_signoff_and_fixes.rst
   * - R06
     - 8a285dd
     - final database (scratch); slack and clocks only
     - +0.500
     - 0
     - +0.046
     - not read
     - M5Fil.c pairs by an own separation check: 0 (kit deck not run)
     - not read
     - r05_signoff_and_fixes.rst
   * - R07
     - 138d6a9
     - GDS, one whole ``make signoff`` from a clean clone
     - +0.034
     - 0
     - +0.091
     - 0 router violations
     - 0 (DRC with density and LVS clean)
     - 670,720 um2
     - r07_reset_scheme_and_core_tree.rst
   * - R08
     - a770f78
     - final database in the build folder; slack, clocks, electrical, corners, sdc, constrained
     - +0.700
     - 0
     - +0.121
     - not read
     - not run
     - not read
     - r07_reset_scheme_and_core_tree.rst
   * - R09
     - 9072e31
     - GDS, one whole ``make signoff`` from a clean clone
     - +0.700
     - 0
     - +0.121
     - 0 router violations
     - 0 (DRC with density and LVS clean)
     - 658,250 um2
     - r09_release.rst
   * - R10
     - 9945a39
     - GDS, one whole ``make signoff`` from a clean clone, SIGNOFF PASS (release 1.0)
     - +0.700
     - 0
     - +0.121
     - 0 router violations
     - 0 (DRC with density and LVS clean)
     - 658,250 um2
     - r09_release.rst
   * - R11
     - 7b39658
     - release 1.0's GDS, the kit's DRC with its extra rules (``--only drc``)
     -
     -
     -
     -
     - 105,131 M2Fil.a1 (0.6 um Metal2 fill squares), every other rule clean
     - 658,250 um2
     - r11_release_1v1.rst
   * - R12
     - before d282048
     - ECO development runs to the routed ECO database (scratch)
     - -4.32 to +0.503 (router's extraction)
     -
     - -0.010 to +0.119
     -
     - 0 router violations in the last
     -
     - r11_release_1v1.rst
   * - R13
     - d282048, fill of 447eb62
     - release 1.1 ECO to GDS, sign-off of ``xlt_chip_eco1`` without drc (30 checks pass), every own check
     - +0.693
     - 0
     - +0.121
     - 0 router violations
     - LVS clean; drc with the extra rules in R14
     - 664,571 um2
     - r11_release_1v1.rst
   * - R14
     - 68cedc0
     - GDS of both releases, one whole ``make signoff`` from a clean clone, SIGNOFF PASS for ``xlt_chip`` and ``xlt_chip_eco1``
     - +0.700 (1.0), +0.693 (1.1)
     - 0
     - +0.121 (both)
     - 0 router violations
     - 0 (1.1: main deck, extra rules and density; 1.0: main deck and density), LVS clean
     - 658,250 um2 (1.0), 664,571 um2 (1.1)
     - r11_release_1v1.rst
   * - R15
     - 68cedc0
     - sign-off power check on R14's release 1.1 layout: 96.40 mW (design 40.19 mW) in the workload, 59.92 mW (design 40.63 mW) in the BIST window, with the breakdown by group, module and register bank
     -
     -
     -
     -
     -
     -
     - r15_release_1v2.rst
   * - R16
     - e87cfaf to 7e8603e
     - release 1.2 development layouts a to h, synthesis to final database, some with sign-off's slack, clocks, power and mutant checks
     - -0.158 (c) to +1.020 (g)
     - 0
     - +0.1 (e), +0.108 (g)
     - 0 router violations
     -
     -
     - r15_release_1v2.rst
   * - R17
     - 7e8603e
     - a first release run: releases 1.0 and 1.1 rebuilt exactly as in R14; release 1.2's antenna check failed on one net; the run ran out of memory
     -
     -
     -
     -
     -
     -
     - r15_release_1v2.rst
   * - R18
     - 5af0122
     - release run, one ``make signoff`` from a clean clone: SIGNOFF PASS for ``xlt_chip`` and ``xlt_chip_eco1``; ``xlt_chip_lp`` 29 passed, failed drc (one M2Fil.h window) and record; every own check of the three releases passed
     - +0.700 (1.0), +0.693 (1.1), +1.020 (1.2)
     - 0
     - +0.121 (1.0, 1.1), +0.108 (1.2)
     - 0 router violations
     - 1.2: main deck and extra rules clean, one density window; LVS clean
     - 674,813 um2 (1.2)
     - r15_release_1v2.rst
   * - R19
     - 2e6c860
     - the kit's DRC decks on release 1.2's refilled GDS: density clean (M2Fil.h mended), five of six parts of the extra rules clean, the main deck unfinished
     -
     -
     -
     -
     - density clean; main deck not finished
     -
     - r15_release_1v2.rst
   * - R20
     - ba95c70
     - release run, one ``make signoff`` from a clean clone: SIGNOFF PASS for ``xlt_chip`` and ``xlt_chip_eco1`` again; ``xlt_chip_lp`` 30 passed, failed drc (10,702 M2Fil.c markers of the closer Metal2 fill); every own check of the three releases passed
     - +0.700 (1.0), +0.693 (1.1), +1.020 (1.2)
     - 0
     - +0.121 (1.0, 1.1), +0.108 (1.2)
     - 0 router violations
     - 1.2: M2Fil.c; LVS clean
     - 674,813 um2 (1.2)
     - r15_release_1v2.rst
   * - R21
     - 400530c
     - release run, one ``make signoff`` from a clean clone in 74 minutes: SIGNOFF PASS for ``xlt_chip`` (30 checks), ``xlt_chip_eco1`` (32) and ``xlt_chip_lp`` (31), every own check of the three releases passed; release 1.2 with its datapath gates shut through BIST and routed hold repaired to 0.16 ns
     - +0.700 (1.0), +0.693 (1.1), +0.671 (1.2)
     - 0
     - +0.121 (1.0, 1.1), +0.137 (1.2)
     - 0 router violations
     - 0 (1.1 and 1.2: main deck, extra rules and density; 1.0: main deck and density), LVS clean
     - 695,135 um2 (1.2)
     - r15_release_1v2.rst
   * - R22
     - 135d0ac
     - release 1.2's routed layout of R21 timed term by term in the flow's ECO session and at sign-off; the ECO stage's timing with sign-off's extraction
     - +0.671 (1.2)
     - 0
     - scan input -0.00527 at sign-off, +0.029 in the flow, -0.00506 corrected; ECO at 0.105 ns: +0.136
     -
     -
     - 213 hold cells at 0.105 ns against 2,080 at 0.16 ns
     - r22_release_1v3.rst
   * - R23
     - scratch builds of the flow before 5666324
     - release 1.3 floorplans A, B and C judged at placement and global route; B and C routed, B signed off in part
     - B: +0.247 (sign-off), C: +0.006 (flow)
     - 0
     - B: +0.074 (sign-off)
     - A 3,321, B 514, C 185 overflowing routing cells at placement
     - 0 router violations
     - B: 700,567 um2
     - r22_release_1v3.rst
   * - R24
     - scratch builds up to the commit of release 1.3's settings
     - floorplan D with the tree, port and ECO measures; its final layout signed off in part and recorded
     - +0.607
     - 0
     - +0.109
     - 1,701 overflowing routing cells at placement, routed clean
     - 0 router violations
     - 689,877 um2 with 336 spares
     - r22_release_1v3.rst
   * - R25
     - 261e8ea
     - release run, one ``make signoff`` from a clean clone: SIGNOFF PASS for ``xlt_chip`` (30 checks) and ``xlt_chip_eco1`` (32) and ``xlt_chip_lp`` (31); ``xlt_chip_compact`` failed DRC on GFil.g alone (GatPoly 13.55% of the die against 15%), every own check of the four releases passed
     - +0.700 (1.0), +0.693 (1.1), +0.671 (1.2), +0.607 (1.3)
     - 0
     - +0.121 (1.0, 1.1), +0.137 (1.2), +0.109 (1.3)
     - 0 router violations
     - 1.3: 1 (GFil.g), LVS clean; 1.0 to 1.2 as in R10, R14 and R21
     - 689,877 um2 (1.3)
     - r22_release_1v3.rst
   * - R26
     - 8065196
     - release run, one ``make signoff`` from a clean clone in 126 minutes: SIGNOFF PASS for ``xlt_chip`` (30 checks), ``xlt_chip_eco1`` (32), ``xlt_chip_lp`` (31) and ``xlt_chip_compact`` (31), every own check of the four releases passed; release 1.3 with its wider GatPoly fill
     - +0.700 (1.0), +0.693 (1.1), +0.671 (1.2), +0.607 (1.3)
     - 0
     - +0.121 (1.0, 1.1), +0.137 (1.2), +0.109 (1.3)
     - 0 router violations
     - 0 (main deck, extra rules and density on 1.1 to 1.3; main deck and density on 1.0), LVS clean
     - 689,877 um2 (1.3)
     - r22_release_1v3.rst
   * - R27
     - scratch builds up to ff0dcb3
     - release 1.4's layouts A to D on release 1.3's final database, the lockstep run, the clock-gate check, the idle and BIST windows
     - A: +0.19; B: +0.465 and +0.528; D: +0.607
     - 0
     - D: +0.10855
     - held wiring, 23 nets routed
     - 0 router violations (D)
     - 689,877 um2, 10 spares used
     - r27_release_1v4.rst
   * - R28, R29
     - 7b7cadb, ff0dcb3
     - release runs stopped: R28 after 25 minutes (wrong bench run for the power windows, the undecided proof still in sign-off); R29 lost with its machine
     -
     -
     -
     -
     -
     -
     - r27_release_1v4.rst
   * - R30
     - 1e8f820
     - release run stopped after 75 minutes: ``SIGNOFF PASS`` for ``xlt_chip``; releases 1.3 and 1.4 never signed off, since two sub-makes built release 1.3's layout side by side; own checks of release 1.4 tried on its build
     - +0.700 (1.0)
     - 0
     - +0.121 (1.0)
     -
     -
     -
     - r27_release_1v4.rst
   * - R31
     - 79f6917
     - release run stopped after 23 minutes: five sign-off runs side by side at 38 GB before DRC
     -
     -
     -
     -
     -
     -
     - r27_release_1v4.rst
   * - R32
     - 93e6e04
     - release run: ``SIGNOFF PASS`` for ``xlt_chip``, ``xlt_chip_eco1``, ``xlt_chip_lp`` and ``xlt_chip_compact`` with every own check; ``xlt_chip_eco2`` 27 passed, failed gatesim, size and equiv (no synthesis made) and record; its own checks laid release 1.3 out again and were stopped
     - +0.607 (1.3, 1.4)
     - 0
     - +0.109 (1.3, 1.4)
     - 0 router violations
     - 0 on all five (1.0 without the extra rules), LVS clean
     - 689,877 um2 (1.3, 1.4)
     - r27_release_1v4.rst
   * - R33
     - b313a37
     - release run, one ``make signoff`` from a clean clone in 109 minutes: SIGNOFF PASS for ``xlt_chip`` (30 checks), ``xlt_chip_eco1`` (32), ``xlt_chip_lp`` (31), ``xlt_chip_compact`` (31) and ``xlt_chip_eco2`` (31), every own check of the five releases passed; release 1.4's lockstep run, clock-gate check, mask comparison and power windows passed (idle 12.74 against 40.63 mW)
     - +0.700 (1.0), +0.693 (1.1), +0.671 (1.2), +0.607 (1.3, 1.4)
     - 0
     - +0.121 (1.0, 1.1), +0.137 (1.2), +0.109 (1.3, 1.4)
     - 0 router violations
     - 0 on all five (1.0 without the extra rules), LVS clean
     - 689,877 um2 (1.3, 1.4)
     - r27_release_1v4.rst
   * - R34 A
     - c289031
     - release 2.0, floorplan A, whole sign-off run: FAIL on electrical (7 pins over 300 fF, 3 over the slew limit) and clocks (6 pins over 150 ps), record not yet written
     - +0.596
     - 0
     - +0.129
     - 262 cells at placement, 0 router violations
     - 0, LVS clean
     - not measured
     - r34_release_2v0.rst
   * - R34 B, C, D
     - c289031
     - release 2.0, floorplans B (A upside down), C (120 um VP gap) and D (gaps as wire channels) to the routed database, sign-off power, slack and electrical
     - B not timed by sign-off, C +0.437, D +0.430
     - 0
     - C +0.143, D +0.134
     - B 532, C 448 cells at placement; 0 router violations
     - not run
     - not measured
     - r34_release_2v0.rst
   * - R34 C, closed
     - e43ce49
     - release 2.0, floorplan C with the ECO setup margin and the leaf cluster span, whole sign-off run with ``--record``: SIGNOFF PASS for ``xlt_chip_2k`` (30 checks), own checks, latency, planted-fault BIST and power windows (idle 12.79 mW) passed
     - +0.536
     - 0
     - +0.138
     - 0 router violations
     - 0 with the extra rules and density, LVS clean
     - 692,607 um2
     - r34_release_2v0.rst
   * - R35
     - 2fd6fec
     - release run, one ``make signoff`` from a clean clone in 114 minutes at a peak of 41.9 GB: SIGNOFF PASS for ``xlt_chip`` (30 checks), ``xlt_chip_eco1`` (32), ``xlt_chip_lp`` (31), ``xlt_chip_compact`` (31), ``xlt_chip_eco2`` (31) and ``xlt_chip_2k`` (31), every own check of the six releases passed; release 1.4's lockstep run, clock-gate check, masks and windows, and release 2.0's latency test, planted-fault BIST and windows (idle 12.79 mW) passed
     - +0.700 (1.0), +0.693 (1.1), +0.671 (1.2), +0.607 (1.3, 1.4), +0.536 (2.0)
     - 0
     - +0.121 (1.0, 1.1), +0.137 (1.2), +0.109 (1.3, 1.4), +0.138 (2.0)
     - 0 router violations
     - 0 on all six (1.0 without the extra rules), LVS clean
     - 689,877 um2 (1.3, 1.4), 692,607 um2 (2.0)
     - r34_release_2v0.rst

   * - R36 2.0
     - 7743762
     - release 2.0 with the first mends on its floorplan, routed; sign-off's slack and electrical checks
     - +0.352, on the link table's read into its collar
     - 0
     - +0.117
     - not read
     -
     -
     - r36_mends.rst
   * - R36 2.0, guides
     - 94de875
     - with all nine collars guided (+0.281), then the link table's alone
     - +0.518
     - 0
     - +0.138
     - not read
     -
     -
     - r36_mends.rst
   * - R36 1.4
     - 94de875
     - release 1.4 laid out again with release 1.3's settings (+0.496 on ``spi_miso`` in shift), then with the SPI
       mux's test input 0.6 ns early
     - +0.707
     - 0
     - +0.142
     - not read
     -
     -
     - r36_mends.rst
   * - R36 masks in test mode
     - 514aff7
     - both releases with the masks lifted in test mode; release 1.4 at +0.078 ns of hold on ``ega_data[5]``, then
       balanced to 0.2 ns
     - +0.566 (1.4), +0.528 (2.0)
     - 0
     - +0.137 (1.4), +0.133 (2.0)
     - not read
     -
     -
     - r36_mends.rst
   * - R37
     - 8acc69f
     - release run, one ``make signoff`` from a clean clone in 163 minutes at a peak of 39.4 GB: SIGNOFF PASS for ``xlt_chip`` (30 checks), ``xlt_chip_eco1`` (32), ``xlt_chip_lp`` (31), ``xlt_chip_compact`` (31), ``xlt_chip_eco2`` (31) and ``xlt_chip_2k`` (31); every own check of releases 1.0 to 1.3 passed; release 1.4's views read-back and release 2.0's spare check failed
     - +0.700 (1.0), +0.693 (1.1), +0.671 (1.2), +0.607 (1.3), +0.566 (1.4), +0.528 (2.0)
     - 0
     - +0.121 (1.0, 1.1), +0.137 (1.2), +0.109 (1.3), +0.137 (1.4), +0.133 (2.0)
     - 0 router violations
     - 0 on all six (1.0 without the extra rules), LVS clean
     - 689,258 um2 (1.4), 704,297 um2 (2.0)
     - r36_mends.rst
   * - R39
     - 005da22
     - release 2.0 laid out again with its spares held in place; whole sign-off run with ``--record``: SIGNOFF PASS for ``xlt_chip_2k`` (30 checks), every own check passed, the spare check included (25.3 um against 40 um), with the latency test, planted-fault BIST, power windows (idle 13.15 mW), soft-reset and datapath checks
     - +0.762
     - 0
     - +0.137
     - 0 router violations
     - 0 with the extra rules and density, LVS clean
     - 701,329 um2
     - r36_mends.rst
   * - R40
     - 449a984
     - release run, one ``make signoff`` from a clean clone in 148 minutes: SIGNOFF PASS for ``xlt_chip`` (29 checks), ``xlt_chip_eco1`` (31), ``xlt_chip_lp`` (30), ``xlt_chip_compact`` (30), ``xlt_chip_eco2`` (30) and ``xlt_chip_2k`` (30), the lock check not applicable in the clone's folder and passed apart on the working tree; every own check of the six releases passed; the DEFs of R37 (1.0 to 1.4) and R39 (2.0)
     - +0.700 (1.0), +0.693 (1.1), +0.671 (1.2), +0.607 (1.3), +0.566 (1.4), +0.762 (2.0)
     - 0
     - +0.121 (1.0, 1.1), +0.137 (1.2), +0.109 (1.3), +0.137 (1.4), +0.137 (2.0)
     - 0 router violations
     - 0 on all six (1.0 without the extra rules), LVS clean
     - 689,258 um2 (1.4), 701,329 um2 (2.0)
     - r36_mends.rst
   * - R41
     - fad865c
     - releases 1.0 and 1.1 laid out again in the development build with the ECO stage's clock repeaters (two on release 1.0's cell-buffer taps) and release 1.0's fill of 1 um and more; whole sign-off runs: SIGNOFF PASS for ``xlt_chip`` (30 checks, drc with the extra rules) and ``xlt_chip_eco1`` (32), every own check passed, the clock-tree check on sign-off's parasitics (worst clock pin 0.404 and 0.405 ns at the slow corner, against 0.5217 and 0.5282 ns before)
     - +0.700 (1.0), +0.680 (1.1)
     - 0
     - +0.121 (1.0, 1.1)
     - 0 router violations
     - 0 with the extra rules and density on both, LVS clean
     - 658,295 um2 (1.0), 664,664 um2 (1.1)
     - r41_clock_slew_and_fill.rst
   * - R42
     - 8e1a091
     - release run, one ``make signoff`` from a clean clone in 140 minutes: SIGNOFF PASS for ``xlt_chip`` (30 checks), ``xlt_chip_eco1`` (32), ``xlt_chip_lp`` (31), ``xlt_chip_compact`` (31), ``xlt_chip_eco2`` (31) and ``xlt_chip_2k`` (31), the lock check run and passed in each; every own check of the six releases passed, the clock-tree check on sign-off's parasitics at three corners (worst clock pin 0.340 to 0.445 ns at the slow corner); the DEFs of R41 (1.0, 1.1), R37 (1.2 to 1.4) and R39 (2.0)
     - +0.700 (1.0), +0.680 (1.1), +0.671 (1.2), +0.607 (1.3), +0.566 (1.4), +0.762 (2.0)
     - 0
     - +0.121 (1.0, 1.1), +0.137 (1.2), +0.109 (1.3), +0.137 (1.4), +0.137 (2.0)
     - 0 router violations
     - 0 with the extra rules and density on all six, LVS clean
     - 658,295 um2 (1.0), 664,664 um2 (1.1)
     - r42_release_run.rst
