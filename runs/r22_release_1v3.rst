R22 onward: release 1.3, compact die
====================================

Release 1.3 lays release 1.2's synthesized netlist out again on a die of 2,302 um square (the plan's section Release
1.3 outline). These records cover the hold disagreement of release 1.2, the floorplans tried, the clock-tree and
egress-output work on the chosen one, and the release run.

R22: release 1.2's routed hold, flow against sign-off
------------------------------------------------------

Release 1.2's ECO stage repaired routed hold to 0.16 ns because the scan input path from ``ing_data[2]`` to
``u_core.u_queue_mgr.g_slot[106].copies_q[5]``'s SCD pin read +0.029 ns in the flow and -0.00527 ns at sign-off.
R22 compares the two readings on R21's routed database before its ECO stage (``build/lp/layout/route.odb`` of the
R21 build folder). A final DEF written from it by ``flow/finish.tcl`` equals its ``route.def``, and
``signoff run signoff/xlt_chip_lp.toml --only timing`` on it gave the -0.00527 ns again. A session set up as
``flow/eco.tcl`` sets it up, with both corners loaded, gave +0.02898 ns.

One term at a time was changed from the flow's session towards sign-off's, on the fast corner of ``shift``:

.. list-table::
   :header-rows: 1

   * - term
     - flow
     - sign-off
     - slack after (ns)
   * - start
     -
     -
     - +0.02898
   * - corners in one session
     - slow and fast together
     - one a session
     - +0.02898
   * - cut resistance
     - 2 ohms on Via1 to Via4 (0.4 and 0.22 on the top vias), left in the database by the platform's RC script
     - the technology LEF's 20 ohms (4 and 2.2)
     - -0.03063
   * - bond pad port nets
     - extracted
     - left out, pin load only
     - -0.02491
   * - extractor, same rules file
     - the router's own, 7% more wire capacitance at the median net
     - the open extractor
     - -0.01472
   * - capacitance at the fast corner
     - nominal, one extraction for both corners
     - 0.88 of nominal
     - -0.02497
   * - cell library
     - the kit's ``libs.ref`` copy (ranges of pin capacitance)
     - the platform's copy (one value a pin)
     - -0.00506
   * - constraints, derates, CRPR, uncertainty, input delay
     - ``flow.sdc``
     - ``shift.sdc``
     - -0.00506
   * - timer
     - the router's
     - sign-off's
     - -0.00527

The capture clock reached the flop 22.6 ps later at sign-off, mostly in the tree's vias, the library's hold time
was 3.2 ps larger and the data arrived 8.5 ps earlier. CRPR is on in both and is 0 on this path, which starts at a
port. Over the fast corner's 2,549 endpoints under 0.2 ns the flow read between -0.069 and +0.034 ns of sign-off,
and this path was the most optimistic of them.

The ECO stage can therefore time the routed wires as sign-off does (commit 135d0ac, ``eco_signoff_timing``): it
extracts a DEF of its session with the open extractor and the LEF's cuts, reads the result at each corner with that
corner's capacitance factor (1.12 slow, 0.88 fast), and reads the platform's cell library. The router's own
extractor could not be brought closer: none of its options (coupling threshold, context depth, neighbour reach,
resistance limit, older extraction versions) closed the 7%. On the same routed layout the corrected reading lay
within 0.2 ps of sign-off's on the ten worst hold endpoints of each mode, and between -1.9 and +0.3 ps over all 2,684
fast endpoints under 0.2 ns. The SPEF it extracted equals sign-off's nominal one but for its date.

The ECO stage then needs a margin of only the goal and that residual, 0.100 + 0.0003 ns, and repairs to 0.105 ns:

.. list-table::
   :header-rows: 1

   * - ECO on R21's routed layout
     - flow hold before
     - hold cells added
     - flow hold after
     - sign-off hold after
   * - R21 as built (0.16 ns, the stage's own extraction)
     - +0.029
     - 2,080 (80 resized)
     - +0.170
     - +0.1372
   * - sign-off's extraction, 0.16 ns
     - -0.005
     - 1,580 (36 resized)
     - +0.171
     - not run
   * - sign-off's extraction, 0.105 ns
     - -0.005
     - 213 (3 resized)
     - +0.136
     - +0.1358

Setup stayed at +0.671 ns, and every item of sign-off's timing group passed on the last layout. With the setting
off, releases 1.0, 1.1 and 1.2 rebuilt from R21's netlists to R21's final DEFs (``ac8ad2ce...``, ``9852b0a6...``,
``12c1b58d...``). Not checked here: DRC, LVS and power on the re-repaired release 1.2 layout, which is not a release,
and why the router's extractor reads 7% more capacitance. The routing stage's own repair still sees the 2-ohm cuts,
which only makes its hold repair more cautious.

R23: floorplans A, B and C
--------------------------

Release 1.3's first three floorplans were judged by ``make compact-judge`` on the detailed placement: the rows'
cell density, the slow corner's setup with the functional sign-off constraints and ideal clocks, once on the
placement estimate and once on a global route, and a map of the global route's overflowing routing cells on a 100 um
grid. Release 1.2's placed layout of R21 gave 37.2% density, -0.145 ns and 71 overflowing cells on the same script.

.. list-table::
   :header-rows: 1

   * - floorplan
     - core
     - density
     - placed WNS
     - global-route WNS
     - overflowing cells
   * - A: release 1.2's ring, core 1,521.6 x 1,515.8 um, rows as B
     - 2,306,411 um2
     - 53.7%
     - -1.969 ns
     - -1.949 ns
     - 3,321 (598 with B's routing reserve)
   * - B: ring 45 um from the core, 12 um wide, core 1,571.5 x 1,568.7 um
     - 2,465,243 um2
     - 47.2%
     - -0.890 ns
     - -0.885 ns
     - 514
   * - C: B's core, both cell buffers around the middle band
     - 2,465,243 um2
     - 46.9%
     - -0.489 ns
     - -0.642 ns
     - 185

A's map put the overflow in the gap between the macro columns and in both 40 um edge channels, the only ways for
vertical wires between the bands, and its worst path was a csr counter's carry chain spread across the gap (ten
gates on 0.05 to 0.07 pF each). B's core is 7% larger, and its global route keeps less of each layer in reserve
(0.5 of Metal2, 0.35 of Metal3, 0.1 above). B and C were then laid out to the end:

.. list-table::
   :header-rows: 1

   * - B and C to the final layout
     - B
     - C
   * - routed setup and hold in the flow, slow and fast
     - +0.610 and +0.160 ns
     - +0.006 and +0.163 ns
   * - detailed routing
     - 64 s, no violation
     - no violation
   * - sign-off (slack, clocks, electrical, power)
     - setup +0.247 ns (``spi_miso`` in shift), hold +0.074 ns (``egb_data[1]``), design power 18.02 mW
     - not run

C's ingress and egress B port registers lay away from their pads. In B the core tree's mean arrival was 3.37 ns at
the slow corner against 2.54 ns in R21, with 463 buffers against 334, and its buffers drew 5.90 mW against 4.83 mW.
The tree met the latest gated flops: those behind the two cell buffers' capture gates, 1.2 to 1.4 ns behind their
gate, at the far north. That set the design power at 18.0 mW and the ``spi_miso`` scan output, which follows the
core tree's mean, at +0.247 ns. ``egb_data[1]`` read +0.341 ns when the forward stage balanced it, and +0.074 ns at
sign-off, after a later repair had put a buffer behind its register.

R24: floorplan D, the tree and the ports
----------------------------------------

Floorplan D is B turned upside down: the row with ``u_cbuf1`` alone is at the south, so the open region lies next
to the ``core_clk`` pad, and the lookup band at the north. Its core tree's mean came to 3.09 ns, against B's 3.37 ns,
with the slow corner's setup after the tree at +0.805 ns against +0.107 ns. The gates whose banks the tree had to
meet were the lookup's header gate and the VP context's capture gate at the far north (1.41 and 1.06 ns behind
their gates), and the queue manager's slot gates now lay within 1,200 um of the pad.

Several trials along the way were dropped, and each is listed here since it decided something:

.. list-table::
   :header-rows: 1

   * - trial
     - result
     - kept
   * - every collar held to a strip in front of its macro's pins
     - setup -10.7 ns before repair, -1.5 ns after the global route's repair; core tree mean 3.90 ns
     - no
   * - the egress readers held to the cell buffers' band
     - core tree mean 3.34 ns, one reader's word gate at 1.79 ns
     - no
   * - the queue manager held to the middle band
     - core tree mean 3.65 ns
     - no
   * - a copy of each gate for every 800 um of its bank's spread
     - deepest gated tree 0.98 ns, but core tree mean 3.77 ns
     - no
   * - the tree builder's own gate copies (``-clone_clock_gates``)
     - no copy made, mean unchanged
     - no
   * - gated trees not balanced against the free flops
     - mean 2.27 ns, gated flops a gate and a subtree late, as release 1.2's review case L1 describes
     - no
   * - the capture registers alone held at their macro's pins
     - core tree mean 3.70 ns, setup -5.6 ns before repair
     - no
   * - the tree builder's skew limit at 0.35 ns, since it reported keeping 299 ps of 150 ps back (CTS-0911)
     - mean 2.99 ns, setup after the tree +1.022 ns against +0.805 ns
     - yes
   * - the egress outputs' cells and wires kept as balanced
     - no later buffer on them
     - yes
   * - each egress output's aim moved by its global route's difference from the estimate
     - the global route read within 0.15 ns of the estimate, while the routed hold lay 0.19 ns below to 0.45 ns
       above it
     - no
   * - the egress outputs balanced again on the routed wires (``flow/balance.tcl``)
     - 31 delay cells taken off, every output at 0.16 to 0.45 ns of hold at the fast corner
     - yes
   * - the ingress registers' scan clock 0.7 ns ahead of the core mean, and hold cells given back in the ECO stage
     - the ingress inputs' setup from +0.09 ns to over +0.9 ns; four to five cells given back on each input path
     - yes
   * - slew and capacitance repaired again on the routed wires
     - 18 pins over the limits before (a BIST data input of ``u_leaf`` at 0.96 ns, ``A_DOUT`` pins at up to 110 fF),
       none after
     - yes

The routed hold of the egress outputs, read at the fast corner alone with sign-off's extraction, lay between 0.19 ns
below and 0.45 ns above what the forward stage had balanced them to at placement, and the outputs with the most
delay cells gained the most. The setup at the slow corner pays for every cell (0.6 ns for 0.24 ns of hold), so
``egb_data[6]`` and ``ega_data[3]`` missed the setup goal while their hold lay 0.6 ns over its margin. The balance
stage therefore takes off each delay cell that an output does not need for its aim of 0.15 ns, by trial on the
timer, and adds cells where an output lies under it.

The layout of the settings as committed, signed off in part on its build (slack, clocks, electrical, power,
placement, routing, antenna, then every check but the decks, IR, gate simulation, mutants and coverage with
``--record``):

.. list-table::
   :header-rows: 1

   * - figure
     - B (R23)
     - D (R24)
     - release 1.2 (R21)
   * - setup, worst mode and corner
     - +0.247 ns
     - +0.607 ns (func, slow)
     - +0.671 ns
   * - hold, worst mode and corner
     - +0.074 ns
     - +0.109 ns (``egb_valid``, func, fast)
     - +0.137 ns
   * - design power
     - 18.02 mW
     - 17.04 mW
     - 16.61 mW
   * - clock / registers / logic / SRAMs
     - 6.38 / 8.93 / 2.04 / 0.68 mW
     - 5.43 / 8.91 / 2.03 / 0.68 mW
     - 5.35 / 8.88 / 1.71 / 0.68 mW
   * - core tree mean at the slow corner
     - 3.37 ns
     - 2.99 ns
     - 2.54 ns
   * - cell area, with the spares
     - 700,567 um2
     - 689,877 um2
     - 695,135 um2
   * - hold delay cells (all stages)
     - 3,232
     - 1,511
     - 2,988
   * - hold cells added by the ECO stage
     - not recorded
     - 360 at 0.105 ns, about 3,500 um2 (5 given back)
     - 2,080 at 0.16 ns, about 20,000 um2
   * - wire length
     - not recorded
     - 2,967,645 um
     - 3,093,326 um
   * - router violations
     - 0
     - 0
     - 0

Not run on these builds: DRC, LVS, IR drop, gate-level simulation, mutants and coverage, which the release run
does.

R25: release run
----------------

R25 was one ``make signoff`` from a clean clone of commit 261e8ea with an empty build folder, all four releases side
by side at three sign-off jobs each. It took 123 minutes, and its peak memory was 41.3 GB of 47. Releases 1.0, 1.1 and 1.2 came out with the
final DEFs of R10, R14 and R21 (the same SHA-256), and release 1.3 with R24's (``a3beb0b2...``).

.. code-block:: text

   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS xlt_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL xlt_chip_compact (not signed off): 30 passed; failed: drc; not applicable: rebuilt, levels, faults
   FAIL  drc          3 of 4 items passed, 5055 s
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1151.00, 1151.00) in xlt_chip
   own checks of build/compact/final: every check passed

