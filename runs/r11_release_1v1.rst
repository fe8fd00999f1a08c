R11 to R14: release 1.1, the ingress ECO
========================================

Release 1.1 gives the ingress port 2 words of skid and line-rate margin and makes it honour the FIFO's full flag (the plan's sections Release 1.1 margins and Release 1.1 ECO). It is a functional ECO on release 1.0's final database, so these runs start from R10's layout, which the clean builds repeat exactly at 8 threads.

R11: the kit's extra DRC rules on release 1.0
---------------------------------------------

``signoff run --only drc`` with ``decks.extra_rules = true`` on release 1.0's GDS (the layout of R10) took 57 minutes at 4 jobs. One rule failed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 3426 s
           fail rule/M2Fil.a1: 105131 of 'Min. Metal2:filler width = 1.00' at (1235.40, 69.00) in xlt_chip, ...
           note: not counted: 831 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)

Every marker is one of the own fill's 0.6 um Metal2 squares, which release 1.0 adds so that the Metal2 windows over the logic keep above the 25% of MFil.h. Release 1.1's GDS is filled without them (``flow/gds_fill.py`` takes a least fill width, and release 1.0's fill is unchanged). A scratch KLayout count on release 1.0's GDS, not kept in the project, put the lowest 800 um Metal2 window at 26.87% with the 0.6 um squares and 25.20% without them, and the whole die at 37.06% and 36.44% (limits 25% and 35%). The deck's density rules on release 1.1's GDS judge it (R13, R14).

R12: ECO development runs
-------------------------

These runs were made in the working tree before commit d282048 and decided the form of ``flow/eco_diff.py`` and ``flow/eco1.tcl``. Each took under a minute up to detailed routing.

.. list-table::
   :header-rows: 1

   * - attempt
     - what was seen
     - fix
   * - plan from a structural difference of the two whole netlists
     - 20,818 gates differed: synthesis of the whole design restructures logic whose function did not change
     - the changed registers are named in ``eco/eco1.targets``, and only their cones are taken from the new netlist
   * - plan check by equivalence of the patched netlist
     - inconclusive after 9.5 minutes, with ``ing_stall`` and ``full_mark[3]`` differing: registers that reset to 1 store their complement and were known by their Q nets, so they were not taken as targets
     - registers are known by their instance names; the patched netlist is then equivalent to the patched RTL (the equivalence checker, 15 s)
   * - removal of the plan's old gates by name
     - the final database lacked some of them, since the flow had sized, cloned and removed gates
     - old cones are swept where they are left without a load (885 cells), and an old gate serves the new cones only if the final netlist still has it
   * - new registers on their sibling's clock leaf
     - the leaves have 7 sinks each, and the parent nets of some had no room for a new leaf
     - new leaves go on the nearest net of the parent's level that has room, searched up to four levels above (8 leaves)
   * - first places at the mean of connected cells
     - 794 cells moved over 12 rows in legalization, one by 791 um, and setup read -4.32 ns on placement estimates
     - incremental global placement among the locked cells: 23 cells over 12 rows, the worst by 373 um, -1.39 ns on the same estimates
   * - repair of the whole design on placement estimates
     - repair added 304 buffers on release nets (chains on ``rst_n`` and ``spi_cs_n``) and delay cells on an SRAM BIST input, because placement estimates misjudge the routed clock trees: -2.55 ns
     - only the touched nets may be buffered (for fanout and slew), and timing is repaired by the flow's ECO stage on extracted wires: setup +0.503 ns and hold -0.010 ns in the flow's constraints after routing, hold +0.119 ns after the ECO stage's 123 hold buffers
   * - sign-off's netlist read
     - a clock leaf cell and its net had the same name
     - the nets are named apart

A make call with ``FINAL`` set for the ECO's own checks later ran release 1.0's synthesis on the patched RTL, and the ECO on its own output, since the ECO rules named the start database through ``FINAL`` and the reset check's prerequisites through ``RTL_FILES``. Commits c4a039a and 447eb62 name the start database apart and give the reset check its own file list. The release build folder was restored from R10's files and rebuilt to the same content stamps.

Bench cases of release 1.1
--------------------------

The patch adds these cases to the bench (``eco/eco1.patch``). The expected ``ID`` is 0x584C5402, and every run checks that ``IRQ_STATUS`` bit 6 stays 0 unless it provokes an overrun. ``+test=tables`` and ``+test=slots`` became one run, so that ``+test=slow_core`` fits the sign-off's limit of 12 runs.

- ``stall_limit``, at each of the five phases: line rate with ``core_clk`` held for 2 ingress periods once in mid-payload, which delays the read credits by up to 2 words, and ``ing_stall`` must stay low; the core clock held for 40 ingress periods while the framer sends to e6; the long-walk skid at e4 and again at e6; and a check that e4 and e6 were really used.
- ``slow_core`` (core period 1.2 times the ingress period): 40 cells within the bus rules, all delivered with no flag; then stretches of 2, 6 and 12 cells and 6 cells behind a 120-leaf walk with a framer that ignores ``ing_stall``. Every copy that leaves must match the model, a cell arrives with all its copies or none, bit 6 is set exactly when a cell was lost, ``CNT_ABORT`` grows by no more than the cells lost, and at least one cell must be lost.

On release 1.1's RTL every run passed (``--only design,bench``: 18 of 18 items; coverage 99.43% lines, 98.56% branches). Each new case was also run on release 1.0's RTL, alone and with the ``ID`` and bit 6 checks taken out, and failed:

.. list-table::
   :header-rows: 1

   * - case on release 1.0
     - failing output
   * - line-rate margin
     - ``ing_stall high at 5 edges of line-rate traffic with core_clk held 2 ingress periods`` at phase 0, at 4 edges at the other four phases
   * - skid with the core stopped, to e6
     - ``egress A tag 3: copy ... id 28, expected ... id 24``, then ``traffic did not drain, 2 copies still due``
   * - long-walk skid, to e6
     - ``egress A tag 0: copy ... id 28, expected ... id 26 ... bytes differ``, 12 errors
   * - slow core within the bus rules
     - ``traffic did not drain, 80 copies still due``, with ``CNT_ABORT`` 39 and nothing flagged
   * - slow core, framer ignoring the stall
     - ``traffic did not drain, 2 copies still due``; the cell after the stretch is lost with nothing flagged

Scratch copies of the bench and RTL, not kept, showed how tight the margins are: holding ``core_clk`` for 3 ingress periods raises the stall at the coincident phase only, sending to e7 with the core stopped loses cells, and a port with 10 queue words and no spare words passes the long-walk skid but fails the stopped-core skid, since the walk stalls ingress through ``core_open`` first.

R13: sign-off of the ECO layout
-------------------------------

``signoff run signoff/xlt_chip_eco1.toml`` on the ECO layout of commit d282048 with the GDS fill of commit 447eb62, in two parts: every check but drc (31 minutes, recorded into ``runs/signoff.csv``) and drc alone. Every own check of the project passed on the same layout (``make eco1-own-checks``, with the IR drop of this run for the electromigration check).

.. code-block:: text

   PASS  frozen       6 of 6 items passed
           note: placement: frozen.except allows 889 changes
   PASS  equiv        6 of 6 items passed
   PASS  crossings    16 of 16 items passed
   PASS  slack        84 of 84 items passed
   PASS  rtl          7 of 7 items passed
           note: not a full proof: 68 of 18153 compare points rest on 20000 random cycles (u_core.u_vpctx.u_macro/A_ADDR[0], ...)
   PASS  lvs          25 of 25 items passed
   PASS  goals        9 of 9 items passed
   SIGNOFF PARTIAL xlt_chip_eco1 (not signed off): 30 passed; not applicable: levels, faults, record; not run: drc
   check_floorplan: ... 8 chains of 666/667/672/708 flops
   scan shift: PASS, 8 chains of 2960 cycles
   bist netlist: PASS, 9 macros in 46139 core cycles
   read-views: every view read back
   check_em: PASS every segment and via of VDD, VSS is within the technology's DC current density

The ECO's size against its goals (set from the plan before the layout work):

.. list-table::
   :header-rows: 1

   * - figure
     - plan
     - goal
     - R13
   * - cells added
     - 1,099
     - 1,400
     - 1,335 (1,099 planned, 8 clock leaves, 105 buffers for fanout and slew, 123 hold buffers)
   * - cells removed
     - 837
     - 960
     - 889 (885 swept, 4 registers)
   * - cells resized
     - 0
     - 50
     - 0
   * - cells moved
     - 0
     - 0
     - 0
   * - nets rerouted
     - 
     - 3,200
     - 2,995

Release 1.0 against release 1.1:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (R10)
     - release 1.1 (R13)
   * - setup slack, every mode and corner (ns)
     - +0.700
     - +0.693
   * - hold slack (ns)
     - +0.121
     - +0.121
   * - static IR drop, VDD and VSS
     - 0.44%, 0.63%
     - 0.44%, 0.63%
   * - power, functional workload (mW)
     - 96.2
     - 96.4
   * - synthesized cells
     - 33,112
     - 33,544
   * - standard-cell area (um2)
     - 658,248
     - 664,571
   * - registers
     - 5,330
     - 5,377
   * - scan chains
     - 666 to 667 flops
     - 666 to 708 flops (6.3%)
   * - rtl check, points resting on random cycles
     - 69 of 18,012
     - 68 of 18,153

The worst setup path of both releases is the ``ing_stall`` output against its 5.0 ns budget. In release 1.1 it has 7 ps less, because the ECO's clock leaves load the ingress tree above the register's tap (its clock arrives 3 ps later in the flow's own extraction) and its output net was routed again after the old stall counter's gates left it (3 ps). Hold, IR drop and power kept their figures; the 0.2 mW is the ECO's 47 more registers.

R14: release run of both releases
---------------------------------

One ``make signoff`` at 8 threads from a clean clone of commit 68cedc0, with an empty build folder, took 103 minutes. It rebuilt release 1.0 to the same layout as R10, signed it off, ran the ECO on its final database and signed off release 1.1 beside it. The ECO's layout, its removed cells (the ``rebuilt`` check) and every figure equal R13's.

.. code-block:: text

   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   own checks of build/final: every check passed
   PASS  frozen       6 of 6 items passed
   PASS  rebuilt      1 of 1 items passed
   PASS  drc          3 of 3 items passed, 4781 s
           note: not counted: 831 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
   PASS  goals        9 of 9 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS xlt_chip_eco1: 32 passed; not applicable: levels, faults
   check_floorplan: ... 8 chains of 666/667/672/708 flops
   scan shift: PASS, 8 chains of 2960 cycles
   bist netlist: PASS, 9 macros in 46139 core cycles
   own checks of build/eco1/final: every check passed
   make signoff: sign-off and every own check passed for release 1.0 and release 1.1

Release 1.1's drc ran the kit's main deck, its extra rules and the density rules (863 rules) and found nothing, with no waiver. Release 1.0's drc leaves the extra rules out, as its configuration has always done, so R11 stands for them. Release 1.0's figures in R14 equal R10's (setup +0.700 ns, hold +0.121 ns, 96.2 mW, IR drop 0.44% and 0.63%).
