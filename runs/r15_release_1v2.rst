R15 onward: release 1.2, power
==============================

Release 1.2 recovers power with clock gates and a new layout of release 1.1's function (the plan's section Release 1.2 power).

R15: where release 1.1's power goes
-----------------------------------

The sign-off power check ran twice on release 1.1's final layout as R14 built it from a clean clone of commit 68cedc0 (its build folder, kept), once over the traffic of the functional workload and once over the BIST window:

.. code-block:: text

   signoff run signoff/xlt_chip_eco1.toml --only power -j 4 --out R15/func
   signoff run signoff/xlt_chip_eco1.toml --only power -j 4 --out R15/bist -D "power_run=test=bist +nominal_spi" \
     -D power_from=bist_from_ns -D power_to=bist_to_ns -D power_mode=bist

The workload gave 96.396 mW, exactly R14's figure, and the BIST window 59.915 mW. The tables below are written by ``runs/power_breakdown.py`` from each run's ``report.json`` and ``power/instances.tsv``. The synthesized logic keeps no unit name, so its cells, the clock tree and the repair buffers share one row of the module table, and the sign-off groups split them (clock and combinational).

Functional workload, typical corner, 638.1 to 764.1 us of the run:

=======================  ======
group                    mW
=======================  ======
internal                 38.982
switching                57.403
leakage                  0.011
clock                    8.587
sequential               24.723
combinational            1.699
macro                    5.185
pad                      56.203
total                    96.396
design (total less pad)  40.193
=======================  ======

=====================================================  =====  ===========  =====  ========  ==============  =========  ========
module                                                 flops  with enable  gates  flops mW  other cells mW  macros mW  total mW
=====================================================  =====  ===========  =====  ========  ==============  =========  ========
pads                                                   0      0            0      0.000     56.203          0.000      56.203
u_core.u_queue_mgr                                     2485   2156         0      12.211    0.000           0.000      12.211
cells without a unit name (clock tree, logic, repair)  0      0            0      0.000     10.284          0.000      10.284
u_core.u_csr                                           482    449          0      2.361     0.000           0.000      2.361
u_core.u_ega_reader                                    344    327          0      1.524     0.000           0.000      1.524
u_core.u_egb_reader                                    344    327          0      1.519     0.000           0.000      1.519
u_core.u_cbuf0                                         0      0            0      0.000     0.000           1.365      1.365
u_core.u_cbuf1                                         0      0            0      0.000     0.000           1.363      1.363
u_core.u_leaf                                          0      0            0      0.000     0.000           0.812      0.812
u_core.u_cell_writer                                   174    173          0      0.801     0.000           0.000      0.801
u_core.u_lookup                                        137    65           0      0.651     0.000           0.000      0.651
u_core.u_link                                          0      0            0      0.000     0.000           0.589      0.589
u_core.u_egb_fifo                                      128    108          0      0.569     0.000           0.000      0.569
u_core.u_ega_fifo                                      128    108          0      0.568     0.000           0.000      0.568
u_core.u_ing_port                                      178    159          0      0.557     0.000           0.000      0.557
u_core.u_ing_fifo                                      140    120          0      0.532     0.000           0.000      0.532
u_core.u_leaf_collar                                   83     65           0      0.417     0.000           0.000      0.417
u_core.u_vcdir_collar                                  83     65           0      0.405     0.000           0.000      0.405
u_core.u_vpdir_collar                                  83     65           0      0.403     0.000           0.000      0.403
u_core.u_cbuf1_collar                                  83     65           0      0.365     0.000           0.000      0.365
u_core.u_cbuf0_collar                                  83     65           0      0.364     0.000           0.000      0.364
u_core.u_link_collar                                   51     33           0      0.252     0.000           0.000      0.252
u_core.u_vpctx_collar                                  51     33           0      0.250     0.000           0.000      0.250
u_core.u_vpdir                                         0      0            0      0.000     0.000           0.250      0.250
u_core.u_vcdir                                         0      0            0      0.000     0.000           0.250      0.250
u_core.u_vcctx1_collar                                 51     33           0      0.246     0.000           0.000      0.246
u_core.u_vcctx0_collar                                 51     33           0      0.245     0.000           0.000      0.245
u_core.u_replicator                                    40     38           0      0.189     0.000           0.000      0.189
u_core.u_vcctx0                                        0      0            0      0.000     0.000           0.186      0.186
u_core.u_vcctx1                                        0      0            0      0.000     0.000           0.186      0.186
u_core.u_vpctx                                         0      0            0      0.000     0.000           0.185      0.185
u_core.u_egb_port                                      25     21           0      0.105     0.000           0.000      0.105
=====================================================  =====  ===========  =====  ========  ==============  =========  ========

