# launeddas-xlt

launeddas-xlt is the ATM VP/VC header translator and multicast replicator of an SDH access cross-connect line card. It takes ATM cells from one 8-bit UTOPIA-style cell bus (an STM-4's worth, 1.41 Mcells/s), checks the HEC, looks each header up in a two-level popcount-compressed table (VP directory, VP context, VC directory, VC context), stores the cell once and sends one rewritten copy per leaf of its connection on two egress cell buses. A host programs it over an SPI slave. It is built in IHP SG13G2 with a 116.64 MHz core clock, about 31,000 cells, nine single-port SRAMs, memory BIST and full scan, in a 68-pin QFN.

There are six releases. Release 1.0 is the design as first signed off. Release 1.1 is a functional ECO on release 1.0's final layout that gives the ingress port 2 words of margin beyond the framer's stated reaction and at the line rate, makes it honour the ingress FIFO's full flag, and flags a byte that finds no room in `IRQ_STATUS` bit 6 (`doc/interface.rst`, the plan's sections Release 1.1 margins and Release 1.1 ECO). Release 1.2 is a new layout of release 1.1's function at the same outline, pins and clock, with 43 clock gates in front of 3,492 flops and the SRAMs' write and read enables held low between accesses, which takes the design's own power from 40.19 to 16.61 mW in traffic and from 40.63 to 14.31 mW through BIST (the plan's section Release 1.2 power). Release 1.3 lays release 1.2's synthesized netlist out on a die of 2,302 um square, 13% below the 6,106,000 um2 of releases 1.0 to 1.2, with the same package, pins and pin order, and 336 spare cells for metal-only fixes (the plan's section Release 1.3 outline). Release 1.4 is release 1.3's function, synthesized and laid out again by the flow on release 1.3's die with the same package, pins and pin order. Its datapath's clock gates shut after the first core edge of a held reset, so the core draws far less while it waits for `DP_RUN`, and it mends three faults that every earlier release has: a cell cut short while its lookup waits no longer keeps its cell-buffer slot for good, a `DRAIN` written or cut short while the datapath is held in reset completes once it runs, and no register outside a soft reset takes a value from one that the reset clears on its untimed paths. `ID` reads 0x584C5404 (the plan's sections Release 1.4 and Mends in releases 1.4 and 2.0). Releases 1.0 to 1.3 are unchanged and keep those three faults. Release 2.0 (`xlt_chip_2k`) is a derivative of release 1.4 with 2,048 VC connections and 1,024 leaves: the VC directory, both VC context banks and the leaf list are 1024-word SRAMs, every pointer into them is a bit wider, a walk stops at 1,024 copies, BIST takes 66,616 core cycles to `irq` and `ID` reads 0x584C5412. It has release 1.4's mends, and is a new synthesis and layout on a die of 2,586 um square, from the specification's 56% starting utilization, in the same package with the same pins and pin order, with its six lookup SRAMs facing one channel (`doc/interface.rst` and the plan, sections Derivative 2k).

![final layout of xlt_chip, release 1.3](doc/xlt_chip_compact.png)

**Status: all six releases signed off.** Releases 1.0 and 1.1 are commit 8e1a091 (runs R41 and R42), release 1.2 is commit 400530c (run R21), release 1.3 is commit 8065196 (run R26), release 1.4 is commit 1b33da0 (runs R37 and R38) and release 2.0 is commit 449a984 (runs R39 and R40). The release run R42 (in `runs/`) was one `make signoff` from a clean clone of commit 8e1a091 with an empty build folder, in 140 minutes. It gave SIGNOFF PASS for `xlt_chip` (30 checks), `xlt_chip_eco1` (32), `xlt_chip_lp` (31), `xlt_chip_compact` (31), `xlt_chip_eco2` (31, release 1.4) and `xlt_chip_2k` (31, release 2.0), and every own check of the six releases passed, the clock-tree check on each sign-off run's parasitics at three corners, with release 1.4's clock-gate check, datapath check, soft-reset check and power windows and release 2.0's latency test, planted-fault BIST, datapath check, soft-reset check and power windows. Sign-off's lock check ran in each of the six and passed. R42 rebuilt releases 1.0 and 1.1 to the final DEFs of R41, releases 1.2 to 1.4 to R37's and release 2.0 to R39's (the same SHA-256). Release 1.4 as first built, a metal-only ECO on release 1.3 with `ID` 0x584C5403, is commit b313a37 (run R33); its ECO rules are `eco2/metal_eco.mk`, outside the build, and run at that commit.

## Targets and results

### Release 1.0

