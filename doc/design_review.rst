Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working from the requirements and the plan alone. Each finding is a failing case that could be shown. The R and M cases come from that review, and their fixes are part of the plan. The S cases were found later by reading the plan, and no failing case was run for them.

The last column names what covers each case now: a run of the chip testbench (``+test=NAME``), the latency test, one of the project's checks or a step of sign-off. Every bench run compares each copy that leaves the chip byte by byte with the reference model and checks the event counters against it, so the column gives only what the run adds. Where something is missing, the column says "not covered yet" and names it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A unicast copy to an idle port is queued about 8 core cycles after its header, while word k of the cell is written only at about cycle 12k + 8, so the reader sends the slot's previous payload under a valid new HEC. A cell cut short by an ingress reset would hold a reader that waits word by word.
     - serious
     - A state per slot (free, writing, complete, aborted). A copy starts only from a complete slot, and the copies of an aborted slot are discarded.
     - ``+test=sweep``, whose 42 steps each start with cells to idle ports after a quiet spell, and ``+test=stall``, which cuts a cell short with an ingress soft reset while copies wait on both ports
   * - R2
     - The copy count is known only when the walk ends. The first copy of a 100-leaf list on an idle port returns the slot long before that, so the slot leaks or is freed while descriptors still point at it. A walk stalled by a full descriptor pool does the same with two leaves.
     - serious
     - A reference count per slot. The writer takes the slot with one reference for the walk, each descriptor adds one, each copy sent or discarded removes one, and the end of the walk or a miss removes the first. The slot is freed at zero, and changes that meet in one cycle are applied as their net.
     - ``+test=full``: a list of 120 leaves whose first leaf goes to the idle port B, and walks held by an empty descriptor pool, each drained to ``FREE_SLOTS`` 146 and ``FREE_DESC`` 504
   * - R3
     - Cells (VPI 5, VCI 40) and (VPI 5, VCI 41) on one VP-switched connection both leave with the leaf's VCI, and F4 OAM cells lose theirs.
     - serious
     - The descriptor carries a keep-VCI flag, set from the VP context.
     - ``+test=mix``: VP-switched connections, inline and listed, carrying the F4 OAM VCIs 3 and 4, VCIs 40 and 41 and others
   * - R4
     - Every VC context pointed at a leaf of its own, so the 512 leaves served at most 512 connections against the 1,024 required.
     - serious
     - A unicast connection holds its translation inline in its context word, and the leaf list serves multicast. The descriptor holds a 10-bit header pointer and its kind.
     - ``+test=mix``: all 1,024 VC connections provisioned, one cell each, with leaf lists of two to four leaves among them
   * - R5
     - An SPI domain held in reset while ``spi_cs_n`` is high returns the request to 0 after every frame, so the core sees a second request and writes 0 to address 0 or clears a counter on read. A reset synchronizer on the stopped SCLK loses the first two bits after ``rst_n``.
     - serious
     - ``spi_cs_n`` clears only the bit counter and the shift register. The request is a level set by the last bit and cleared by ``spi_cs_n``, acted on at its synchronized rising edge (detector reset to 1). ``rst_n`` clears the SPI domain directly and is released only while ``spi_cs_n`` is high, and the interface specification gives the shortest high time.
     - ``+test=spi``: registers and table words written and read back frame by frame, an access in the first frame after ``rst_n``, and ``rst_n`` in mid-frame (frame finished, frame abandoned, read data). ``+test=resets``: the first frame after ``rst_n`` in traffic
   * - R6
     - BIST started under traffic turns functional writes into no-ops while ingress keeps taking cells, feeds March data to the lookup and the readers, breaks the macro's rule of no access in the cycle around a change of ``A_BIST_EN``, and leaves every next pointer of the link table at 0.
     - serious
     - Starting BIST puts the datapath in reset and waits for idle SRAMs. The collars hold ``A_MEN`` and ``A_BIST_MEN`` low around each change of ``A_BIST_EN``. Table access is refused during BIST. The datapath stays in reset until the host releases it, and the release rebuilds the free list.
     - ``+test=bist``: BIST started in mid-traffic with ingress stalled and both egress ports silent, table access refused, then the tables reloaded and read back and traffic resumed
   * - R7
     - Shifting 0101 through a reset synchronizer stage or a soft-reset register asserts a domain's clear every other cycle, and the chains lose their contents.
     - serious
     - In test mode every ``reset_sync`` output follows ``rst_n``, and the soft resets and the ``spi_cs_n`` clear are held off. The reset crossings are declared for ``func`` and ``bist``, and ``shift`` has its own entry.
     - ``make scan-shift``: every chain traced through the final netlist against the stitch report, and 0101, 0011 and random patterns shifted through all eight, in ``make signoff`` (R10); ``make scan-shift-broken`` fails a netlist copy with one chain broken
   * - R8
     - A HEC error count kept on ``ing_clk`` and read on ``core_clk`` has no crossing scheme, fails the crossing check and can be read torn (0x0FF to 0x100 reads 0x1FF).
     - serious
     - Events cross as toggles through ``sync_2ff``, every counter lives in ``csr``, and no multi-bit value crosses unsynchronized.
     - sign-off crossing check in every mode, and ``+test=mix``, which checks ``CNT_HEC`` against every HEC error it sends
   * - R9
     - March C- on all nine macros at once draws about 62 mW in the SRAMs against about 3.4 mW in traffic, while the drop and electromigration checks see only the functional workload.
     - serious
     - BIST marches one macro at a time (46,080 cycles in all, 8.7 mW at most).
     - ``+test=bist`` on the RTL at 116.64 MHz, which fails a run shorter than nine marches one after another. The power of a BIST window against the functional workload is in run record R09
   * - R10
     - A hard partition reaches the top as one Liberty view per corner, which holds the arcs of one mode only through the scan and clock muxes, so the top's shift mode is unclocked or its functional mode sees false paths.
     - serious
     - The chip is implemented and signed off flat, as the single level ``xlt_chip``.
     - sign-off timing of the flat chip in ``shift`` mode, with the scan ports held to 10 ns, which passed at both corners in the release run R10
   * - R11
     - An ``ega_stall`` budget of 6.4 ns leaves 6.07 ns for a 10 pF output pad (4.5 ns), an input pad, setup and derate, and misses by 0.04 ns at the slow corner.
     - serious
     - No stall budget is locked. The egress stalls pass through ``sync_2ff`` with a reaction stated in bytes. ``ing_stall`` is launched next to its pad, with a budget derived in the plan and listed in the pad list.
     - ``+test=stall``: each egress stall raised at every byte of a copy on both ports, with the bytes after it and the restart counted. The framer of ``+test=stall``, ``+test=full`` and ``+test=workload`` sends its whole allowance after ``ing_stall`` rises. All at ``FIFO_DEPTH`` 8, the chosen depth. ``+test=stall,stall_limit`` adds the worst case of the plan's Ingress stall section, at five phases of the ingress clock
   * - M1
     - An enqueue cost three link-table accesses.
     - minor
     - A spare tail descriptor on each queue, so an enqueue is one write and one free-list read.
     - ``+test=workload``, through its cycles per cell and per copy
   * - M2
     - The descriptor free list would live in an unwritten or BIST-overwritten table.
     - minor
     - The free list is built after every datapath reset and after BIST, before ingress opens.
     - ``+test=bist``, ``+test=resets`` and ``+test=sweep``: ``FREE_DESC`` reads 504 after the traffic that follows each release
   * - M3
     - A 64-bit table word written as two SPI halves can pair a new bitmap with an old base.
     - minor
     - The word is staged in ``csr`` and written to the SRAM at once.
     - ``+test=spi``: a word is stored whole from ``TBL_DATA_HI`` and ``TBL_DATA_LO``, and ``TBL_DATA_HI`` alone stores nothing. ``+test=drain,dir_update``: a VP directory word whose bitmap and base both change under traffic, with the drain sequence before its old entries are reused
   * - M4
     - The throughput figures have 0.6% of margin (79.5 against 80, 39.75 against 40).
     - minor
     - Egress copies go back to back, and the bench measures at least 100 cells after the buffers fill, at the nominal periods.
     - ``+test=workload``: both figures against the specification's limits at the nominal periods, over 120 cells after the first 40
   * - M5
     - The start of the latency count was open.
     - minor
     - The interface specification counts from the fourth header byte leaving the ingress FIFO.
     - the latency test (``tests/latency``): VP and VC connections, inline and leaf list, at line rate
   * - M6
     - The west side had an output but no I/O supply pair.
     - minor
     - Every side has an I/O supply pair.
     - the pad list and the floorplan's pad order, and ``checks/check_floorplan.tcl`` in the CI flow (every port on its side, the pad count and the supply pads of each side)
   * - M7
     - At ``FIFO_DEPTH`` 8 the pointer lag and the framer's reaction can leave no skid, while throughput must not depend on the depth.
     - minor
     - The framer's reaction is stated, the FIFO's stall threshold sits above the line-rate occupancy at every depth, and the core keeps a slot in reserve.
     - the ``ing_stall`` cases of R11 at ``FIFO_DEPTH`` 8, ``+test=workload``, whose figures are the same at depths 8 and 16 (run record R01), and ``+test=stall,stall_limit`` at the worst case that the interface allows. The plan's Ingress stall section derives the margin, which is 0 words where ingress and core edges coincide
   * - M8
     - A leaf list without a last flag, or with a loop, walks for ever.
     - minor
     - The walk stops after 512 leaves and counts ``CNT_WALK``.
     - ``+test=full``: a looped list, ended at 512 leaves with ``CNT_WALK`` and the walk interrupt
   * - M9
     - A long egress stall fills the common cell buffer and stops the other port.
     - minor
     - Stated as the behaviour, with no quota per port.
     - ``+test=full``: port A held in stall until the cell buffer is full and ingress stalls. ``+test=stall`` does the same with both ports
   * - M10
     - The SRAM inputs need up to 1.05 ns of hold at the slow corner, on over a thousand pins.
     - minor
     - The SRAMs are clocked about 0.7 ns early, and ``A_BM`` and ``A_BIST_BM`` are tied high.
     - sign-off hold at both corners in every mode, and ``checks/check_clock_tree.tcl``, which holds the lead of each SRAM clock over its registers to the window of the plan, with the achieved lead of each macro in run record R09
   * - M11
     - At 56% the outline may be narrower than the macro rows assumed.
     - minor
     - The outline follows the utilization, the rows are fitted to it, and two 512x64 macros set the least core width.
     - the floorplan script's checks of least width, least height and aspect, and ``checks/check_floorplan.tcl`` in the CI flow
   * - M12
     - The MISO path has 10 ns with two pads in it.
     - minor
     - The SPI logic sits next to the south pads.
     - sign-off port budget of ``spi_miso``
   * - M13
     - The locked ceiling of 62,000 cells is twice the planned 31,000.
     - minor
     - None needed, because synthesis settings alone can move the count by half.
     - sign-off cell count
   * - M14
     - The chip's limits lock no top layer for signals.
     - minor
     - None in the lock, since the ports sit on bond pads in the top metals. The project's own check holds every signal wire outside the pads to Metal5, and the configuration may add the bar once the port shapes allow it.
     - ``checks/check_signal_layers.py`` on the routed DEF
   * - S1
     - A queued copy holds only a pointer to the context or leaf that gives its new header. If the host rewrites that word for another connection while the copy waits, the copy leaves with the other connection's header.
     - serious
     - The ``DRAIN`` request of the interface specification, and the rule that a context or leaf is reused only after it has been unlinked and a drain has completed.
     - ``+test=drain``: a connection unlinked, drained and its entries reused under traffic, every copy checked against the model, ``DRAIN_DONE`` low while older copies wait behind a stall, and its rise checked against the last byte of those copies at the pins
   * - S2
     - A lookup miss removes the slot's only reference while the cell writer is still writing the cell, so the slot is freed and taken by the next cell while words of the missed cell still land in it.
     - serious
     - The cell writer holds a reference of its own until the cell's last word is written or the cell is aborted.
     - ``+test=mix``: four misses in a row every 40 cells, the cells after them compared with the model, and ``FREE_SLOTS`` 146 after drain
   * - S3
     - After power-up the tables hold random data. If ingress opened when ``rst_n`` ends, lookups on random bitmaps would send copies with random headers to random queues.
     - serious
     - The datapath is held in reset after ``rst_n`` until the host writes ``CTRL.DP_RUN``, with ``ing_stall`` high until then.
     - ``+test=resets``: after ``rst_n`` in traffic the framer keeps offering cells, ``ing_stall`` is checked high while the datapath is held, and every copy and count after ``DP_RUN`` is checked against the model
   * - S4
     - In capture (``test_mode`` 1, ``scan_en`` 0) one pulse clocks every domain, so the crossings become single-cycle paths between trees of different insertion delay. No mode timed them, and a capture pulse could load a synchronizer with the wrong cycle's bit.
     - serious
     - A ``capture`` mode in the constraints and in the sign-off configuration, timing setup and hold between domains at both corners.
     - sign-off timing of the ``capture`` mode (``constraints/capture.sdc`` and its entry in ``signoff/xlt_chip.toml``) at the slow and fast corners, which passed in the release run R10