Release 1.3 passed every other check, its own checks among them, and failed the kit's density deck on one rule:
the GatPoly of the whole die came to 13.55%, against 15%, with Activ at 36.31% against its 35%. The fill script
lays Activ and GatPoly squares in alternating stripes over the free area outside the cells, and release 1.3's denser
core leaves less of it: its fill put 0.199 mm2 of GatPoly on the die, where release 1.2's larger die reached 15.37%.
The GatPoly fill needed about 0.077 mm2 more, and Activ had only 0.069 mm2 to give. Commit 8a9b3c8 lets a release set
the stripes and squares, and release 1.3 takes 46 um Activ stripes of 4.5 um squares (0.5 um apart, over AFil.b's
0.42) and 54 um GatPoly stripes of 4.1 um squares (0.9 um apart, over GFil.c's 0.8). On R25's layout that fill puts
0.291 mm2 of GatPoly and 0.281 mm2 of Activ squares down, against 0.199 and 0.300. The kit's density deck (``density.drc``), run by hand with sign-off's options and four threads on a GDS
of R25's final layout with that fill, found no violation in 12 minutes: Activ 35.94%, GatPoly 15.30%, every metal as
before. The main deck and the extra rules were not run on that GDS, and no sign-off run has judged it.

Release 1.3 against release 1.2 (R25, and R21 for release 1.2; the judge's figures from R23 and R24):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2
   * - die area
     - 5,299,204 um2 (2,302 um square)
     - 6,105,841 um2 (2,471 um square)
   * - core area
     - 2,465,243 um2 (1,571.5 x 1,568.7 um)
     - 2,823,718 um2 (1,690.1 x 1,670.8 um)
   * - utilization at the floorplan, final
     - 63.9%, 71.4%
     - 55.8%, 62.5%
   * - standard-cell density, placed and final
     - 47.5%, 52.5%
     - 37.2%, 41.6%
   * - overflowing routing cells at placement (the judge)
     - 1,701
     - 71
   * - wire length
     - 2,967,645 um
     - 3,093,326 um
   * - setup, worst mode and corner
     - +0.607 ns
     - +0.671 ns
   * - hold, worst mode and corner
     - +0.109 ns
     - +0.137 ns
   * - hold cells, all stages; added by the ECO stage
     - 1,511; 360 (about 3,500 um2)
     - 2,988; 2,080 (about 20,000 um2)
   * - design power
     - 17.04 mW
     - 16.61 mW
   * - clock / registers / logic / SRAMs / pads
     - 5.43 / 8.91 / 2.03 / 0.68 / 56.19 mW
     - 5.35 / 8.88 / 1.71 / 0.68 / 56.20 mW
   * - static IR drop, VDD and VSS
     - 0.14%, 0.26%
     - 0.22%, 0.31%
   * - core tree at the slow corner: mean arrival, skew between its flops
     - 2.99 ns, 0.308 ns
     - 2.54 ns, 0.233 ns
   * - core tree buffers and inverters, gates
     - 1,153, 44
     - 1,091, 44
   * - cells placed, cell area
     - 40,998, 689,877 um2 with 336 spares (4,921 um2)
     - 42,078, 695,135 um2
   * - mutants, coverage
     - 27 of 30 and 19 of 20; 99.5% lines, 98.5% branches
     - the same sources, the same figures

Not run in R25 for release 1.3: DRC of the GDS with the new fill, which R26 does.


R26: release run
----------------

R26 was one ``make signoff`` from a clean clone of commit 8065196 (release 1.3's wider fill of 8a9b3c8 and the records of
R25) with an empty build folder, all four releases side by side at three sign-off jobs each (``-j 4 SIGNOFF_JOBS=3``,
THREADS=4 and ROUTE_THREADS=8). It took 126 minutes, and its peak memory was 42.8 GB of 47. Releases 1.0, 1.1 and 1.2
came out with the final DEFs of R10, R14 and R21, and release 1.3 with the final DEF of R24 and R25 (``a3beb0b2...``);
release 1.3's GDS (``29fcbedd...``) differs from R25's in its Activ and GatPoly fill alone.

.. code-block:: text

   SIGNOFF PASS xlt_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_compact: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS xlt_chip_eco1: 32 passed; not applicable: levels, faults
   SIGNOFF PASS xlt_chip_lp: 31 passed; not applicable: rebuilt, levels, faults
   own checks of build/final: every check passed
   own checks of build/compact/final: every check passed
   make signoff: sign-off and every own check passed for releases 1.0, 1.1, 1.2 and 1.3

Sign-off's DRC of release 1.3 ran the kit's main deck with its extra rules (863 KLayout rules) and its density deck in
5,137 s and found no marker outside the kit's black boxes; the density deck read (excerpt of its log):

.. code-block:: text

   Activ      Density % = 35.94%  [Min = 35.00%,  Max = 55.00%]
   GatPoly    Density % = 15.30%  [Min = 15.00%]
   Metal1     Density % = 39.53%  [Min = 35.00%,  Max = 60.00%]
   Metal2     Density % = 37.60%  [Min = 35.00%,  Max = 60.00%]
   Metal5     Density % = 55.78%  [Min = 35.00%,  Max = 60.00%]

These are the figures of the hand run on R25's layout with the same fill. LVS compared 91,096 instances, 41,514 nets and
56 ports and found them equal. Every other figure of release 1.3 is R25's, since the layout is the same: setup +0.607 ns,
hold +0.109 ns (fast corner, ``func``), design power 17.04 mW, IR drop VDD 0.14% and VSS 0.26%, and the record check passed
its 22 items against ``runs/signoff.csv``.

The sign-off checks' own times for release 1.3 were DRC 5,137 s, LVS 2,103 s, mutants 5,916 s and gatesim 5,309 s,
the four running side by side with those of the other releases.


CI
--

``.ci/run`` with an empty HOME on a clean clone of commit 8a9b3c8, the last commit that changes more than documents,
passed in 19 minutes 23 seconds, release 1.3's placement, floorplan, placed-design and spares checks and its early
sign-off among its steps.

``.ci/run`` with an empty HOME on a clean clone of commit edd7ffe, which records R26, passed again in 22 minutes
6 seconds.