Figures are from the release run R42 (commit 8e1a091), unless the row names another run; R41 laid out the same DEF and gave the same figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at 1.08 V, 125 C, 5% OCV, every mode | 8.573 ns, slack >= 0 | +0.700 ns | R42 |
| hold, slow and fast corners, every mode | slack >= 0 | +0.121 ns | R42 |
| ingress input budget (6.4 ns max, 1.0 ns min to `ing_clk`) | met | setup +2.892 ns (slow), hold +1.088 ns (fast) | R42's build, `flow/port_timing.tcl` as `make port-timing` runs it |
| egress output budget (5.8 ns setup, 1.0 ns hold to the forwarded clock) | met | setup +1.099 ns (slow), hold +0.136 ns (fast) | R42's build, `flow/port_timing.tcl` |
| SPI input and output budget (40 ns) | met | `spi_cs_n` +3.904 ns, `spi_mosi` +6.818 ns, `spi_miso` +1.524 ns (slow) | R42's build, `flow/port_timing.tcl` |
| clock skew at port registers | sign-off's limits | met in every mode and corner | R42 |
| clock-path slew at every clock pin, on sign-off's parasitics | 0.5 ns (constraints) | 0.404 ns at the slow corner, at the input of `u_cbuf1`'s tap repeater, in every mode | R42, `checks/check_clock_tree.tcl` |
| SRAM clock lead over the registers at their pins, on sign-off's parasitics | the plan's windows, 0.65 to 4.0 ns (slow) and 0.24 to 2.23 ns (fast) | 0.906 to 1.525 ns (slow), 0.376 to 0.612 ns (fast) | R42, `checks/check_clock_tree.tcl` |
| core cycles per accepted cell | <= 80 | 79.5 | R42 |
| core cycles per copy | <= 40 | 39.75 | R42 |
| header to first descriptor | <= 12 core cycles | 2, 4, 6, 8 (VP inline, VP list, VC inline, VC list) | latency test in CI |
| size | about 31,000 cells (ceiling 62,000) | 31,748 cells without buffers and ties; 33,112 synthesized | R42 |
| die and core area (frozen outline) | 6,106,000 and 2,824,000 um2 at most | 6,105,841 and 2,823,718 um2 (die 2471 um square, core 1690.08 x 1670.76 um) | R42 |
| starting utilization | 56% | 56.0% at the floorplan | R42 |
| core aspect | within 1:1.15 | 1:1.012 | R42 |
| scan chains | 8, within 10% | 8 of 666 to 667 flops (0.15%), 5 lockup latches | R42 |
| static IR drop per core rail | <= 3% | VDD 0.44%, VSS 0.63% at 96.2 mW | R42 |
| power, functional workload / BIST window | none | 96.2 mW / 59.7 mW | R42 / R09's layout, before the clock repeaters |
| memory BIST on every macro, netlist at 116.64 MHz | pass | all nine pass in 46,139 core cycles; a planted fault fails its macro alone | R42, `make bist-netlist` |
| scan shift through all eight chains | pass | pass on the final netlist; a broken chain fails | R42, `make scan-shift` |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean with no waiver (863 rules and density), LVS clean | R42 |
| electromigration, TopMetal2 spacing, signal layers | clean | clean | R42, own checks |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | R42 |
| coverage | 90% lines and branches | 99.4% lines, 98.5% branches | R42 |

### Release 1.1

Figures are from the release run R42 (commit 8e1a091), unless the row names another run; R41 laid out the same DEF and gave the same figures. Rows that release 1.1 does not change (clock rates, budgets at the other ports, outline, BIST length) are as for release 1.0 and are checked by the same sign-off and own checks.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at 1.08 V, 125 C, 5% OCV, every mode | 8.573 ns, slack >= 0 | +0.680 ns (release 1.0: +0.700) | R42 |
| hold, slow and fast corners, every mode | slack >= 0 | +0.121 ns (release 1.0: +0.121) | R42 |
| ingress skid margin, words beyond the framer's stated reaction | at least 2 | 2 by the plan's derivation; the bench sends to e6 at five phases with no loss (a scratch run to e7 lost cells) | plan, `+test=stall,stall_limit` |
| ingress line-rate margin at coincident edges | at least 2 words | 2 by the derivation; the bench holds `core_clk` for 2 ingress periods at line rate at five phases with no stall (a scratch run holding 3 raised it) | plan, `+test=stall,stall_limit` |
| a word taken is never lost (core clock slower than ingress) | no silent loss | none: every cell delivered within the bus rules, every loss flagged in `IRQ_STATUS` bit 6 or counted as an abort outside them | `+test=slow_core` |
| ECO size: cells added, removed, resized, moved; nets rerouted | 1,400, 960, 50, 0; 3,200 (from the plan) | 1,341, 889, 0, 0; 3,009 | R42 |
| frozen against release 1.0: ports, pin shapes, pin order, outline, place of every kept cell | unchanged | unchanged; the 889 removed cells are the only exceptions | R42 |
| core cycles per accepted cell / per copy | <= 80 / <= 40 | 79.5 / 39.75 | R42 |
| size | about 31,000 cells (ceiling 62,000) | 32,097 cells without buffers and ties; 33,544 synthesized | R42 |
| scan chains | 8, within 10% | 8 of 666 to 708 flops (6.3%), 5 lockup latches | R42 |
| static IR drop per core rail | <= 3% | VDD 0.44%, VSS 0.63% at 96.4 mW (release 1.0: 0.44%, 0.63% at 96.2 mW) | R42 |
| memory BIST on every macro, netlist at 116.64 MHz | pass | all nine pass in 46,139 core cycles; a planted fault fails its macro alone | R42, `make eco1-own-checks` |
| scan shift through all eight chains | pass | pass; a broken chain fails | R42 |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean with no waiver (863 rules and density), LVS clean | R42 |
| electromigration, TopMetal2 spacing, signal layers, reset reach, four-state reset, clock trees, views read-back | clean | clean | R42 |
| clock-path slew at every clock pin, on sign-off's parasitics | 0.5 ns (constraints) | 0.405 ns at the slow corner, at the input of `u_cbuf1`'s tap repeater, in every mode | R42, `checks/check_clock_tree.tcl` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | R42 |
| coverage | 90% lines and branches | 99.4% lines, 98.6% branches | R42 |

### Release 1.2

Figures are from the release run R21 (commit 400530c), unless the row names another run; the release run R42 rebuilt the same DEF and gave the same figures. Release 1.1's are from R42, on the same workload and typical corner, but for its BIST window, which sign-off's power check took on R15's build, before the clock repeaters (release 1.2's on R21's). Rows that release 1.2 does not change (clock rates, port budgets, outline, throughput and latency, BIST length) are checked by the same sign-off and own checks.

