R27 onward: release 1.4, metal-only ECO with spares
===================================================

Release 1.4 (configuration ``xlt_chip_eco2``) is a metal-only change on release 1.3's final routed database: the
datapath's clock gates shut after the first core edge of a held reset, and ``ID`` reads 0x584C5403 (the plan's
section Release 1.4 ECO). These records cover the layouts tried, the proof and its stand-in, the clock-gate check,
the idle baseline and the release runs.

R27: layouts, checks and the idle baseline in the working build
----------------------------------------------------------------

R27 is the series of scratch builds of release 1.4 in the working build folder, from the plan's first version to
commit ff0dcb3. That build folder was on a machine that was later replaced, so R27's logs are gone; the figures
below were taken from its reports when they were made, and the release run R30 measured the final layout again.

Layouts
~~~~~~~

.. list-table::
   :header-rows: 1

   * - try
     - change
     - result
   * - A
     - the window register, its NOR and its mask in cluster 19, behind the reset term's ``or2`` ``_30208_``, which
       the datapath reset reaches at the end of 23 repeaters
     - setup +0.19 ns on the enable of ``lookup``'s header gate: the window added 0.75 ns of cells and wire
       behind a net that arrives 7.1 ns after the clock edge at the slow corner (review case E2)
   * - B
     - the term rebuilt from ``net3596``, 13 repeaters earlier and 60 um from the cluster, with ``_03467_`` driven
       from the cluster; ``bist_busy`` taken from its first net ``_00735_`` without a buffer
     - setup +0.465 ns and +0.528 ns in two builds, on a path from the BIST controller's state through
       ``_00735_``'s ``nand2_1`` driver, which now drove the 0.4 mm wire to cluster 19, to the csr's host request
   * - C
     - as B, with the NOR on cluster 19's ``nor2_1``
     - the router left shorts at the ``nor2_1``'s pins, which the tied pins of the abutting ``a21oi_1`` hem in
   * - D (release 1.4)
     - as B, with cluster 22's ``buf_2`` beside ``_00735_``'s driver on the long wire; the NOR and the mask on
       cluster 19's ``o21ai_1`` (B1 on the tie-high) and ``mux2_1`` (A1 on the tie-low); the free-list build term
       ANDed with the datapath reset by the cluster's second ``inv_2`` and a ``nand2_1`` (review case E1); the ID
       bit in cluster 13
     - setup +0.607 ns (``ega_data[3]``, release 1.3's worst endpoint), hold +0.10855 ns (``egb_valid``), the
       router's check 0 violations; 10 spares, 23 nets rerouted, each on Metal1 to Metal3 and Via1 to Via2 before
       and after; the DEF's COMPONENTS section equal to release 1.3's

How the wires are held
~~~~~~~~~~~~~~~~~~~~~~

The router moves neighbouring wires of a net that it routes, whatever their status, so it must not see the rest
of the layout as wires. ``flow/eco2_hold.py`` therefore
writes a scratch DEF in which every other net is special wiring of the same shapes (patches widened to the grid),
the router routes the 23 nets there on Metal2 and Metal3 (``global_route -allow_congestion``, since the held
wiring fills the routing cells), and their wires are spliced back into the edited DEF. The splice stops if a
marker of the router touches a routed net. Every other net keeps the wiring of the edited DEF, which is release
1.3's, since the splice writes only the 23 nets' wiring.

Proof against release 1.3 and the lockstep run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's RTL against release 1.3's RTL with the new ID alone (``make eco2-equivalence``) was undecided twice:
without a reset the checker found no partner for the window register, and with ``rst_n`` held through the first
ticks it used up its budget after 1,287 s. The lockstep run (``make eco2-lockstep``, commit e5740e3) stands in: both
RTLs side by side under every bench run, every output pin compared at both edges of every clock. All 12 runs of
the bench list passed with 0 differences in 126,000 to 1,390,000 samples each (at two threads, about 3 minutes),
and release 1.3's RTL with its own ID differed at the ID read at 556,402.5 ns, as it must.

Clock-gate check and bench
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco2-gate-check`` (four-state, with ``CLOCK_GATE_CHECK``) passed on release 1.4's RTL in ``reset_alone``,
``idle`` and ``bist``, and failed on release 1.3's RTL in each of the three with the check's error, in 13 s. The
first version of the check on release 1.4 failed on the queue manager's head, tail and list gates, which the
free-list build term held open in reset (review case E1). Sign-off's bench, coverage and mutant checks on the
patched sources passed: 99.46% of lines and 98.46% of branches, mutants 27 of 30 and 19 of 20, with survivors at
``queue_mgr.sv`` line 532, ``reset_sync.sv`` line 30, ``sram_512x32.sv`` line 19 and ``mbist_collar.sv`` line 98.
A mutant of the new build term was
proved equivalent by the mutant check. The four-state reset check passed with the window register.

Idle baseline and the BIST window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The idle window is the bench's ``+test=idle`` in the run ``bist,idle``: BIST, then the datapath held in reset with
``DP_RUN`` at 0 for 100 us, from 1,591,490 to 1,691,490 ns, with SPI and ingress quiet. ``make eco2-power-windows``
takes sign-off's power check over it at the typical corner, as release 1.2's BIST window was taken, on release 1.3
(its layout and RTL, with release 1.4's bench reading release 1.3's ID) and on release 1.4. In R27, on try D:

.. list-table::
   :header-rows: 1

   * - window
     - release 1.4 design / total / pads (mW)
     - release 1.3 design / total / pads (mW)
     - ratio
   * - idle
     - 12.739 / 32.002 / 19.263
     - 40.628 / 59.891 / 19.263
     - 31.4%, goal at most 50%
   * - BIST
     - 14.510
     - 14.512
     - goal at most 100%

``checks/check_power_windows.py`` was seen to fail with the two releases' reports swapped.

The mask comparison
~~~~~~~~~~~~~~~~~~~

The first ``checks/compare_gds_layers.py`` compared the top cell's own shapes layer by layer and the cells placed
in it by name and transform, and failed on try D's GDS: the GDS writer places each via as a cell
(``VIA_Via1_XY`` and the like) and the fill as cells in the top, so routing the 23 nets again changed the placed
cells. Commit 5a60ced compares each layer by content down the hierarchy instead: the top's shapes on the layer and
every cell placed in it that holds shapes on that layer, with its transform. It was seen to pass on a small pair
of layouts where a via cell moved and a fill cell was renamed with the same shapes, and to fail on the same pair
with a standard cell moved (its Activ changed).

R28 and R29: release runs stopped
---------------------------------

R28 was ``make signoff`` from a clean clone of commit 7b7cadb, stopped after 25 minutes: its power windows took the
wrong bench run, and its release 1.4 sign-off still ran the undecided proof. R29, from a clean clone of commit
ff0dcb3, ended when its machine was shut down, and its build folder and logs were lost with it. It would have
failed the mask comparison as R27 did, and release 1.4's record check, since ``runs/signoff.csv`` then had no rows
of ``xlt_chip_eco2``. Commit 1e8f820 adds them: the bench figures (with the idle window's bounds) and
``synth_cells`` written by sign-off's ``--record`` on release 1.4's bench and synthesis, and the layout figures
taken from release 1.3's rows, which a metal-only change must keep within the record check's 2%.

R30: release run stopped by a race of two sub-makes
----------------------------------------------------

R30 was ``make signoff`` from a clean clone of commit 1e8f820. The layouts of releases 1.0 to 1.3 came out as in
R26 (release 1.3's final DEF ``a3beb0b2...`` again), and release 1.4's ECO stage, GDS and views were built.
Release 1.0 passed: ``SIGNOFF PASS xlt_chip: 30 passed`` and every own check. Releases 1.3 and 1.4 never started
their sign-off: ``compact`` (release 1.3's final layout, which release 1.4 starts from) and ``compact-views`` ran
release 1.3's layout stages in two sub-makes side by side, and one of them read the other's half-written
extraction of the balance stage:

.. code-block:: text

   [ERROR STA-1670] build/compact/layout/balance_rc.fast.spef line 712618, syntax error at *10368:16.
   make[1]: *** [compact/compact.mk:29: compact-views] Error 2
   make[1]: Target 'compact-signoff' not remade because of errors.
   make[1]: Target 'eco2-signoff' not remade because of errors.

It was stopped after 75 minutes, with releases 1.1 and 1.2 in their sign-off runs. Commit 9ec855f makes release
1.3's GDS and views wait for its final layout. R30's build then served trials of release 1.4's own checks, run by
hand with release 1.4's make variables: check-floorplan, check-spares and its planted faults, read-views, scan
shift and netlist BIST with their planted faults, the four-state reset check, reset reach (``func``), the clock
tree check (``func``, slow), signal layers and TopMetal2 spacing passed on release 1.4's layout:

.. code-block:: text

   check_floorplan: die 2302.0 um square, core 1571.5 x 1568.7 um, aspect 1:1.002, utilization 63.9%, 9 macros, 8 chains of 672/673 flops, 24 spare flops off the chains
   check_spares: PASS 336 spares, 24 clusters of 14, 10 of them used, 976 pins of the others tied or open, reach 275 um of 320
   scan shift: PASS, 8 chains of 2820 cycles
   bist netlist: PASS, 9 macros in 46139 core cycles
   reset xcheck: PASS, 7 control outputs known from a 100.000 ns reset to 19850.510 ns
   check_reset_reach: PASS func
   check_clock_tree: PASS func/slow

The first of these trials, through ``make eco2-own-checks``, began to lay release 1.3 out again in its own build
folder: the own checks' sub-make, with release 1.4's settings, asks for release 1.3's scan chain report, and found
the stamps of release 1.3's stages changed, since they hold the settings files. It was stopped at the placement
stage, and commit 79f6917 takes that report as made. A sign-off run of release 1.4 with some groups only on R30's
build (``--only frozen,antenna,routing,placement,grid,...``) passed placement, antenna, frozen (13 of 13 items),
grid and routing before it was stopped, to leave its memory to R31.

R31: release run stopped for memory
-----------------------------------

R31 was ``make signoff`` from a clean clone of commit 79f6917. Its layouts were all built within about 15
minutes, so all five sign-off runs started within minutes of each other, and memory stood at 36 to 38 GB
of 47 before any of them reached DRC and LVS, against R26's peak of 42.8 GB with four. It was stopped after 23
minutes. Commit 93e6e04 starts release 1.4's sign-off run when release 1.0's has ended, so that at most four go
side by side.

R32: release run, release 1.4's sign-off run short of its synthesis
-------------------------------------------------------------------

R32 was ``make signoff`` from a clean clone of commit 93e6e04. It took memory to 40.7 GB at most, with four sign-off
runs side by side. Releases 1.0 to 1.3 passed, each with every own check:

.. code-block:: text

   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS xlt_chip_lp: 31 passed; not applicable: rebuilt, levels, faults

Release 1.4's sign-off run, started after release 1.0's, failed on what the make rules left out, not on the layout:

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 2851 s
           error synth/build: files.synth: there is no file build/eco2/synth/xlt_chip.v
   FAIL  record       21 of 23 items passed, 0 s
           fail measured: 1 recorded figures were not measured: synth_cells
           fail excepted_endpoints: 23464, recorded as 23452 (within 0.02)
   SIGNOFF FAIL xlt_chip_eco2 (not signed off): 27 passed; failed: gatesim, size, equiv, record; not applicable: rebuilt, levels, faults

``eco2-signoff`` did not ask for release 1.4's synthesis, which the working build had made by hand, and the
recorded ``excepted_endpoints``, copied from release 1.3, was 12 short of release 1.4's 23,464 (the timed endpoints
went from 58,223 to 58,233, within the check's tolerance). Its other 27 checks passed on the ECO's layout, among them frozen (13 of 13
items), goals (11 of 11), DRC with the extra rules and density, LVS, timing, power and IR drop. Then release 1.4's
own checks, through sub-makes that do not get make's ``-o`` options, laid release 1.3 out again in its build folder
with release 1.4's settings and wrote it over release 1.4's final DEF, and the run was stopped. Commit b313a37 gives
the sign-off run its synthesis, passes the files to take as made to the own checks' sub-makes (``OLD_FILES``), and
writes release 1.4's record rows from R32's report. A run of release 1.4's own checks through the mended rules on
R30's build visited no stage of release 1.3 and passed floorplan, four-state reset, scan shift and netlist BIST
with their planted faults; ``checks/compare_gds_layers.py`` on R32's GDS of releases 1.3 and 1.4 (from the views,
written before the overwrite) passed in 32 s:

.. code-block:: text

   compare_gds_layers: layer 8/0: 16 top entries removed, 25 added
   compare_gds_layers: layer 10/0: 162 top entries removed, 492 added
   compare_gds_layers: layer 10/22: 125 top entries removed, 46 added
   compare_gds_layers: layer 19/0: 16 top entries removed, 25 added
   compare_gds_layers: layer 29/0: 49 top entries removed, 208 added
   compare_gds_layers: layer 30/0: 99 top entries removed, 377 added
   compare_gds_layers: layer 30/22: 14 top entries removed, 6 added
   compare_gds_layers: 7 of 58 layers changed: 8/0 10/0 10/22 19/0 29/0 30/0 30/22
   compare_gds_layers: PASS

R33: release run
----------------

R33 was one ``make signoff`` from a clean clone of commit b313a37 with an empty build folder: every layout built at
once, then the sign-off runs of releases 1.0, 1.1, 1.3 and 1.4 side by side at three jobs each, and release 1.2's
when release 1.0's had ended (``-j 5 SIGNOFF_JOBS=3``, THREADS=4, ROUTE_THREADS=8). It took 109 minutes, and its peak
memory in use, sampled every 20 s, was 41.1 GB of 47 GB. Releases 1.0, 1.1 and 1.2 came out with R21's final DEFs (``ac8ad2ce...``,
``9852b0a6...``, ``12c1b58d...``), release 1.3 with R24 to R26's (``a3beb0b2...``), and release 1.4 with
R30's (``347feae6...``); release 1.4's GDS is ``b3ec3111...``.

.. code-block:: text

   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_eco2: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS xlt_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
   make eco2-signoff: sign-off and every own check passed for release 1.4
   make signoff: sign-off and every own check passed for releases 1.0, 1.1, 1.2, 1.3 and 1.4

Release 1.4's own checks, lockstep run, clock-gate check, mask comparison and power windows (excerpts of the log):

.. code-block:: text

   check_spares: PASS 336 spares, 24 clusters of 14, 10 of them used, 976 pins of the others tied or open, reach 275 um of 320
   check_em: PASS every segment and via of VDD, VSS is within the technology's DC current density
   own checks of build/eco2/final: every check passed
   eco2-lockstep: run_2_new_id: lockstep: 1386587 samples compared, 0 differences
   eco2-lockstep: release 1.3 with its own ID differs, as it must: ERROR: eco2/lockstep.sv:71: lockstep: outputs differ after spi_sclk at 556402.5 ns
   make eco2-gate-check: release 1.4 passes every run, and release 1.3 fails each on its gates
   compare_gds_layers: 7 of 58 layers changed: 8/0 10/0 10/22 19/0 29/0 30/0 30/22
   compare_gds_layers: PASS
   check_power_windows: idle window, design power 12.739 mW (total 32.002, pads 19.263) against 40.628 mW (total 59.891, pads 19.263), 31.4%, at most 50%
   check_power_windows: BIST window, design power 14.510 mW (total 33.774, pads 19.264) against 14.512 mW (total 33.776, pads 19.264), 100.0%, at most 100%
   check_power_windows: PASS
   make eco2-signoff: sign-off and every own check passed for release 1.4

The twelve lockstep runs compared 126,478 to 1,386,587 samples each with no difference. Release 1.4's sign-off
passed 31 checks: mutants 27 of 30 (90%) and 19 of 20 (95%), with the survivors at ``queue_mgr.sv`` line 533 (the
slot 18 lookup release that survives in releases 1.0 to 1.3), ``reset_sync.sv`` line 30, ``sram_512x32.sv`` line 19
and ``mbist_collar.sv`` line 98 (release 1.2's two collar survivors), coverage 99.46% of lines and 98.46% of
branches, the rtl check with 73 of 18,156 compare points on random cycles, frozen 13 of 13 items, goals 11 of 11,
record 22 of 22, and DRC with the kit's extra rules and density with no marker outside the kit's black boxes.

Before and after
~~~~~~~~~~~~~~~~

Release 1.3's figures are from R33's rebuild of its layout (the same DEF as R26), and the windows' from ``make
eco2-power-windows`` in R33, at the typical corner.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - setup, every mode and corner (ns)
     - +0.607091
     - +0.607109
   * - hold, every mode and corner (ns)
     - +0.108555
     - +0.108552
   * - design power, idle window (mW)
     - 40.628
     - 12.739 (31.4%)
   * - idle window: clock / registers / logic / SRAMs / pads (mW)
     - 19.247 / 21.374 / 0.004 / 0.003 / 19.263
     - 4.702 / 8.030 / 0.004 / 0.003 / 19.263
   * - idle window: internal / switching / leakage (mW)
     - 34.745 / 25.133 / 0.012
     - 12.247 / 19.744 / 0.012
   * - design power, BIST window (mW)
     - 14.512
     - 14.510
   * - BIST window: clock / registers / logic / SRAMs / pads (mW)
     - 5.088 / 8.324 / 0.290 / 0.809 / 19.264
     - 5.087 / 8.324 / 0.290 / 0.809 / 19.264
   * - design power, functional workload (mW)
     - 17.041
     - 17.050
   * - functional workload: clock / registers / logic / SRAMs / pads (mW)
     - 5.426 / 8.912 / 2.027 / 0.676 / 56.191
     - 5.430 / 8.916 / 2.028 / 0.676 / 56.191
   * - functional workload: internal / switching / leakage (mW)
     - 18.982 / 54.238 / 0.012
     - 18.986 / 54.242 / 0.012
   * - static IR drop, VDD / VSS
     - 0.14% / 0.26%
     - 0.14% / 0.26%
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0 (10 spares connected)
   * - nets rerouted
     -
     - 23
   * - wire length (um): total / Metal2 / Metal3 / Metal4 / Metal5
     - 2,967,645 / 590,320 / 896,654 / 754,148 / 726,523
     - 2,969,564 / 591,093 / 897,800 / 754,148 / 726,523
   * - vias
     - 336,486
     - 336,654
   * - timed / excepted endpoints
     - 58,223 / 23,452
     - 58,233 / 23,464
   * - masks changed
     -
     - 7 of 58 GDS layers: Metal1 (8/0), Via1 (19/0), Metal2 (10/0) and its fill (10/22), Via2 (29/0), Metal3
       (30/0) and its fill (30/22)

In the idle window the datapath's gated banks no longer take the core edges: the clock tree's power falls by
14.5 mW and the registers' by 13.3 mW. The 12.7 mW left was not broken down by unit here; by the plan's section
Release 1.2 power it is the tree and registers that no datapath gate serves (the ingress domain, the egress FIFOs'
storage, the drain registers and the readers' copy fields, the csr and the collars).

CI
--

``.ci/run`` with an empty HOME on a clean clone passed in 18 minutes 28 seconds on commit 1e8f820 and in 16 minutes
16 seconds on commit 93e6e04, with release 1.4's lock, design and bench checks, its latency test and its clock-gate
check among its steps, beside the release runs R30 and R32.
It passed again in 16 minutes 45 seconds on commit d222021, which records R33 and changes only documents after
b313a37.