======================================  =====  =======  ======
register                                flops  clocked  uW
======================================  =====  =======  ======
u_core.u_queue_mgr.g_slot.copies_q      1314   enable   6503.8
u_core.u_queue_mgr.g_slot.aborted_q     146    enable   722.5
u_core.u_queue_mgr.g_slot.lookup_ref_q  146    enable   722.4
u_core.u_queue_mgr.g_slot.writing_q     146    enable   720.6
u_core.u_csr.count_high                 128    enable   634.3
u_core.u_csr.count_low                  128    enable   606.4
u_core.u_ega_reader.word_q              128    enable   509.4
u_core.u_egb_reader.word_q              128    enable   508.6
u_core.u_ing_port.queue                 132    enable   371.1
u_core.u_ega_fifo.storage               88     enable   363.8
u_core.u_egb_fifo.storage               88     enable   363.2
u_core.u_queue_mgr.snap_tail_q          72     enable   356.6
u_core.u_queue_mgr.tail_q               72     enable   335.6
u_core.u_queue_mgr.hide_from_q          72     enable   335.4
u_core.u_queue_mgr.head_q               72     enable   333.7
u_core.u_leaf_collar.rdata              64     enable   322.1
u_core.u_vcdir_collar.rdata             64     enable   310.5
u_core.u_vpdir_collar.rdata             64     enable   308.7
u_core.u_cell_writer.assembly_q         64     enable   303.1
u_core.u_ega_reader.next_w0_q           64     enable   295.5
u_core.u_egb_reader.next_w0_q           64     enable   295.2
u_core.u_cell_writer.wbuf_q             64     enable   270.8
u_core.u_cbuf1_collar.rdata             64     enable   270.3
u_core.u_cbuf0_collar.rdata             64     enable   269.0
u_core.u_ing_fifo.storage               88     enable   255.4
======================================  =====  =======  ======

Modules under 0.1 mW are left out of the table: the reset synchronizers, the clock muxes, the BIST controller (behind its closed gate) and the SPI slave (its clock stops between frames).

BIST window, typical corner, 26.8 to 422.4 us of the run:

=======================  ======
group                    mW
=======================  ======
internal                 36.082
switching                23.822
leakage                  0.011
clock                    8.693
sequential               25.079
combinational            0.351
macro                    6.508
pad                      19.284
total                    59.915
design (total less pad)  40.631
=======================  ======