Release 1.1 was reviewed in the same way before its sign-off, by a reviewer who had no part in it and read the requirements, the plan and the interface alone. These are the V cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - The plan said an overrun discards "the cell's unreleased header words". Read as every header word still in the queue, a cell whose HEC byte was taken before the overrun would lose its header and the core would see a header that was never sent.
     - serious, in the text
     - The plan now says that only header words still waiting for their HEC byte are discarded, with a cell that then never enters the core, and that once the HEC byte is taken every word of the cell stays. The RTL releases the header at a good HEC byte and discards only words still pending.
     - ``+test=slow_core`` of release 1.1: a framer that ignores ``ing_stall`` overruns in every part of cells, and every copy that leaves is compared with the model and every lost cell accounted for by bit 6 or ``CNT_ABORT``
   * - V2
     - The plan's port lists of ``ing_port`` and ``csr`` lacked ``fifo_wr_full`` and ``overrun_toggle``, and the interface did not name ``IRQ_ENABLE`` bit 6.
     - minor
     - Both added for release 1.1.
     - sign-off's ``design`` check of ``xlt_chip_eco1`` on the patched RTL
   * - V3
     - An overrun a few core cycles before ``CTRL.ING_RST`` is set or ``DP_RUN`` cleared reaches the csr after the mask, so it is not flagged.
     - minor
     - The interface says so: the cell is cleared by that reset.
     - not covered by a run: the window is derived from the synchronizer depth
   * - V4
     - A cell cut short by an overrun after its HEC byte holds its slot until the next ``ing_soc``, so a drain does not finish meanwhile.
     - minor
     - The interface says so, as for any cell that the framer cuts short.
     - ``+test=slow_core`` (cells cut short and aborted at the next ``ing_soc``)
   * - V5
     - The plan's sum for the queue during a skid read 12 words where the bus rules allow 10, and the interface pointed to the wrong plan section.
     - minor
     - Both corrected.
     - ``+test=stall,stall_limit`` of release 1.1: the framer sends to e6 with the core stopped, at five phases

