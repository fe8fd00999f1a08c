R36 onward: the mends of releases 1.4 and 2.0
=============================================

Releases 1.4 and 2.0 take three RTL mends and a stricter clock-tree check (the plan's section Mends in releases
1.4 and 2.0). Release 1.4 is laid out again by the flow at release 1.3's outline, and release 2.0 again on its own
floorplan. These records cover the faults and their tests, the two layouts and their closure, and the release run.

R36: faults, tests and layouts in the working build
---------------------------------------------------

R36 is the series of scratch builds from commit 1b6f9c3 to commit ce07eac, with the flow at 4 threads and the
router at 8, in one build folder.

Faults
~~~~~~

- A cell cut short while its lookup waited behind a walk kept its cell-buffer slot for good. The queue manager
  takes one lookup release a cycle, and the slot select followed the leaf word, so a cancel in the cycle of a leaf
  word released the walk's slot, or nothing when that leaf was the last. The replicator now holds such a release
  for one cycle (``release_late_q``).
- A ``DRAIN`` written while ``DP_RUN`` was 0 never completed, since ``drain_req`` was a pulse and the queue manager
  was held in reset. The csr now keeps the request pending until ``DRAIN_DONE`` and sends it once the datapath
  runs, again after each datapath reset.
- The soft resets' asynchronous clear reached registers outside them on untimed paths. The datapath's events,
  ``dp_ready``, ``drain_done``, the nine collars' requests and the egress FIFOs' write-side flags are now masked
  with their reset's ``CTRL`` bit. ``checks/check_soft_resets.py`` fails on release 1.4's first RTL at 103
  registers and macro inputs and passes on the mended RTL of both releases:

::

    check_soft_resets: DP_RUN: 954 registers cleared, 193 kept
      FAIL h_gnt takes ctx_is_vc, deq_req_a, deq_req_b, dp_ready and 67 more
      FAIL spi_rdata takes dp_ready
      FAIL u_csr.count_event_q takes ...
    check_soft_resets: EGA_RST: 30 registers cleared, 1117 kept
      FAIL ega_wr_data takes u_ega_fifo.full_mark, u_ega_fifo.rd_count_q
    check_soft_resets: FAIL 103 registers or SRAM pins outside a soft reset take a value from registers that it clears

- The own clock-tree check skipped the typical corner. It now reads the slew at every clock-tree pin there too.
  On release 1.3's final layout it passes func at the typical corner (worst 0.11 ns at the clock pads against
  0.5 ns) and fails on 6 ``core_clk`` pins with a constraint copy whose limit is 0.2 ns.

Tests
~~~~~