=====================================================  =====  ===========  =====  ========  ==============  =========  ========
module                                                 flops  with enable  gates  flops mW  other cells mW  macros mW  total mW
=====================================================  =====  ===========  =====  ========  ==============  =========  ========
pads                                                   0      0            0      0.000     19.284          0.000      19.284
u_core.u_queue_mgr                                     2485   2156         0      12.007    0.000           0.000      12.007
cells without a unit name (clock tree, logic, repair)  0      0            0      0.000     9.037           0.000      9.037
u_core.u_csr                                           482    449          0      2.389     0.000           0.000      2.389
u_core.u_egb_reader                                    344    327          0      1.667     0.000           0.000      1.667
u_core.u_ega_reader                                    344    327          0      1.662     0.000           0.000      1.662
u_core.u_vpdir                                         0      0            0      0.000     0.000           0.901      0.901
u_core.u_vcdir                                         0      0            0      0.000     0.000           0.901      0.901
u_core.u_cbuf1                                         0      0            0      0.000     0.000           0.901      0.901
u_core.u_leaf                                          0      0            0      0.000     0.000           0.901      0.901
u_core.u_cbuf0                                         0      0            0      0.000     0.000           0.901      0.901
u_core.u_cell_writer                                   174    173          0      0.841     0.000           0.000      0.841
u_core.u_lookup                                        137    65           0      0.661     0.000           0.000      0.661
u_core.u_ega_fifo                                      128    108          0      0.594     0.000           0.000      0.594
u_core.u_egb_fifo                                      128    108          0      0.594     0.000           0.000      0.594
u_core.u_ing_port                                      178    159          0      0.582     0.000           0.000      0.582
u_core.u_ing_fifo                                      140    120          0      0.502     0.000           0.000      0.502
u_core.u_vpctx                                         0      0            0      0.000     0.000           0.501      0.501
u_core.u_vcctx0                                        0      0            0      0.000     0.000           0.501      0.501
u_core.u_link                                          0      0            0      0.000     0.000           0.501      0.501
u_core.u_vcctx1                                        0      0            0      0.000     0.000           0.501      0.501
u_core.u_vpdir_collar                                  83     65           0      0.401     0.000           0.000      0.401
u_core.u_cbuf1_collar                                  83     65           0      0.400     0.000           0.000      0.400
u_core.u_vcdir_collar                                  83     65           0      0.400     0.000           0.000      0.400
u_core.u_cbuf0_collar                                  83     65           0      0.399     0.000           0.000      0.399
u_core.u_leaf_collar                                   83     65           0      0.398     0.000           0.000      0.398
u_core.u_vcctx0_collar                                 51     33           0      0.250     0.000           0.000      0.250
u_core.u_vcctx1_collar                                 51     33           0      0.247     0.000           0.000      0.247
u_core.u_vpctx_collar                                  51     33           0      0.247     0.000           0.000      0.247
u_core.u_link_collar                                   51     33           0      0.246     0.000           0.000      0.246
=====================================================  =====  ===========  =====  ========  ==============  =========  ========

======================================  =====  =======  ======
register                                flops  clocked  uW
======================================  =====  =======  ======
u_core.u_queue_mgr.g_slot.copies_q      1314   enable   6347.5
u_core.u_queue_mgr.g_slot.lookup_ref_q  146    enable   705.5
u_core.u_queue_mgr.g_slot.writing_q     146    enable   705.4
u_core.u_queue_mgr.g_slot.aborted_q     146    enable   704.9
u_core.u_csr.count_low                  128    enable   635.7
u_core.u_csr.count_high                 128    enable   634.3
u_core.u_egb_reader.word_q              128    enable   618.6
u_core.u_ega_reader.word_q              128    enable   618.1
======================================  =====  =======  ======

What the figures show:

- The pads take 56.2 mW of the workload's 96.4 mW, nearly all of it the 29 output pads driving 10 pF board loads. The design itself draws 40.19 mW in traffic and 40.63 mW in BIST.
- The flops take 24.7 mW, 62% of the design, and nearly all of it is clock: the median flop draws 4.95 uW in traffic and about the same in the BIST window, where the datapath is held in reset. The 4,601 flops that hold through an enable draw 21.1 mW of it.
- The queue manager's per-slot state (1,752 flops) alone takes 8.67 mW.
- The closed BIST clock gate draws 1.7 uW in traffic, a third of a flop.
- The SRAMs take 5.18 mW in traffic, most of it in the two cell buffers, and 6.51 mW in BIST.

R16: development layouts of release 1.2
---------------------------------------

Each layout ran from synthesis to the final database in the working tree at 8 threads, in 8 to 10 minutes, with ``make lp``. The figures after the tree are the flow's own, the router's slack is taken at the start of the ECO stage, and sign-off ran on some of them (``--only slack,clocks,power,electrical``).