Release 1.2 was reviewed in the same way before its layout, by a reviewer who had no part in it and read the requirements, the plan's section Release 1.2 power, run record R15 and release 1.1's RTL. These are the L cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - Every gated net was built as a tree of its own and the gate's clock pin was balanced against the free flops, so gated flops arrived a gate and a subtree late. Release 1.1's one gated bank shows it (``u_mbist_ctrl`` about 0.9 ns behind the core tree's mean), and a gated ``rdata`` of a lookup collar would lose that on its path to the next macro's address.
     - serious
     - The gated trees are built first and the domain trees after them, so that the tree builder balances the gated flops against the free ones, and each gate is moved to the middle of its flops first (``flow/settings_lp.tcl``). Banks whose flops lie far apart, and whose trees therefore set the core tree's insertion, stay on the free clock.
     - run R16 (the tree's log and layouts b to g), the own clock-tree check in R18 (the core tree's flops, gated and free, at most 0.431 ns apart at the slow corner, against 0.945 ns in release 1.1), and sign-off slack and clocks of ``xlt_chip_lp`` in R18
   * - L2
     - About 250 of the 300 ``ing_clk`` flops would be gated, which moves the ingress tree's mean later and, with it, the early ``ing_stall`` register, the design's worst setup path.
     - serious
     - The ingress domain stays ungated (header queue and ingress FIFO storage, 0.6 mW in R15).
     - cts log of R16 and R18 (``ing_stall`` tap and the ingress mean as in release 1.1), sign-off slack at ``ing_stall`` and port skew in R18
   * - L3
     - The idle write and read enables change the macros' pins, so a proof of release 1.2's netlist against release 1.1's RTL cannot pass.
     - serious
     - The proof takes two steps (``make lp-equivalence``): the netlist against release 1.1's RTL with the collar's enable change alone (``lp/collar_enables.patch``), and that collar against release 1.1's through ``lp/collar_view.sv``, which shows the write and read enables only with the memory enable, as the macro's model takes them.
     - ``make lp-equivalence`` in CI; the collar proof without the view fails on exactly the four enables (R16)
   * - L4
     - A gated net of 9 to 12 flops might be left without a tree, so a single-strength gate would drive more than the fanout limit.
     - moderate
     - The flow gives such a net leaf cells of its own after the gated trees are built, and reports how many.
     - cts log (no gated net was left without a tree in R16 and R18), sign-off electrical and clocks checks
   * - L5
     - ``make signoff`` could start release 1.2's sign-off before release 1.1's final DEF, which its frozen table reads, exists.
     - moderate
     - ``lp-signoff`` depends on release 1.1's final DEF.
     - the release run R18
   * - L6
     - The plan counted banks by register name, which puts port registers and one-flop fields in the pool and leaves out that a gate may clock several registers with the OR of their conditions.
     - minor
     - A bank is the flops that one gate clocks, and the plan's section now lists the gates built and the flops behind each.
     - the plan's table of gates, from the tree of R18
   * - L7
     - The BIST port's write enable stays high in traffic and its clock energy is charged on every cycle, more than the functional port's idle energy that the plan had.
     - minor
     - The BIST port's write and read enables are held low without a BIST access too.
     - macro power in R18 against R15, ``+test=bist``, ``make bist-netlist`` and ``bist-netlist-fault``

Two more cases came from the release runs rather than from the review, and are answered in the same way:

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - case
     - failing case
     - severity
     - fix
     - found by, and covered by
   * - L8
     - Every new gate is open in reset, and BIST holds the datapath in reset, so the gated banks of the datapath took every edge through the BIST window, which drew 60.20 mW against release 1.1's 59.92 mW.
     - moderate
     - The datapath's gates stay shut in reset while ``bist_busy`` is high (commit c593ae7).
     - found by the BIST window power on R18's layout; covered by the BIST window power of the release run, the locked bench's ``bist`` and ``sweep`` runs, ``make lp-equivalence`` and the four-state reset check
   * - L9
     - The Metal2 fill squares of release 1.2, set 0.44 um apart, also came within 0.35 um of the layer's wires (M2Fil.c, 0.42 um).
     - serious
     - The squares keep 0.43 um from the wires whatever their spacing (commit 31285de).
     - found by the kit's extra rules in release run R20; covered by the sign-off DRC of the release run

Release 1.3 was reviewed in the same way before its release run, by a reviewer who had no part in its layout and
read the requirements, the plan's section Release 1.3 outline and the release's settings. These are the C cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Floorplan D was chosen while its routed setup, hold and power were not in the plan, and it overflowed more than
       B and C at placement.
     - serious
     - The plan's table gives each floorplan's routed and sign-off figures, and the run records R23 and R24 give
       the judge's maps and the routed reports.
     - sign-off slack, power, routing and goals of ``xlt_chip_compact`` in R24 and in the release run R25
   * - C2
     - The ingress inputs' hold against the scan clock is met by delay cells on their functional paths, so the deeper
       core tree costs their setup about twice its own growth.
     - serious
     - The ingress registers take the scan clock 0.7 ns ahead of the core mean in test mode, and the ECO stage gives
       back delay cells where setup lies under 0.6 ns while hold keeps 0.05 ns over its margin in every corner.
     - sign-off setup in ``func`` and hold in ``capture`` and ``shift`` (R24, R25), and the port skew of the clocks
       check
   * - C3
     - Each directory sits at the east end of its row and the context that it addresses at the west end, so the
       lookup's dependent reads cross the row, and the two VC contexts lie in different bands.
     - serious
     - Kept: each step has its whole cycle between capture registers, and the address pins kept more than the goal.
     - sign-off setup at the lookup macros' address and enable pins, inside the setup figure of R24 and R25
   * - C4
     - The power goal leaves 0.49 mW over release 1.2, and the deeper tree spends most of it.
     - serious
     - The tree builder's skew limit and the open region next to the clock pad bring the core tree's mean to 2.99 ns
       and the design power to 17.04 mW.
     - sign-off power and goals in R24 and R25
   * - C5
     - The spare flops and gates have their clocks tied low, which sign-off's constrained and equivalence checks
       might refuse, and CI did not run an early sign-off of release 1.3.
     - serious
     - CI runs release 1.3's early sign-off on its placed DEF, and the spares' check with its planted faults.
     - early sign-off in CI (constrained passes with the spares), and equiv, structure and constrained in R24 and
       R25
   * - C6
     - The routable density and the channels were asserted, not derived, and floorplans were compared at different
       routing reserves.
     - moderate
     - The plan counts the signals that cross between bands against the vertical tracks of the gap and the
       channels, and compares the floorplans at one reserve.
     - the judge's congestion figures in R23 and R24, and no router error in R24 and R25
   * - C7
     - The ECO stage's margin of 5 ps seemed to rest on one path.
     - moderate
     - The plan gives the comparison over every fast-corner endpoint under 0.2 ns (-1.9 to +0.3 ps).
     - run record R22, and sign-off hold of R24 and R25
   * - C8
     - The plan started at 63.9% without saying that it leaves the specification's 56%.
     - moderate
     - The plan states that 56% would need a die of 5,795,000 um2, over the goal, and gives the final utilization.
     - the floorplan check against 63.9% in CI, and the placement figures of R25
   * - C9
     - Several figures disagreed with the records (placed against final density, cell counts, hold cells, the tree
       mean, the source of the 150 ps slew limit).
     - minor
     - Corrected, each with its source.
     - the plan's tables and R22 to R24
   * - C10
     - The power grid check was an expectation, not a calculation.
     - minor
     - The plan scales R21's measured drop by the ring's resistance and length, and names the electromigration
       check.
     - sign-off ir and the own electromigration check in R25

Release 1.4 was reviewed in the same way before its release run, by a reviewer who had no part in its plan, who
read the specification, the interface, the plan's section Release 1.4 ECO, the RTL patch and the release's
settings. These are the E cases. They concern release 1.4 as first built, a metal-only change on release 1.3's
database (commit b313a37, run R33). Release 1.4 is now laid out again by the flow with the mends, so the cases on
spares, cuts, masks and the lockstep run were judged on that build, and their make rules run at that commit
(``eco2/metal_eco.mk``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The queue manager's head, tail and list gates pass every core edge of a held datapath reset, since their
       enables include the free-list build term, which is 1 in any reset outside BIST.
     - serious
     - The build term is ANDed with the datapath reset, in the RTL and by two spares of cluster 19.
     - ``make eco2-gate-check`` (release 1.4 passes ``reset_alone``, ``idle`` and ``bist``, release 1.3 fails each),
       ``make eco2-lockstep``, sign-off's equiv and the idle power window (R27, R33)
   * - E2
     - With the window behind the term's or2, the header gate's enable had 0.19 ns of setup slack against the
       goal of 0.5 ns.
     - serious
     - The term is rebuilt in cluster 19 from the datapath reset 13 repeaters earlier (``net3596``).
     - sign-off timing of R27 and R33 (+0.607 ns)
   * - E3
     - The plan no longer matched the settings, and the or2 left without a load would fail the views' read-back,
       which allows open outputs on spares alone.
     - moderate
     - The plan lists every spare and net of the settings, and the read-back takes a list of patterns, the or2
       among them for release 1.4.
     - the plan's tables, ``read-views`` in ``make eco2-own-checks`` (R27, R33)
   * - E4
     - The ``[frozen]`` layers left out Via3, and the goal on rerouted nets was looser than the plan.
     - moderate
     - Via3 is held, and the goal is the plan's count.
     - sign-off frozen and goals (R27, R33), ``make eco2-masks`` (R33)
   * - E5
     - A capture pattern that loads ``spi_rdata`` from address 0 expects 0 in bit 0 with release 1.3's view, and
       release 1.4 gives 1.
     - moderate
     - The plan says that the test patterns are generated again from release 1.4's netlist; the chains are
       unchanged.
     - the plan's section Release 1.4 ECO; ``make scan-shift`` on release 1.4's netlist (R27, R33)
   * - E6
     - The interface's ``ID`` row named releases 1.0 to 1.2 only.
     - moderate
     - It gives 0x584C5402 for releases 1.1 to 1.3 and 0x584C5403 for release 1.4, and the reset notes state the
       gates' window.
     - ``doc/interface.rst``; the bench's ID reads in ``reset_alone`` and ``idle``
   * - E7
     - A BIST start clears ``DP_RUN`` about 18 edges before ``bist_busy`` rises, and the plan did not say what the
       gates do meanwhile.
     - minor
     - The plan states that release 1.4's gates are open for the first of those edges, so BIST-window power can
       only fall.
     - ``make eco2-gate-check`` (``idle`` and ``bist``) and the BIST power window (R27, R33)

Release 2.0 was reviewed in the same way before its layout, by a reviewer who had no part in its plan, who read the
specification, the interface, the plan's section Derivative 2k, the review table, the locked limits and the
release's settings. These are the D cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 28 27

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - ``u_vcctx0`` placed 457 um from the east edge leaves 0.48 um to ``u_vcctx1`` after the flow rounds the
       offsets to the site, with no wire channel and no room for the halos.
     - serious
     - The offset is 497 um (40 + 416.64 + 40 and a site), which leaves 40.32 um between the banks.
     - the floorplan check in ``make d2k-ci-flow`` (R34)
   * - D2
     - The second macros of the VP row and the cell-buffer row at 864 um leave 39.2 um to the first, whose west
       offset of 40 um rounds up to 40.32 um.
     - moderate
     - Both are placed at 865 um, which rounds to 865.44 um and leaves 40.64 um.
     - the floorplan check (R34)
   * - D3
     - ``u_leaf`` at a height of 1,027 um rounds to 1,028.16 um and has 99.7 um of core in front of the part of its
       pin edge that lies over ``u_vpctx``, under the floorplan check's 100 um.
     - moderate
     - ``u_leaf`` sits at 1,031 um, which rounds to 1,031.94 um and leaves 103.5 um.
     - the floorplan check (R34)
   * - D4
     - The power estimate for the larger core was not derived, and release 1.3's floorplans B and D showed that the
       distance of the gated banks from the ``core_clk`` pad moves the design power by about 1 mW; scaled, the
       derivative would come to about 18.1 mW against the goal of 18.0 mW.
     - moderate
     - Both the floorplan and its upside-down twin (B), with the main band and the cell buffer next to the clock pad,
       were laid out to the routed database and their power taken by sign-off's power check before the choice.
     - R34 (A 17.19 mW, B 17.46 mW); sign-off power on the release run
   * - D5
     - The 1024-word macros read 0.86 ns later than the 512-word ones at the slow corner, which the plan's SRAM clock
       skew derivation did not cover; the capture register's setup slack falls from 1.14 + s to 0.18 + s.
     - minor
     - The plan's section Derivative 2k derives the capture slack for the 1024-word macros.
     - sign-off slack (R34)
   * - D6
     - Two unit guides reached past the core's edge, the macro area was written 1,418,003 um2, and the plan put the
       ingress clock mux in the south band while the settings keep it in the ingress guide.
     - minor
     - The guides end at the core box, the area is 1,418,005 um2, and the plan names the mux's guide.
     - ``flow/settings_2k.tcl``, the plan