| target | limit | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| design power, `power_mw - pad_power_mw`, functional workload | at most 32.15 mW (20% below release 1.1's 40.19 mW in R15) | 16.61 mW (59% below) | 40.22 mW | R21, R42 |
| total power, functional workload | none | 72.82 mW | 96.42 mW | R21, R42 |
| clock / registers / logic / SRAMs / pads | none | 5.35 / 8.88 / 1.71 / 0.68 / 56.20 mW | 8.61 / 24.72 / 1.70 / 5.18 / 56.20 mW | R21, R42 |
| internal / switching / leakage | none | 18.95 / 53.86 / 0.012 mW | 39.00 / 57.41 / 0.011 mW | R21, R42 |
| total and design power, BIST window | none | 33.59 / 14.31 mW (design 65% below) | 59.92 / 40.63 mW | R21, R15 |
| setup, every mode and corner | slack >= +0.5 ns (own goal) | +0.671 ns | +0.680 ns | R21, R42 |
| hold, every mode and corner | slack >= +0.1 ns (own goal) | +0.137 ns | +0.121 ns | R21, R42 |
| static IR drop per core rail | <= 3% | VDD 0.22%, VSS 0.31% | VDD 0.44%, VSS 0.63% | R21, R42 |
| core clock tree at the slow corner, on sign-off's parasitics: skew between its flops, buffers and inverters, gates | none | 0.250 ns, 1,091, 44 | 1.000 ns, 911, 1 | R42, own clock-tree check, `runs/clock_tree_count.tcl` |
| frozen against release 1.1: ports, pin shapes, pin order, outline | unchanged | unchanged | | R21 |
| function against release 1.1 | equal at every pin | the netlist is proved equal to release 1.1's RTL with the collars' idle enables, the gates taken as enables, and the changed collar equal to release 1.1's wherever the macro takes the enables | | `make lp-equivalence` |
| core cycles per accepted cell / per copy; header latency | <= 80 / <= 40; <= 12 | 79.5 / 39.75; 2, 4, 6, 8 | the same | R21, `make lp-latency` |
| size | about 31,000 cells (ceiling 62,000) | 31,006 cells without buffers and ties; 32,235 synthesized; cell area 695,135 um2 | 32,097; 33,544; 664,664 um2 | R21, R42 |
| scan chains | 8, within 10% | 8 of 672 to 673 flops (0.15%), 6 lockup latches | 8 of 666 to 708 flops (6.3%) | R21, R42 |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean with no waiver (main deck, 863 extra rules and density); LVS clean | clean, clean | R21, R42 |
| memory BIST at 116.64 MHz, scan shift, reset reach, four-state reset with the gates' latches, clock trees, EM, TopMetal2 spacing, signal layers, views read-back | pass | pass | pass | R42, `make lp-own-checks` |
| clock-path slew at every clock pin; SRAM clock lead over the registers at their pins; on sign-off's parasitics | 0.5 ns (constraints); the plan's windows | 0.445 ns (slow, at `u_pad_ing_clk/p2c`); 0.979 to 1.320 ns (slow), 0.395 to 0.578 ns (fast) | 0.405 ns; 0.906 to 1.527 ns, 0.377 to 0.612 ns | R42, `checks/check_clock_tree.tcl` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 28 of 30, 20 of 20 | R21, R42 |
| coverage | 90% lines and branches | 99.5% lines, 98.5% branches | 99.4%, 98.6% | R21, R42 |

### Release 1.3

Figures are from the release run R26 (commit 8065196), and release 1.2's from R21. R24, R25 and the release run R42 built the same layout (the same DEF SHA-256) and gave the same figures; R25's GDS had the narrower fill. Rows that release 1.3 does not change (function, clock rates, port budgets, throughput and latency, BIST length) are checked by the same sign-off and own checks.

| target | limit | release 1.3 | release 1.2 | run |
|---|---|---|---|---|
| die area | at most 5,300,000 um2 (13% below 6,106,000) | 5,299,204 um2, 2,302 um square | 6,105,841 um2 | R26 |
| core area and aspect | within 1:1.15 | 2,465,243 um2 (1,571.5 x 1,568.7 um), 1:1.002 | 2,823,718 um2, 1:1.012 | R26, R42 |
| starting utilization | 63.9% (56% is the outline of releases 1.0 to 1.2, which the die goal cannot meet) | 63.9% at the floorplan | 55.8% | R24, floorplan check |
| final utilization, standard-cell density | none | 71.4%, 52.5% | 62.5%, 41.6% | R26 |
| design power, `power_mw - pad_power_mw`, functional workload | at most 17.1 mW | 17.04 mW | 16.61 mW | R26 |
| setup, every mode and corner | slack >= +0.5 ns | +0.607 ns | +0.671 ns | R26 |
| hold, every mode and corner | slack >= +0.1 ns | +0.109 ns | +0.137 ns | R26 |
| static IR drop per core rail | <= 3% | VDD 0.14%, VSS 0.26% | VDD 0.22%, VSS 0.31% | R26 |
| hold cells of the ECO stage | none | 360 (about 3,500 um2), at a margin of 0.105 ns | 2,080 (about 20,000 um2), at 0.16 ns | R24, R21 |
| core clock tree at the slow corner: mean arrival | none | 2.99 ns | 2.54 ns | R24, R21 |
| spare cells | about 1%, spread, tied, off the chains | 336 in 24 clusters (1.04%), every row point within 256 um of a cluster | none | R26, `make check-spares` |
| frozen against release 1.2: ports and pin order | unchanged | unchanged | | R26 |
| size | about 31,000 cells | release 1.2's netlist; cell area 689,877 um2 with the spares | 695,135 um2 | R26 |
| scan chains | 8, within 10% | 8 of 672 to 673 flops, stitched anew, with 24 spare flops off them | 8 of 672 to 673 flops | R26 |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean (GatPoly 15.30% and Activ 35.94% of the die), clean; R25, with the narrower fill, failed GFil.g at 13.55% | clean, clean | R26 |
| memory BIST at 116.64 MHz, scan shift, reset reach, four-state reset, clock trees, EM, TopMetal2 spacing, signal layers, views read-back, spares | pass | pass | pass | R42, `make compact-own-checks` |
| clock-path slew at every clock pin; SRAM clock lead over the registers at their pins; on sign-off's parasitics | 0.5 ns (constraints); the plan's windows | 0.418 ns (slow); 0.826 to 1.475 ns (slow), 0.345 to 0.567 ns (fast) | 0.445 ns; 0.979 to 1.320 ns, 0.395 to 0.578 ns | R42, `checks/check_clock_tree.tcl` |

### Release 1.4

![final layout of xlt_chip_eco2, release 1.4, from R37's build](doc/xlt_chip_eco2.png)

Figures are from the release run R37 (commit 8acc69f), and release 1.3's from R26 (the release run R42 rebuilt both to the same DEFs and gave the same figures), or from R37's build where the row says so: release 1.3's idle and BIST windows are taken by `make eco2-power-windows` in the same run with release 1.4's bench. Rows that release 1.4 does not change (clock rates, port budgets, outline, pins, throughput and latency, BIST length) are checked by the same sign-off and own checks.

| target | limit | release 1.4 | release 1.3 | run |
|---|---|---|---|---|
| frozen against release 1.3: ports, pins, pin order, outline | unchanged | unchanged | | R37 |
| a cell cut short behind a walk frees its slot (`FREE_SLOTS` 146 at idle) | 20 sequences, pass | pass | fails at the first sequence | bench `+test=slow_core,cut_walk,drain_held`, `make eco2-datapath-check` |
| a `DRAIN` written or cut short in a held datapath reset completes once the datapath runs | pass | pass | fails: `DRAIN_DONE` stays 0 | bench, `make eco2-datapath-check` |
| no register outside a soft reset takes a value from one that it clears | proved on the RTL | pass, every soft reset | 103 registers and macro inputs | `make eco2-soft-resets` |
| no datapath event registered at a late edge of the datapath's clear | 25 trials, pass | pass (an event at the late edge in 6) | fails at trial 1 | `make eco2-datapath-check` |
| design power, idle window (datapath held in reset with `DP_RUN` at 0, 100 us after BIST) | at most half of release 1.3's | 12.55 mW (30.9%) | 40.63 mW | R37, `make eco2-power-windows` |
| design power, BIST window | no higher than release 1.3's | 14.50 mW | 14.51 mW | R37, `make eco2-power-windows` |
| design power, functional workload | at most 17.1 mW | 16.69 mW | 17.04 mW | R37, R26 |
| functional workload: clock / registers / logic / SRAMs / pads | none | 5.20 / 8.93 / 1.88 / 0.68 / 56.19 mW | 5.43 / 8.91 / 2.03 / 0.68 / 56.19 mW | R37, R33 |
| setup, every mode and corner | slack >= +0.5 ns | +0.566 ns | +0.607 ns | R37, R26 |
| hold, every mode and corner | slack >= +0.1 ns | +0.137 ns | +0.109 ns | R37, R26 |
| static IR drop per core rail | <= 3% | VDD 0.15%, VSS 0.26% | VDD 0.14%, VSS 0.26% | R37, R26 |
| size | about 31,000 cells | 32,246 synthesized, 31,030 logic cells; cell area 689,258 um2 with the spares | 32,248 synthesized (release 1.2's netlist); 689,877 um2 | R37 |
| wire length | none | 2,979,526 um, 334,116 vias | 2,967,650 um | R37, R26 |
| gates of the datapath in a held reset | open for the first core edge or edges, then shut until the reset ends | open while `rst_n` is low and for 3 core edges after it, and for 1 edge of a `DP_RUN` = 0 or a BIST end; shut from then on | open through the whole reset but BIST | `make eco2-gate-check` (release 1.3 fails each run) |
| `ID` | 0x584C5404 | 0x584C5404 | 0x584C5402 | bench `+test=reset_alone`, `idle` |
| spare cells | release 1.3's 336, tied, off the chains | 336 in 24 clusters, every row point within 256 um of a cluster | 336 | R37, `make check-spares` |
| scan chains | 8, within 10%, every flop | 8 of 672 to 673 flops (0.15%), 5,381 flops, 7 lockup latches | 8 of 672 to 673 | R37 |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean with no waiver (main deck, extra rules and density), LVS clean | clean, clean | R37 |
| memory BIST at 116.64 MHz, scan shift, reset reach, four-state reset, clock trees at three corners, EM, TopMetal2 spacing, signal layers, views read-back | pass | pass | pass | R42, `make eco2-own-checks` |
| clock-path slew at every clock pin; SRAM clock lead over the registers at their pins; on sign-off's parasitics | 0.5 ns (constraints); the plan's windows | 0.340 ns (slow); 1.041 to 1.542 ns (slow), 0.394 to 0.599 ns (fast) | 0.418 ns; 0.826 to 1.475 ns, 0.345 to 0.567 ns | R42, `checks/check_clock_tree.tcl` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | 27 of 30, 19 of 20 | R37, R21 |
| coverage | 90% lines and branches | 99.31% lines, 98.31% branches | 99.5%, 98.5% | R37, R21 |

### Release 2.0

![final layout of xlt_chip_2k, release 2.0, from R39's build](doc/xlt_chip_2k.png)

Release 2.0's figures are from R39 (commit 005da22: its whole sign-off run with `--record` and every own check, on the layout laid out again with its spares held in place), unless the row names another run, and release 1.4's from R37; the release run R42 rebuilt both to the same DEFs and gave the same figures. Release 2.0's windows are taken by `make d2k-power-windows` with its own bench run `bist,idle`. Rows that release 2.0 does not change (clock rates, port budgets, pins and pin order, throughput, reset behaviour) are checked by the same sign-off and own checks.

| target | limit | release 2.0 | release 1.4 | run |
|---|---|---|---|---|
| VC connections, leaves, walk limit | 2,048, 1,024, 1,024 copies | 2,048, 1,024, 1,024 | 1,024, 512, 512 | bench `+test=mix`, `full,walk`, `edges` |
| die area, square | at most 7,000,000 um2 | 6,687,396 um2, 2,586 um square | 5,299,204 um2, 2,302 um square | R37 |
| core area and aspect | within 1:1.15 | 3,442,323 um2 (1,854.7 x 1,856.0 um), 1:1.001 | 2,465,243 um2, 1:1.002 | R37 |
| starting utilization | 56% within one point | 56.0% at the floorplan | 63.9% | R37, floorplan check |
| macro area | none | 1,418,005 um2 (three 512x64, two 1024x64, two 512x32, two 1024x32) | 1,069,392 um2 | plan |
| size | about 31,000 cells (ceiling 62,000) | 31,231 logic cells without buffers and ties, 32,503 cells by sign-off's count; final cell area 701,329 um2 with the spares | 31,030; 32,246; 689,258 um2 | R39, R37 |
| setup, every mode and corner | slack >= +0.5 ns | +0.762 ns | +0.566 ns | R39, R37 |
| hold, every mode and corner | slack >= +0.1 ns | +0.137 ns | +0.137 ns | R39, R37 |
| design power, `power_mw - pad_power_mw`, functional workload | at most 18.0 mW | 17.39 mW | 16.69 mW | R39, R37 |
| functional workload: clock / registers / logic / SRAMs / pads | none | 5.78 / 8.97 / 1.91 / 0.73 / 56.18 mW | 5.20 / 8.93 / 1.88 / 0.68 / 56.19 mW | R39, R37 |
| design power, idle window (BIST, then `DP_RUN` at 0 for 100 us) | at most 14.0 mW | 13.15 mW | 12.55 mW | R39, R37 |
| idle window: clock / registers / logic / SRAMs / pads | none | 5.03 / 8.11 / 0.004 / 0.004 / 19.27 mW | 4.49 / 8.05 / 0.004 / 0.003 / 19.27 mW | R39, R37 |
| design power, BIST window | recorded | 15.08 mW | 14.50 mW | R39, R37 |
| BIST window: clock / registers / logic / SRAMs / pads | none | 5.34 / 8.40 / 0.24 / 1.10 / 19.27 mW | 5.07 / 8.34 / 0.28 / 0.81 / 19.27 mW | R39, R37 |
| static IR drop per core rail | <= 3% | VDD 0.21%, VSS 0.37% | VDD 0.15%, VSS 0.26% | R39, R37 |
| wire length | none | 2,873,469 um (Metal2 497,284, Metal3 860,006, Metal4 755,850, Metal5 760,330 um), 324,732 vias | 2,979,526 um, 334,116 vias | R39, R37 |
| sign-off's clock latency, clock skew (the SRAM taps' lead and the early port registers included), port skew | none | 2.88, 2.17, 1.13 ns | 2.98, 2.27, 1.13 ns | R39, R37 |
| SRAM clock lead over the registers at their pins, and clock-path slew at three corners, on sign-off's parasitics | the plan's windows; 0.5 ns (constraints) | 0.918 to 1.323 ns (slow), 0.355 to 0.561 ns (fast); 0.405 ns (slow) | 1.041 to 1.542 ns, 0.394 to 0.599 ns; 0.340 ns | R42, `checks/check_clock_tree.tcl` |
| header to first descriptor, lowest and highest addresses | <= 12 core cycles | 2, 4, 6, 8 at both | 2, 4, 6, 8 | `make d2k-latency` |
| core cycles per accepted cell / per copy | <= 80 / <= 40 | 79.5 / 39.75 | 79.5 / 39.75 | R39, R37 |
| memory BIST, netlist at 116.64 MHz | pass, exact length | all nine pass in 66,619 core cycles from the write; a planted fault fails its macro alone | 46,139 | R39, R37, `make d2k-own-checks` |
| BIST on the RTL with planted faults in each macro kind | each fails its macro alone, `irq` at 66,616 | pass (stuck-at 1, stuck-at 0 and coupling, three passes); release 1.4's RTL fails on the count | | `make d2k-bist-fault` |
| the three mends: cut cells behind a walk, drains in a held reset, soft resets' masks | pass, as release 1.4 | pass (`cut_walk`, `drain_held`, `late_clear`, soft-reset check) | pass | bench, `make d2k-datapath-check`, `make d2k-soft-resets` |
| `ID` | 0x584C5412 | 0x584C5412 | 0x584C5404 | bench `+test=spi`, `reset_alone` |
| frozen against release 1.4: ports and pin order | unchanged | unchanged | | R39 |
| scan chains | 8, within 10%, every flop | 8 of 674 to 675 flops (0.15%), 5,394 flops, 8 lockup latches | 8 of 672 to 673, 5,381 flops, 7 lockup latches | R39, R37 |
| spare cells | release 1.3's mix, spread, tied, off the chains | 336 in 24 clusters (1.03%), held where the placement stage legalized them, every cell within 25.3 um of its cluster's middle (limit 40 um), every row point within 356 um of a cluster | 336, within 256 um | R39, R37, `make check-spares` |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean with no waiver (main deck, extra rules and density), LVS clean | clean, clean | R39, R37 |
| reset reach, four-state reset, scan shift, clock trees, EM, TopMetal2 spacing, signal layers, views read-back | pass | pass | pass | R42, `make d2k-own-checks` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 | R39, R37 |
| coverage | 90% lines and branches | 99.31% lines, 98.32% branches | 99.31%, 98.31% | R39, R37 |

The `rtl` check proves every compare point of the final netlist against the RTL but a few SRAM address inputs behind the popcount adders, which rest on 20,000 random cycles: 69 of 18,012 in release 1.0, 68 of 18,153 in release 1.1 and 75 of 18,153 in release 1.2 (R21).

## Open and known weaknesses

- Releases 1.0 to 1.3 keep the three faults that releases 1.4 and 2.0 mend: a cell that the framer cuts short while its lookup waits behind a walk keeps its cell-buffer slot until `DP_RUN` = 0 or `rst_n`, a `DRAIN` written while `DP_RUN` is 0, or cut short by a datapath reset, never sets `DRAIN_DONE`, and the soft resets' clear reaches the csr's event register, its drain edge detector, the collars and, under `EGA_RST` and `EGB_RST`, the egress readers on untimed paths (the plan's section Mends in releases 1.4 and 2.0). Their sign-off and figures stand as they were.
- The soft-reset masks are proved on the RTL by `checks/check_soft_resets.py` and held on the netlists by sign-off's equivalence check; the bench's `late_clear` model holds only the datapath's reset net late, so the egress FIFOs' masks under `EGA_RST` and `EGB_RST` have no bench case, and the events `ev_miss`, `ev_walk_error`, `ev_copy_b` and `ev_cell` never met a late edge in its 25 trials (abort, discard and copy A did).
- `late_clear` and the cancel counts of `cut_walk` read the RTL by hierarchical names, so they run in `make eco2-datapath-check` and `make d2k-datapath-check` (part of `make signoff` and CI), not in sign-off's bench. The bench has no case for a cut cell that waits for a spare descriptor rather than a walk: it reproduced the lost slot on release 1.4's first RTL in one sequence of two, only when a leaf word met the cancel by chance.
- Release 2.0's leaf list faces the lookup channel's east bay with its address pins and the eastern two thirds of its pin edge. The western third, which holds `A_DOUT[0]` to about `A_DOUT[21]` with the next pointer, faces a 103.5 um passage over the VP context that opens into the bay and into the main band, not the channel itself (the plan's section Derivative 2k).
- Release 2.0's bench run `bist_fault`, which plants stuck-at and coupling faults in one macro of each kind, reaches into the kit's SRAM models by their hierarchical names, so it runs on the RTL alone in `make d2k-bist-fault` (part of `make signoff` and CI), not in sign-off's bench. A March element run in the wrong direction is found only by its coupling pass: with fault-free memories no pin shows it, and a mutant draw with another seed left it alive.
- Release 2.0's bench has 12 runs of about 1 to 18 s, 31.5 to 45 s in all against sign-off's advice of 40 s (R36); `mix` loads 2,903 table words and takes 13 to 18 s with the machine loaded. It does not cover the table address's increment with ignored bits set, nor VC directory sizes between 1,025 and 2,047 groups.
- Release 2.0 is a new netlist, so its ATPG patterns must be generated from it. Every flop but the spares' is on the chains, release 1.4's idle-window register and the mends' registers among them.

- Release 1.4's gates stay open for as long as `rst_n` is held low, since nothing known at power-up changes while it is; a board that holds `rst_n` for long draws release 1.3's reset power for that time. The wait for `DP_RUN`, where a card sits idle, is covered (the plan's section Release 1.4).
- Release 1.4's clock-gate check reads the gates by their hierarchical names in the RTL, so it runs in `make eco2-gate-check` (part of `make signoff` and CI), not in sign-off's bench, whose builds do not keep those names.
- Release 1.4 is a new layout, so a line card's release 1.4 silicon of commit b313a37 (`ID` 0x584C5403) differs from it in every mask, and its ATPG patterns must be generated from the new netlist. No file compares the two but their sign-off runs.

- Release 1.3's GatPoly covers 15.30% of the die against GFil.g's 15% (R26). Its denser core leaves the fill less free area: with release 1.2's fill it came to 13.55% (R25), and commit 8a9b3c8 gives release 1.3 wider GatPoly fill stripes and larger Activ squares (Activ 35.94% against 35%). A change that takes more of the free area, such as spare cells or fixes in new base layers, needs the density deck again.
- Release 1.3 starts at 63.9% utilization, not the specification's 56%, which would need a die of 5,795,000 um2 against the goal of 5,300,000 um2 (the plan's section Release 1.3 outline, review case C8).
- Release 1.3's hold slack is +0.109 ns against the goal of +0.1 ns, on the `egb_valid` output, which the balance stage aims at 0.15 ns at the fast corner; the rerouting after it took 0.05 ns of that (R24). Its design power, 17.04 mW in R24, leaves 0.06 mW under the goal, and its core tree is 0.45 ns deeper than release 1.2's, because banks behind gates spread over the bands (R23, R24).
- Release 1.3's lookup reads cross the rows: each directory sits at the east end of its row and the context that it addresses at the west end, and the two VC context banks lie in different bands (review case C3). Every such step keeps its cycle and meets the setup goal, but the wires are longer than release 1.2's.
- Release 1.3's balance stage and the ECO stage's timing use the open extractor, as sign-off does, since the router's own extraction read 7% more wire capacitance and 2-ohm cuts (run record R22); the routing stage's own repair still sees those cuts.
- The spares' flops and clock gates have their clocks tied low, so that nothing in them toggles; a fix that uses one must tie its clock pin to the tree.
- Two mutants survive, the same in releases 1.0 and 1.1, and release 1.2 keeps them. One inverts a select bit in the release of slot 18's lookup reference (`rtl/queue_mgr.sv` line 427). That reference alone holds a slot for only one or two cycles, and no bench run could place a cell in slot 18 at that moment. The test-mode select of the core reset synchronizer's bypass stuck at 0 lets the core domain leave reset two cycles after `rst_n` in test mode; nothing in that domain acts in those cycles, so no pin shows it.
- Release 1.2 has two more survivors, both in the collars' new idle enables: `A_REN` of one macro stuck at 1, and the BIST port's read enable of one collar taking its write enable's complement as 1. The macro takes its write and read enables only with its memory enable, and a write with the read enable high only changes `A_DOUT`, which the collar captures only in the cycle after a read, so neither changes a pin and no bench run can catch them (run record R16).
- Release 1.2 keeps every new gate open while its unit is in reset, so that the bench's runs from a random start state reset the gated banks, and shuts the datapath's gates in reset only while BIST runs. The datapath also stays in reset after BIST and before the host first sets `DP_RUN`; its gated banks take every edge there, as in release 1.1, and no run measures that idle power.
- Release 1.2's ECO stage repairs hold on the routed wires to 0.16 ns, since one scan input came out 0.034 ns worse at sign-off than in the flow's own timing. That added 2,080 delay cells, and the cell area is 695,135 um2 against 674,813 um2 in the earlier layout of R18 (run record R20 and R21).
- Release 1.2's setup slack is +0.671 ns against +1.020 ns in its earlier layout of R18, on the same `ing_stall` output: the ingress tree's registers arrive about 0.3 ns later in R21's layout, and the early tap of the `ing_stall` register with them.
- Release 1.2 leaves the ingress domain, the egress FIFOs' storage, the drain registers and the egress readers' copy fields ungated, about 3 mW of release 1.1's power, to keep the ingress tree and the core tree's insertion near release 1.1's (the plan's section Release 1.2 power).
- Release 1.2's proof against release 1.1 takes an edge that ends a register's clear as still inside the clear (an option of the equivalence job, `EQ_RACE_HOLD` in `tools/tools.mk`), which sign-off's recovery and removal checks make true. Without that the checker reports only this race, since the gates are open in reset.
- Release 1.1 gives up 20 ps of setup slack on the `ing_stall` output, its worst path in both releases (+0.680 against +0.700 ns, R42). On the layout before the clock repeaters the loss was 7 ps, from the ECO's clock leaves loading the ingress tree above the register's tap and the output net routed again (run record R13); the present 20 ps was not traced further.
- Release 1.1: an overrun within about 5 core cycles before `CTRL.ING_RST` or `DP_RUN` is written may go unflagged (its cell is cleared by that reset), and no bench run covers that window. The margin tests of `stall_limit` hold `core_clk` for a while, which the interface does not describe, to use up the line-rate margin.
- The Liberty model of the chip covers the functional mode only, and is up to 0.04 ns more pessimistic than the netlist at the egress hold.
- The views' SPEF (`make views`) is the router's own extraction, with 2 ohm cuts and one capacitance for every corner, and reads less than sign-off's extraction at the slow corner: on release 1.0 the worst core clock pin's slew is 0.269 ns on it against 0.404 ns on sign-off's (R42's build, `checks/check_clock_tree.tcl` in `func`). The clock-tree check and the ECO stage's clock-pin check time the wires as sign-off extracts them; an integrator who times the views' SPEF alone sees the optimistic figures.

Mended in release 1.1: release 1.0's ingress stall has no word to spare where ingress and core clock edges coincide (the plan's Ingress stall section derives it), and a core clock slower than the ingress clock, which the specification does not allow, would lose words without a trace there, because its `ing_port` does not see the FIFO's `wr_full`. Both stand for release 1.0, which is unchanged.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `xlt_chip` (pads) around `xlt_core` |
| `model/`, `tb/` | reference model and the self-checking chip testbench (12 runs); the later releases' bench changes are in their patches |
| `tests/latency/` | the header-to-descriptor latency test |
| `constraints/` | SDC by mode: `func`, `bist`, `shift`, `capture`, and the flow's own `flow.sdc` |
| `flow/` | layout scripts, one per stage, their settings, the views and the port timing report |
| `checks/` | the project's own checks: floorplan and scan targets, placed design, reset reach, scan shift, netlist BIST, four-state reset, the soft resets' masks, clock trees, electromigration, TopMetal2 spacing, signal layers, and the read-back of the hand-off views |
| `eco/` | release 1.1: the RTL and testbench patch, the registers that it changes, and its make rules |
| `lp/` | release 1.2: the RTL patch on release 1.1's sources, its make rules, and the collar view and patch of its equivalence proof |
| `compact/` | release 1.3: its make rules; its settings are `flow/settings_compact.tcl` |
| `eco2/` | release 1.4: the RTL and testbench patches on release 1.3's sources (`eco2.patch`, the gate window, and `mend.patch`, the mends) and its make rules; its settings are `flow/settings_1v4.tcl`. `metal_eco.mk` holds the make rules of release 1.4's first build as a metal-only ECO, outside the build, with its scripts `flow/eco2.tcl`, `flow/eco2_hold.py`, `flow/eco2_route.tcl`, `flow/eco2_read.tcl`, `flow/settings_eco2.tcl` and the lockstep bench `eco2/lockstep.sv`; they run at commit b313a37 (run R33) |
| `d2k/` | release 2.0: the RTL patch and the bench patch on release 1.4's sources with its mends, the bench's run list, the step that completes the copy's `design.json`, and its make rules; its settings are `flow/settings_2k.tcl` |
| `signoff/` | sign-off configurations `xlt_chip.toml` (release 1.0) `xlt_chip_eco1.toml` (release 1.1, with the cells that its ECO removes in `xlt_chip_eco1.removed.toml`) `xlt_chip_lp.toml` (release 1.2), `xlt_chip_compact.toml` (release 1.3), `xlt_chip_eco2.toml` (release 1.4) and `xlt_chip_2k.toml` (release 2.0), the specification's limits, and `pending` |
| `doc/` | the plan (specification), the interface, the review table, the pad list, the BIST and scan note, integration notes |
| `runs/` | the run table and run records |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step |

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, OpenSTA, KLayout, Magic, Verilator, Yosys, the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. `build/` may be a link to a scratch disk.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock and design checks of the six releases and its bench, mutant and coverage checks of the three sets of sources (release 1.3 has release 1.2's), release 1.4's and release 2.0's bench, the flow of releases 1.0, 1.2, 1.3, 1.4 and 2.0 through placement with their checks, equivalence of release 1.0's placed netlist with its RTL, of release 1.2's netlist with release 1.1's RTL and of the placed netlists of releases 1.4 and 2.0 with their RTL, the early sign-off of the placed designs of releases 1.0, 1.3, 1.4 and 2.0, the spares' check with its planted faults, the latency test on releases 1.0, 1.2, 1.4 and 2.0, the four-state reset check, release 1.4's clock-gate check, the datapath checks and the soft-reset checks of releases 1.4 and 2.0, and release 2.0's planted-fault BIST, in about 20 to 30 minutes (20 minutes for a clean clone of commit 01a6135 with the machine otherwise idle). It leaves the layouts after placement, the GDS, the views, the whole sign-off runs and the power windows to `make signoff` |
| `make place` | synthesis, floorplan with pad ring, scan swap, macros, power grid, global placement, scan stitch, detailed placement |
| `make gds` | clock trees, routing, ECO, fill, seal ring and the GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC of each mode) in `build/views/` |
| `make signoff` | the whole sign-off run and every own check of releases 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0, side by side in waves (release 1.2's waits for release 1.0's, and release 2.0's for release 1.3's), with release 1.4's clock-gate check, datapath check, soft-reset check and power windows, and release 2.0's latency test, planted-fault BIST, datapath check, soft-reset check and power windows |
| `make eco1-gds` | release 1.1: the patched sources, their synthesis, the ECO plan and its equivalence proof, the ECO on release 1.0's final database, and its GDS |
| `make eco1-signoff` | release 1.1's sign-off run and own checks alone |
| `make lp-gds`, `make lp-signoff` | release 1.2: the patched sources, release 1.0's flow on them in `build/lp` to the GDS; its sign-off run and own checks |
| `make lp-equivalence`, `make lp-latency` | release 1.2's netlist against release 1.1's RTL, and the latency test on release 1.2's sources |
| `make compact-judge`, `make compact-gds`, `make compact-signoff` | release 1.3: the judgement of its placed floorplan, release 1.2's netlist laid out in `build/compact` to the GDS, and its sign-off run and own checks |
| `make eco2-gds`, `make eco2-views`, `make eco2-signoff` | release 1.4: the patched sources, their synthesis, the layout in `build/eco2` with release 1.3's settings and `flow/settings_1v4.tcl` to the GDS and the views; its sign-off run, own checks, soft-reset check, clock-gate check and power windows |
| `make eco2-ci-flow`, `make eco2-gate-check`, `make eco2-datapath-check`, `make eco2-soft-resets` | release 1.4's flow through placement with its checks, early sign-off and the placed netlist's proof against its RTL; the clock-gate check of release 1.4 (which must pass) and release 1.3 (which must fail); the bench's late-clear model and the cut cells' counts, compiled with `DATAPATH_CHECK`, on release 1.4 (which must pass) and release 1.3 (which must fail each run); the soft-reset check of release 1.4's RTL (which must pass) and release 1.3's (which must fail); `make d2k-datapath-check` and `make d2k-soft-resets` run the same on release 2.0 |
| `make eco2-power-windows` | the idle and BIST windows of releases 1.4 and 1.3 by sign-off's power check, and their goals |
| `make d2k-judge`, `make d2k-gds`, `make d2k-views`, `make d2k-signoff` | release 2.0: the patched sources, their synthesis and the judgement of the placed floorplan, the layout in `build/d2k` to the GDS and the views, and its sign-off run, own checks, latency test, planted-fault BIST, datapath check, soft-reset check and power windows |
| `make d2k-ci-flow`, `make d2k-latency`, `make d2k-bist-fault`, `make d2k-power-windows`, `make d2k-soft-resets`, `make d2k-picture` | release 2.0's flow through placement with its checks, early sign-off and the placed netlist's proof against its RTL; the latency test at the lowest and highest table addresses; the bench's planted faults in each macro kind (release 1.4's RTL must fail); the idle and BIST windows and the idle goal; the soft-reset check of its RTL; the layout picture, `doc/xlt_chip_2k.png` |
| `make port-timing` | the slack of each port budget after `make signoff`, for the pad list |
| `make picture` | the layout picture of release 1.0, `doc/xlt_chip.png`; release 1.1's `doc/xlt_chip_eco1.png` is `make FINAL=build/eco1/final -o build/eco1/final/xlt_chip.def picture`, release 1.2's `doc/xlt_chip_lp.png` the same with `build/lp/final`, release 1.3's `doc/xlt_chip_compact.png` with `build/compact/final`, and release 1.4's `doc/xlt_chip_eco2.png` with `build/eco2/final` |

The test command is `make ci`.