.. list-table::
   :header-rows: 1

   * - layout
     - RTL and flow
     - core tree, mean arrival after the tree
     - router slack, setup (slow) / hold (fast)
     - sign-off
   * - a
     - first patch (85 gates), one tree pass as in release 1.1, then each gate's clock pin hung ahead of the free flops by its own tree's delay (a scratch step, not kept)
     - 2.64 ns; the hung gates loaded the upper tree, which then left the SRAM taps 0.37 ns late to 0.59 ns early against the designed 1.0 ns lead
     - +0.281 / +0.085 ns
     - power not run: the tap names broke the extracted SPEF
   * - b
     - the same RTL, the gated trees built before the domain trees
     - 4.09 ns, the gated and free flops balanced
     - +0.201 / +0.082 ns
     - 69.76 mW, design 13.56 mW
   * - c
     - the patch on which every bench run passed (86 gates with the BIST controller's), each gate moved to the middle of its flops
     - 3.90 ns
     - +0.252 / +0.082 ns
     - setup -0.158 ns at ``spi_miso`` in shift and capture: in test mode the SPI port registers follow the core tree, 2 ns later than in release 1.1; hold +0.105 ns; 70.74 mW, design 14.54 mW
   * - d
     - the ingress domain, the drain registers and the readers' next-copy fields on the free clock (46 gates)
     - 3.37 ns; the readers' current-copy gates (49 flops, 36 and 39 tree cells, 1.8 ns behind the gate) now set it
     - +0.710 / +0.069 ns
     -
   * - e
     - the readers' current-copy fields on the free clock too (44 gates)
     - 2.36 ns
     - +0.549 / +0.093 ns
     - setup +0.752 ns, hold +0.09995 ns in shift at the fast corner (a scan input and free flops into gated slot state and tails), under the goal of 0.1 ns; 72.66 mW, design 16.46 mW
   * - f
     - hold repaired to 0.13 ns (``flow/settings_lp.tcl``)
     - 2.36 ns
     - +0.685 / +0.091 ns
     - the whole sign-off and every own check: all passed but ``mutants``, which stopped before its first mutant because the bench's ``sweep`` run from a random start state failed on the RTL as the mutant tool reads it; the own EM check first ran before sign-off's drop analysis had written its currents and passed when run again
   * - g
     - every new gate open while its unit is in reset
     - 2.51 ns
     - +0.816 / +0.114 ns
     - setup +1.020 ns, hold +0.108 ns, 72.62 mW, design 16.42 mW; bench, coverage and mutants pass (27 of 30 and 19 of 20 caught)

A scratch session on layout b's placed database decided the tree's form. One pass over the core root and every gate's output left each gated bank a gate and a subtree behind the free flops. Building the gated trees first, and the domain trees in a second pass, gave both the same mean arrival (3.826 ns in that session, where the SRAM clock pins were still on the tree), because the tree builder balances against the delay it finds behind a gate.

In layouts c to e the core tree's insertion followed the slowest gated tree, since the tree builder delays every other branch to match it. Banks whose flops lie far apart (the drain registers, 96 flops and 1.5 ns behind their gate; the readers' copy fields) were therefore left on the free clock, which cost about 1.6 mW of R15's power and brought the insertion from 3.9 to 2.4 ns, against 1.8 ns in release 1.1.

Equivalence with release 1.1 (``make lp-equivalence``): on layout f's RTL both proofs passed, release 1.2's netlist against release 1.1's RTL with the collars' idle enables (the clock gates taken as enables, nine SRAM boxes compared at their pins) and the changed collar against release 1.1's through the view. On layout g's RTL, whose gates are open in reset, the chip proof found a difference that it could not show at any pin: a gated register may tick at the very edge that releases its clear. The proof now takes that edge as still inside the clear, which sign-off's recovery and removal checks make true, and both proofs pass on the released sources (commit ab92e0b). The verdict lines are in ``tools/logs/release_1v2_equivalence.txt``.

The collar proof was seen to fail without the view: release 1.1's collar against the changed one, compared at their own pins, differs on exactly ``sram_bist_ren``, ``sram_bist_wen``, ``sram_ren`` and ``sram_wen``.