The bench's new cases, written from the interface, ran on release 1.4's and release 2.0's RTL before and after
the mends (seed 1, in the simulator, four-state; seeds 2 to 5 gave the same first failing lines, and Verilator
under sign-off's bench check the same). ``late_clear`` and the cancel counts of ``cut_walk`` are compiled with
``DATAPATH_CHECK``.

.. list-table::
   :header-rows: 1

   * - case
     - release 1.4 before the mends: first failing line
     - after
   * - ``cut_walk``
     - ``556172.0 ns ERROR cut behind a walk, sequence 0, 5 bytes to VPI 1: FREE_SLOTS: register 0x18 reads
       0x00000091, expected 0x00000092``
     - pass, 12 sequences, 6 cancels in the cycle of a leaf word
   * - ``cut_reset``
     - ``755086.6 ns ERROR cut by ING_RST 1017.1 ns after the HEC byte, sequence 2: FREE_SLOTS ... 0x00000091``
     - pass, 8 sequences, 3 cancels in the cycle of a leaf word
   * - ``drain_held``
     - ``292992.0 ns ERROR drain written in a held datapath reset: STATUS.DRAIN_DONE is 0 after 105300 ns of
       polling from DP_READY``, then the same for the drain that a reset interrupts
     - pass
   * - ``late_clear``
     - ``237727.7 ns ERROR late clear, trial 1: drain_done_prev took the datapath's drain_done at the late
       edge``, then ``count_event_q 0x40 after the late edge`` and ``CNT_ABORT steps from 1 to 2``
     - pass, 25 trials, a datapath event at the late edge in 6, an SRAM request in 6

Release 2.0's RTL failed at the same lines before its mends. ``make eco2-datapath-check`` repeats the three runs
on release 1.3's RTL, which must fail each.

The first version of the masks took ``DP_RUN`` alone, and the bench's run ``reset_alone,test_mode`` then hung in
both releases: in test mode ``DP_RUN`` = 0 holds no domain, and the masks stopped the running datapath. The masks
now take ``DP_RUN`` or ``test_mode`` (``dp_run`` in ``xlt_core``) and the egress FIFOs' the port's reset and not
``test_mode``. Every run of both lists then passed.

Release 2.0's layout
~~~~~~~~~~~~~~~~~~~~

The mended netlist on release 2.0's floorplan, with its settings unchanged, came to +0.352 ns of setup at
sign-off (``--only slack,electrical``), against +0.536 ns before, on one path:

::

    Startpoint: u_core.u_link.u_macro
    Endpoint: u_core.u_link_collar.rdata[8]$_DFF_PN0_
      8.6841 ^ u_core.u_link.u_macro/A_DOUT[8]
      8.8465 ^ max_cap9048/X (sg13g2_buf_8)      at 723, 1576 um
      9.1258 ^ max_cap9024/X (sg13g2_buf_16)     at 828, 1338 um
      9.4588 ^ max_cap8995/X (sg13g2_buf_16)     at 386, 1096 um
     10.1695 ^ u_core.u_link_collar.rdata[8]$_DFF_PN0_/D   at 614, 1089 um
      0.3518   slack (MET)

The link table's capture registers had gone to the queue manager's logic south of the VP directory, while the
link's pins face north, so the read wire ran round both macros and the ECO stage's capacitance repair put five
buffers on it. The next worst path had +0.771 ns. The macros stage can now hold chosen collars in a region in
front of their macro's pin edge.

.. list-table::
   :header-rows: 1

   * - run
     - collar guides
     - setup
     - hold
   * - first layout
     - none
     - +0.352 ns
     - +0.117 ns
   * - all nine collars, 90 um deep
     - every macro
     - +0.281 ns, on an egress reader's header read into the leaf list's ``A_MEN``
     - +0.135 ns
   * - the link table's collar alone, 90 um deep
     - ``u_link``
     - +0.518 ns
     - +0.138 ns
   * - the same, with the masks lifted in test mode
     - ``u_link``
     - +0.528 ns
     - +0.133 ns
   * - the same, with the link's guide clipped east of the ingress guide
     - ``u_link``, east part
     - +0.394 ns, on ``u_vcctx1``'s read into its collar
     - +0.133 ns

Sign-off's placement check failed on the layout of +0.528 ns (``DPL-0008 Region placement check failed (32)``):
the link's guide shares the rows in front of the link's west end with the ingress guide, and the check takes a
guide's region as a fence for its own members, so the 32 collar cells placed there failed. Clipping the guide
moved the layout to +0.394 ns. The finish stage now drops the guides from release 2.0's final database
(``final_drop_guides``), which leaves the layout of +0.528 ns as it was but for the DEF's REGIONS and GROUPS
sections. That is release 2.0's layout (``collar_guides`` and ``final_drop_guides`` in ``flow/settings_2k.tcl``).

Release 1.4's layout
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup
     - hold
   * - release 1.3's settings
     -
     - +0.496 ns, on ``spi_miso`` in shift mode
     - +0.139 ns
   * - SPI mux test input 0.6 ns ahead of the core tree's mean
     - ``early_tapped_muxes``
     - +0.707 ns
     - +0.142 ns
   * - the same, with the masks lifted in test mode
     -
     - +0.566 ns, on BIST's write into ``u_vcctx1``
     - +0.078 ns, on ``ega_data[5]`` against its forwarded clock
   * - egress outputs balanced to 0.2 ns
     - ``balance_hold_aim``
     - +0.566 ns
     - +0.137 ns

``spi_miso`` is launched on the falling scan edge with half of the 40 ns period, and the SPI registers took the
scan clock 3.80 ns after the edge with the mux's test input 0.5 ns ahead of the core tree's mean. ``ega_data[5]``
was left at 0.170 ns of hold at the fast corner by the balance stage and came to 0.078 ns at sign-off after the
ECO stage. Both settings are in ``flow/settings_1v4.tcl``, and the clocks check, port skew included, passed.

Not done in R36
~~~~~~~~~~~~~~~

The whole sign-off ran only in the release run R37 below. The bound on idle bytes that a discarded copy leaves
between copies (the interface's section Egress buses) was not derived.

R37: the release run
--------------------

R37 was one ``make signoff`` from a clean clone of commit 8acc69f with an empty build folder, in 163
minutes, at a peak of 39.4 GB of memory. It rebuilt releases 1.0 to 1.3 to the final DEFs of R33 (the same
SHA-256: ``ac8ad2ce``, ``9852b0a6``, ``12c1b58d``, ``a3beb0b2``) and releases 1.4 and 2.0 to those of R36's
working build (``4480e219``, ``02aa3e49``).

.. list-table::
   :header-rows: 1

   * - release
     - sign-off
     - own checks
   * - 1.0 ``xlt_chip``
     - SIGNOFF PASS, 30 checks
     - every one passed
   * - 1.1 ``xlt_chip_eco1``
     - SIGNOFF PASS, 32 checks
     - every one passed
   * - 1.2 ``xlt_chip_lp``
     - SIGNOFF PASS, 31 checks
     - every one passed
   * - 1.3 ``xlt_chip_compact``
     - SIGNOFF PASS, 31 checks
     - every one passed
   * - 1.4 ``xlt_chip_eco2``
     - SIGNOFF PASS, 31 checks
     - read-views failed; the clock-gate check, the datapath check, the soft-reset check and the power windows
       passed (idle 12.55 mW against release 1.3's 40.63 mW, BIST 14.50 against 14.51 mW)
   * - 2.0 ``xlt_chip_2k``
     - SIGNOFF PASS, 31 checks
     - spares and spares-broken failed; the latency test, the planted-fault BIST, the datapath check, the
       soft-reset check and the power windows passed (idle 13.18 mW against the goal of 14.0 mW, BIST 15.12 mW)

Release 1.4's views read-back failed:

::

    read_views: FAIL GDS top cell (0.0, 0.0, 2471.0, 2471.0) is not the plan's die (0.0, 0.0, 2302.0, 2302.0)
    read_views: FAIL GDS has 1 seal rings, and needs one with EdgeSeal on the die's outline

The Makefile reads the die side from the settings files named on its command line, and
``flow/settings_1v4.tcl`` takes release 1.3's by sourcing ``flow/settings_compact.tcl``, so the GDS was sealed
and filled for release 1.0's die. Sign-off's checks, DRC and LVS included, had passed on it, and on the same GDS
in R36. Commit 1b33da0 passes release 1.3's die side to release 1.4's makes (R38).

Release 2.0's spare check failed:

::

    check_spares: FAIL spare_06_a21oi_1_0 is 41.3 um from the middle of cluster 6, over 40.0 um

The spare was placed at 709.9, 1629.2 um by the spares' stage and moved 27.8 um east by a later legalization,
beside the link collar's guide. The spares are not held in place after their stage. Holding them fixed would
change release 2.0's layout, which was not run again in this session.

R38: release 1.4's GDS again
----------------------------

R38 was ``make eco2-signoff`` at commit 1b33da0 in R37's build folder, in 54 minutes. The GDS was sealed and filled
again for the 2,302 um die, and the views made again from it; the layout kept R37's DEF. SIGNOFF PASS for
``xlt_chip_eco2`` (31 checks), and every own check passed (``read-views: every view read back``), with the
clock-gate check, the datapath check, the soft-reset check and the power windows (idle 12.55 mW, BIST 14.50 mW).

R39: release 2.0 with its spares held in place
----------------------------------------------

Commit 005da22 sets ``spare_hold`` in ``flow/settings_2k.tcl``: the placement stage marks every spare cell fixed
after its legalization, so that the later legalizations (clock tree, routing, balance, ECO) move only the cells
about them. Release 2.0 was laid out again by ``make d2k-views`` at that commit (4 threads, the router at 8) in the
development build, which started from a copy of R37's release 2.0 folder; the settings changed, so every stage
from the floorplan on ran again. The final DEF's SHA-256 is ``8c2dff0e...8107d394``. The floorplan is R37's (56.0%
at the floorplan, the flow's spare reach 356 um).

R39 is the whole sign-off run of that layout with ``--record`` (``signoff run signoff/xlt_chip_2k.toml --record``,
6 cores, 46 minutes), and the own checks, latency test, planted-fault BIST, power windows, soft-reset check and
datapath checks of release 2.0, with release 1.4's datapath check, beside it. The own checks read sign-off's IR
currents for the EM check, so they were run again once the sign-off run had ended.

.. list-table::
   :header-rows: 1

   * - item
     - R39
     - R37
   * - sign-off
     - SIGNOFF PASS, 30 checks (``record`` written, not compared)
     - SIGNOFF PASS, 31 checks
   * - spare check
     - pass: every cell within 25.3 um of its cluster's middle (limit 40 um), reach 379 um of 440
     - fail: one cell 41.3 um from its cluster's middle
   * - setup, hold
     - +0.762 ns (scan capture, slow: ``CTRL.ING_RST`` to the recovery check of ``u_ing_rst``), +0.137 ns
     - +0.528 ns, +0.133 ns
   * - design power: workload, idle window, BIST window
     - 17.39, 13.15, 15.08 mW
     - 17.41, 13.18, 15.12 mW
   * - cell area, wire length
     - 701,329 um2, 2,873,469 um
     - 704,297 um2, 2,872,196 um
   * - static IR drop, VDD and VSS
     - 0.21%, 0.37%
     - 0.17%, 0.32%
   * - own checks
     - every one passed, the clock trees at the slow, typical and fast corners included
     - spares and spares-broken failed

Every stage after the spares' placement ran on a different placement, the clock tree included; the cause of
the setup gain of 0.23 ns was not traced. The worst setup path in the functional mode is +0.816 ns.

R40: release run
----------------

R40 was one ``make signoff`` (``/usr/bin/time -v``) from a clean clone of commit 449a984 with an empty build
folder, in 148 minutes of wall clock; the largest single process held 7.9 GB, and the machine's memory was sampled
at 36 GB in use 25 minutes in, not traced further. The clone lay outside the project's working folder, where
sign-off finds no locked limits and reports its lock check as not applicable; each of the six configurations'
lock checks was then run on its own (``signoff run ... --only lock``) in the working tree at the same commit, and
all six passed.

::

    SIGNOFF PASS xlt_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS xlt_chip_compact: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS xlt_chip_eco1: 31 passed; not applicable: lock, levels, faults
    SIGNOFF PASS xlt_chip_eco2: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS xlt_chip_lp: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS xlt_chip_2k: 30 passed; not applicable: lock, rebuilt, levels, faults
    make signoff: sign-off and every own check passed for releases 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0

The final DEFs of releases 1.0 to 1.4 have R37's SHA-256 (``ac8ad2ce``, ``9852b0a6``, ``12c1b58d``, ``a3beb0b2``,
``4480e219``) and release 2.0's has R39's (``8c2dff0e``). The record check compared release 2.0's figures with
R39's rows and passed. Release 1.4's power windows: idle 12.549 mW against release 1.3's 40.628 mW (30.9%), BIST
14.497 against 14.512 mW; release 2.0's: idle 13.147 mW (goal 14.0 mW), BIST 15.076 mW. Release 2.0's spare check:
reach 379 um of 440, and both planted faults found.
