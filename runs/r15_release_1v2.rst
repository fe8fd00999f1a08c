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