The failure of layout f's mutant check was in the start state, not in a mutant. The bench's ``sweep`` run starts every register at a random value with ``rst_n`` already low, so a register's asynchronous reset takes effect in simulation only at an edge of its reset or its clock. A reset synchronizer that starts at 0 gives no such edge, and a gated bank whose gate starts closed then kept its random value: a slot held copies it never had, and egress B sent unexpected cells. The silicon resets such a flop while its reset is low, whatever its clock does, but the bench must pass as it is. Every new gate is therefore open while its unit is in reset (its enable is ORed with the reset's complement), which changes nothing outside reset and costs no power in traffic. The bench's own ``sweep`` run had passed on layout f's RTL by the draw of its start state.

Layout g's mutant check keeps release 1.1's two survivors (``queue_mgr.sv`` line 526 in release 1.2's file, which is line 427 of release 1.1's, and the core reset synchronizer's test-mode bypass select) and adds two in the collars' idle enables:

- ``u_vcctx1.ren`` stuck at 1 at ``A_REN``: the macro takes ``A_REN`` only with ``A_MEN``, and a write with ``A_REN`` high only changes ``A_DOUT``, which the collar captures only in the cycle after a read.
- ``bist_we_q`` stuck at 0 in the BIST port's ``A_BIST_REN`` of ``u_cbuf0_collar``: the same write-through during a BIST write, which the BIST compare never reads.

Neither changes any value at a pin, so no bench run can catch them, and the bench is release 1.1's.

R17: a first release run
------------------------

One ``make signoff`` ran from a clean clone of commit 7e8603e at 8 threads. Its three layouts were built in about 12 minutes, and releases 1.0 and 1.1 came out exactly as in R14: their final DEFs have the same SHA-256 as R14's, so the flow changes behind release 1.2's settings leave them as they were. Release 1.2's layout is layout g of R16.

Release 1.2's antenna check failed on one net:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 321 s
           fail nets: 1 nets break an antenna rule: net2709 on Metal3 at u_core.u_vpctx.u_macro/A_ADDR[8] (ratio 203.53, at most 200.00)

The flow repairs antennas on the global routes with a margin of 10%, and its own check after detailed routing found no violation, while sign-off's check of the routed wires found this net 2% over. Release 1.2 therefore repairs antennas once more on the routed wires and routes what changed (``antenna_repair_routed`` in ``flow/settings_lp.tcl``, commit 46cc989). On layout h, the same RTL with that setting, the repair bridged 57 nets past the margin, the router finished with no violation, and sign-off's antenna check passed.

The run then ran the machine out of memory, with its three sign-off runs at 8 jobs each and two more sign-off runs of layouts g and h beside them, and its results were lost. ``make signoff`` now gives each of its three runs 5 jobs (commit 5af0122). The BIST window power of layout g had been taken from R17's build before that: 60.20 mW, of which 40.92 mW is the design's own.

R18: release run
----------------

One ``make signoff`` ran from a clean clone of commit 5af0122 at 8 threads with an empty build folder, in 84 minutes. Releases 1.0 and 1.1 were rebuilt to the layouts of R10 and R14 and signed off again:

.. code-block:: text

   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff-release: sign-off and every own check passed for release 1.0
   SIGNOFF PASS xlt_chip_eco1: 32 passed; not applicable: levels, faults
   make eco1-signoff: sign-off and every own check passed for release 1.1

Release 1.2 (layout h of R16, the same RTL as g with the antenna repair on the routed wires) passed 29 checks and every own check, and failed two:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4274 s
           fail rule/M2Fil.h: 1 of 'M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 um2 chip area [%]: 25.00' at (1200.00, 1200.00)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for xlt_chip_lp: run once with --record, and commit it
   SIGNOFF FAIL xlt_chip_lp (not signed off): 29 passed; failed: drc, record; not applicable: rebuilt, levels, faults
   own checks of build/lp/final: every check passed

The kit's main deck and its 863 extra rules found nothing. The density deck found one 800 um Metal2 window at the core's centre under 25%. Release 1.2's fill has no 0.6 um Metal2 squares, as release 1.1's, and the gated design has less Metal2 in its middle. Its Metal2 fill squares now keep 0.44 um apart, just over M2Fil.b (0.42 um), in place of 0.6 um (commit 2e6c860, a fourth argument of ``flow/gds_fill.py`` that only release 1.2 passes, so the GDS of releases 1.0 and 1.1 stay as they were). The recorded figures of ``xlt_chip_lp`` were copied into ``runs/signoff.csv`` from R18's ``report.json`` (commit f1dfb3c).

Release 1.2 before and after, against release 1.1 (R14, R15):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (R18)
   * - total power, workload
     - 96.40 mW
     - 72.62 mW
   * - design power (total less pads), workload
     - 40.19 mW
     - 16.42 mW (59% less; goal at most 32.15 mW)
   * - clock, registers, logic, SRAMs, pads
     - 8.59, 24.72, 1.70, 5.18, 56.20 mW
     - 5.21, 8.88, 1.64, 0.68, 56.21 mW
   * - internal, switching, leakage
     - 38.98, 57.40, 0.011 mW
     - 18.92, 53.69, 0.012 mW
   * - BIST window, total and design
     - 59.92, 40.63 mW
     - 60.20, 40.92 mW
   * - setup, hold (every mode and corner)
     - +0.693, +0.121 ns
     - +1.020, +0.108 ns
   * - static IR drop, VDD and VSS
     - 0.44%, 0.63%
     - 0.20%, 0.27%
   * - core tree at the slow corner: flops' arrival spread, buffers and inverters, gates
     - 0.945 ns, 909, 1
     - 0.431 ns, 1,077, 44
   * - core tree at the fast corner: flops' arrival spread
     - 0.390 ns
     - 0.161 ns
   * - synthesized cells, logic cells, cell area
     - 33,544, 32,097, 664,571 um2
     - 32,337, 31,058, 674,813 um2
   * - scan chains
     - 8 of 666 to 708 flops, 5 lockup latches
     - 8 of 672 to 673 flops, 7 lockup latches
   * - mutants, coverage
     - 28 of 30 and 20 of 20; 99.4% lines, 98.6% branches
     - 27 of 30 and 19 of 20; 99.5% lines, 98.5% branches

The BIST window was taken on R18's layout as in R15 (``--only power`` with the BIST variables). It gains nothing, and draws 0.3 mW more: the datapath is held in reset through BIST, and every new gate is open in reset (R16, layout g), so the gated banks of the datapath take every edge there, as in release 1.1. The clock tree group rises from 8.69 to 18.24 mW in that window and the registers fall from 25.08 to 21.65 mW. Opening the gates in reset only outside BIST would recover it, and is left open.

The arrival spread is the own clock-tree check's (``checks/check_clock_tree.tcl``, func mode with the views' SPEF), and the cell counts are ``runs/clock_tree_count.tcl`` on the final DEFs. The registers' power fell by 16 mW, and the SRAMs' by 4.5 mW, most of it the clock energy that the macros' Liberty charges in every idle cycle with a write or read enable high. The rtl check leaves 72 of 18,153 compare points to 20,000 random cycles (SRAM address inputs behind the popcount adders, as in releases 1.0 and 1.1).

R19: the kit's decks on release 1.2's refilled GDS
--------------------------------------------------

R18's final DEF of release 1.2 was merged again with the fill of commit 2e6c860 (``make FINAL=... GDS_LEAST_FILL_WIDTH=1.0 GDS_METAL2_FILL_SPACE=0.44``), which puts 399,796 Metal2 squares (1.337 mm2) where R18's GDS had 337,364 (1.148 mm2). A scratch KLayout measurement, not kept in the project, put Metal2 in the failing 800 um window (800 to 1600 um on both axes) at 26.82%, against 24.64% in R18's GDS.

Sign-off's DRC then ran on that GDS alone, with a copy of ``signoff/xlt_chip_lp.toml`` that names it (``signoff run --only drc``). The kit's density deck found no marker (Metal2 at 39.58% on the die, within 35% to 60%), and so did five of the six parts of the extra rules. The main deck and the sixth part of the extra rules had not finished when these records were written, so the check has no verdict, and release 1.2 is not signed off until a whole ``make signoff`` passes.


R20: release run of commit ba95c70
----------------------------------

One ``make signoff`` ran from a clean clone of commit ba95c70 at 8 threads with an empty build folder, in 81 minutes. Releases 1.0 and 1.1 came out with R10's and R14's final DEFs (the same SHA-256) and gave SIGNOFF PASS again, 30 and 32 checks, with every own check passing. Release 1.2 passed 30 checks, among them ``record`` and its goals, and every own check, and failed one:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 4076 s
           fail rule/M2Fil.c: 10702 of '5.18. M2Fil.c : Min. Metal2:filler space to Metal2 is 0.42 um' at (871.04, 1235.55) in xlt_chip, ...
   SIGNOFF FAIL xlt_chip_lp (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults

The density window of R18 passed, but the fill of commit 2e6c860 had moved the Metal2 squares closer to the layer's wires as well as to each other. ``flow/gds_fill.py`` centres each square in a footprint of its pitch, so a square keeps half the space between squares plus the keep-out from the wires: 0.3 + 0.13 = 0.43 um before, and 0.22 + 0.13 = 0.35 um with the squares 0.44 um apart. This was the sixth part of the extra rules, which R19 had not reached. Commit 31285de keeps 0.43 um from the wires whatever the space between squares. A scratch KLayout check, not kept in the project, counts the same 10,702 markers in R20's GDS, none in the GDS refilled by 31285de, and puts that GDS's worst 800 um Metal2 window at 26.75%.

R20 is also the last release run of release 1.2 with its gates open in reset through BIST.

BIST window and routed hold (scratch layouts of commits c593ae7 and 3f74a75)
--------------------------------------------------------------------------

The datapath's gates now stay shut in reset while BIST runs (commit c593ae7, the plan's section Release 1.2 power, Gates). ``bist_busy`` of ``mbist_ctrl`` enters each datapath gate's reset term, and the queue manager's free-list build term, which is also true in reset. The locked bench passed (18 of 18), and so did the latency test and both equivalence proofs, with the same verdict lines as before (``tools/logs/release_1v2_equivalence.txt``).

The first layout of these sources passed setup with +0.671 ns, and its power was 72.79 mW over the workload and 33.58 mW over the BIST window. Hold failed in shift and capture at the fast corner:

.. code-block:: text

   fail hold/shift/fast_1p32V_m40C: -0.00527 ns (at least 0), ing_data[2] to u_core.u_queue_mgr.g_slot[106].copies_q[5]$_DFFE_PN0P_/SCD

This is chain 2's scan input. The routing stage had repaired hold to 0.13 ns on the global routes. On the routed wires the flow read 0.029 ns for the same path, and the ECO stage did nothing, since it acted only on a negative slack. Sign-off reads 0.034 ns less than the flow on this path, of which 0.023 ns is the capture clock's later arrival. On the routed database 1 endpoint lay under 0.10 ns, 40 under 0.13 ns and 690 under 0.16 ns in the flow's view. The ECO stage now acts wherever a release's trigger asks, and repairs to the release's margin (``eco_hold_trigger`` and ``eco_hold_margin``, commit 3f74a75). Both are 0.16 ns for release 1.2 and are left at their old effect for releases 1.0 and 1.1. Release 1.2's ECO stage then inserted 2,080 delay cells at 684 endpoints and routed 3,863 nets again, with no routing or antenna violation. Sign-off read hold at +0.137 ns and setup at +0.671 ns, and power at 72.82 mW. Releases 1.0 and 1.1, built by the new flow, gave the same final DEFs as R20.

The setup slack fell from +1.020 ns (R18) to +0.671 ns on the same path, the ``ing_stall`` output. The ingress domain's mean insertion came out 0.27 ns later in the tree's own estimate (2.342 against 2.073 ns), and the early tap of the ``ing_stall`` register followed it: the register is clocked 1.645 ns after ``ing_clk`` at sign-off, against 1.324 ns in R18.

Sign-off's figures of this layout were recorded with ``--record`` (commit 400530c), since the cell area (+3%) and setup slack moved by more than the record check allows.

R21: release run
----------------

One ``make signoff`` ran from a clean clone of commit 400530c at 8 threads with an empty build folder, in 74 minutes. The final DEFs of releases 1.0 and 1.1 have the SHA-256 of R10's and R14's, and release 1.2's that of the scratch layout above.

.. code-block:: text

   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   make signoff-release: sign-off and every own check passed for release 1.0
   SIGNOFF PASS xlt_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
   make lp-signoff: sign-off and every own check passed for release 1.2
   SIGNOFF PASS xlt_chip_eco1: 32 passed; not applicable: levels, faults
   make eco1-signoff: sign-off and every own check passed for release 1.1
   make signoff: sign-off and every own check passed for releases 1.0, 1.1 and 1.2

The BIST window was then taken on R21's build as in R15 (``signoff run signoff/xlt_chip_lp.toml --only power`` with the BIST variables, ``--out build/lp/signoff/bist_window``). The core tree's figures are the own clock-tree check's in R21 (func mode, the views' SPEF) and ``runs/clock_tree_count.tcl`` on R21's final DEF.

Release 1.2 before and after, against release 1.1 (R14, R15):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2 (R21)
   * - total power, workload
     - 96.40 mW
     - 72.82 mW
   * - design power (total less pads), workload
     - 40.19 mW
     - 16.61 mW (59% less; goal at most 32.15 mW)
   * - clock, registers, logic, SRAMs, pads
     - 8.59, 24.72, 1.70, 5.18, 56.20 mW
     - 5.35, 8.88, 1.71, 0.68, 56.20 mW
   * - internal, switching, leakage
     - 38.98, 57.40, 0.011 mW
     - 18.95, 53.86, 0.012 mW
   * - BIST window, total and design
     - 59.92, 40.63 mW
     - 33.59, 14.31 mW (65% less)
   * - BIST window: clock, registers, logic, SRAMs, pads
     - 8.69, 25.08, 0.35, 6.51, 19.28 mW
     - 4.97, 8.30, 0.23, 0.81, 19.28 mW
   * - setup, hold (every mode and corner)
     - +0.693, +0.121 ns
     - +0.671, +0.137 ns
   * - static IR drop, VDD and VSS
     - 0.44%, 0.63%
     - 0.22%, 0.31%
   * - core tree at the slow corner: flops' arrival spread, buffers and inverters, gates
     - 0.945 ns, 909, 1
     - 0.233 ns, 1,091, 44
   * - core tree at the fast corner: flops' arrival spread
     - 0.390 ns
     - 0.102 ns
   * - synthesized cells, logic cells, cell area
     - 33,544, 32,097, 664,571 um2
     - 32,235, 31,006, 695,135 um2
   * - scan chains
     - 8 of 666 to 708 flops, 5 lockup latches
     - 8 of 672 to 673 flops, 6 lockup latches
   * - mutants, coverage
     - 28 of 30 and 20 of 20; 99.4% lines, 98.6% branches
     - 27 of 30 and 19 of 20; 99.5% lines, 98.5% branches

Against R18, the BIST window fell from 60.20 to 33.59 mW: the clock tree group from 18.24 to 4.97 mW and the registers from 21.65 to 8.30 mW. The workload's power rose by 0.20 mW, 0.17 mW of it in the new layout before its ECO stage (72.79 mW, above) and 0.03 mW with the ECO's 2,080 hold delay cells. The cell area grew by 3.0%. The four mutant survivors are R18's, and the rtl check leaves 75 of 18,153 compare points to 20,000 random cycles (SRAM address inputs behind the popcount adders). The ingress tree's registers arrive from 1.492 to 1.904 ns at the slow corner, against 1.194 to 1.620 ns in R18, which is the ``ing_stall`` setup change described above.

``make ci`` (through ``.ci/run``, with an empty ``HOME``) then passed on a clean clone of commit 613da82 in 16 minutes: the source checks of the three releases, the flow of releases 1.0 and 1.2 through placement with their checks, both equivalence jobs, the early sign-off, both latency tests and the four-state reset check.
