# launeddas-xlt

launeddas-xlt is the ATM VP/VC header translator and multicast replicator of an SDH access cross-connect line card. It takes ATM cells from one 8-bit UTOPIA-style cell bus (an STM-4's worth, 1.41 Mcells/s), checks the HEC, looks each header up in a two-level popcount-compressed table (VP directory, VP context, VC directory, VC context), stores the cell once and sends one rewritten copy per leaf of its connection on two egress cell buses. A host programs it over an SPI slave. It is built in IHP SG13G2 with a 116.64 MHz core clock, about 31,000 cells, nine single-port SRAMs, memory BIST and full scan, in a 68-pin QFN.

There are six releases. Release 1.0 is the design as first signed off. Release 1.1 is a functional ECO on release 1.0's final layout that gives the ingress port 2 words of margin beyond the framer's stated reaction and at the line rate, makes it honour the ingress FIFO's full flag, and flags a byte that finds no room in `IRQ_STATUS` bit 6 (`doc/interface.rst`, the plan's sections Release 1.1 margins and Release 1.1 ECO). Release 1.2 is a new layout of release 1.1's function at the same outline, pins and clock, with 43 clock gates in front of 3,492 flops and the SRAMs' write and read enables held low between accesses, which takes the design's own power from 40.19 to 16.61 mW in traffic and from 40.63 to 14.31 mW through BIST (the plan's section Release 1.2 power). Release 1.3 lays release 1.2's synthesized netlist out on a die of 2,302 um square, 13% below the 6,106,000 um2 of releases 1.0 to 1.2, with the same package, pins and pin order, and 336 spare cells for metal-only fixes (the plan's section Release 1.3 outline). Release 1.4 is a metal-only change on release 1.3's routed database with 10 of its spares: the datapath's clock gates now shut after the first core edge of a held reset, so the core draws 12.74 mW instead of 40.63 mW while it waits for `DP_RUN`, and `ID` reads 0x584C5403; every cell, its place and the Activ and GatPoly fill are release 1.3's, and only Metal1 to Metal3 with Via1 and Via2 change (the plan's section Release 1.4 ECO). Release 2.0 (`xlt_chip_2k`) is a derivative of release 1.4 with 2,048 VC connections and 1,024 leaves: the VC directory, both VC context banks and the leaf list are 1024-word SRAMs, every pointer into them is a bit wider, a walk stops at 1,024 copies, BIST takes 66,616 core cycles to `irq` and `ID` reads 0x584C5411. It is a new synthesis and layout on a die of 2,586 um square, from the specification's 56% starting utilization, in the same package with the same pins and pin order, with its six lookup SRAMs facing one channel (`doc/interface.rst` and the plan, sections Derivative 2k).

![final layout of xlt_chip, release 1.3](doc/xlt_chip_compact.png)

**Status: releases 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0 signed off.** Release 1.0 is commit 9945a39 (run R10), release 1.1 is commit 68cedc0 (run R14), release 1.2 is commit 400530c (run R21), release 1.3 is commit 8065196 (run R26), release 1.4 is commit b313a37 (run R33) and release 2.0 is commit 2fd6fec (run R35). The release run R35 (in `runs/`) was one `make signoff` from a clean clone of commit 2fd6fec with an empty build folder, in 114 minutes at a peak of 41.9 GB of memory. It rebuilt releases 1.0 to 1.4 to the final DEFs of R33 and release 2.0 to that of R34 (the same SHA-256), and gave SIGNOFF PASS for `xlt_chip` (30 checks), `xlt_chip_eco1` (32 checks), `xlt_chip_lp` (31 checks), `xlt_chip_compact` (31 checks), `xlt_chip_eco2` (31 checks) and `xlt_chip_2k` (31 checks); every own check of the six releases passed, and so did release 1.4's lockstep run, clock-gate check, mask comparison and power windows, and release 2.0's latency test at the highest table addresses, planted-fault BIST and power windows, with its idle window at 12.79 mW against its goal of 14.0 mW. `signoff/pending` is empty.

## Targets and results

### Release 1.0

Figures are from the release run R10 (commit 9945a39), unless the row names another run. R09 (commit 9072e31) built the same layout and gives the same figures.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at 1.08 V, 125 C, 5% OCV, every mode | 8.573 ns, slack >= 0 | +0.700 ns | R10 |
| hold, slow and fast corners, every mode | slack >= 0 | +0.121 ns | R10 |
| ingress input budget (6.4 ns max, 1.0 ns min to `ing_clk`) | met | setup +2.892 ns (slow), hold +1.089 ns (fast) | R09 (`make port-timing`) |
| egress output budget (5.8 ns setup, 1.0 ns hold to the forwarded clock) | met | setup +1.099 ns (slow), hold +0.136 ns (fast) | R09 (`make port-timing`) |
| SPI input and output budget (40 ns) | met | `spi_mosi`/`spi_cs_n` +3.904 ns, `spi_miso` +1.515 ns (slow) | R09 (`make port-timing`) |
| clock skew at port registers | sign-off's limits | met in every mode and corner | R10 |
| clock slew at every tree pin | 0.5 ns (constraints) | 0.412 ns at the slow corner | R10, `checks/check_clock_tree.tcl` |
| core cycles per accepted cell | <= 80 | 79.5 | R10 |
| core cycles per copy | <= 40 | 39.75 | R10 |
| header to first descriptor | <= 12 core cycles | 2, 4, 6, 8 (VP inline, VP list, VC inline, VC list) | latency test in CI |
| size | about 31,000 cells (ceiling 62,000) | 31,748 cells without buffers and ties; 33,112 synthesized | R10 |
| die and core area (frozen outline) | 6,106,000 and 2,824,000 um2 at most | 6,105,841 and 2,823,698 um2 (die 2471 um square, core 1690 x 1671 um) | R10 |
| starting utilization | 56% | 56.0% at the floorplan | R10 |
| core aspect | within 1:1.15 | 1:1.012 | R10 |
| scan chains | 8, within 10% | 8 of 666 to 667 flops (0.15%), 5 lockup latches | R10 |
| static IR drop per core rail | <= 3% | VDD 0.44%, VSS 0.63% at 96.2 mW | R10 |
| power, functional workload / BIST window | none | 96.2 mW / 59.7 mW | R10 / R09 layout |
| memory BIST on every macro, netlist at 116.64 MHz | pass | all nine pass in 46,139 core cycles; a planted fault fails its macro alone | R10, `make bist-netlist` |
| scan shift through all eight chains | pass | pass on the final netlist; a broken chain fails | R10, `make scan-shift` |
| DRC with density, LVS | clean, no waiver | clean, clean | R10 |
| electromigration, TopMetal2 spacing, signal layers | clean | clean | R10, own checks |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | R10 |
| coverage | 90% lines and branches | 99.4% lines, 98.5% branches | R10 |

### Release 1.1

Figures are from the release run R14 (commit 68cedc0), unless the row names another run. Rows that release 1.1 does not change (clock rates, budgets at the other ports, outline, BIST length) are as for release 1.0 and are checked by the same sign-off and own checks.

| target | limit | measured | run |
|---|---|---|---|
| core clock, setup at 1.08 V, 125 C, 5% OCV, every mode | 8.573 ns, slack >= 0 | +0.693 ns (release 1.0: +0.700) | R14 |
| hold, slow and fast corners, every mode | slack >= 0 | +0.121 ns (release 1.0: +0.121) | R14 |
| ingress skid margin, words beyond the framer's stated reaction | at least 2 | 2 by the plan's derivation; the bench sends to e6 at five phases with no loss (a scratch run to e7 lost cells) | plan, `+test=stall,stall_limit` |
| ingress line-rate margin at coincident edges | at least 2 words | 2 by the derivation; the bench holds `core_clk` for 2 ingress periods at line rate at five phases with no stall (a scratch run holding 3 raised it) | plan, `+test=stall,stall_limit` |
| a word taken is never lost (core clock slower than ingress) | no silent loss | none: every cell delivered within the bus rules, every loss flagged in `IRQ_STATUS` bit 6 or counted as an abort outside them | `+test=slow_core` |
| ECO size: cells added, removed, resized, moved; nets rerouted | 1,400, 960, 50, 0; 3,200 (from the plan) | 1,335, 889, 0, 0; 2,995 | R14 |
| frozen against release 1.0: ports, pin shapes, pin order, outline, place of every kept cell | unchanged | unchanged; the 889 removed cells are the only exceptions | R14 |
| core cycles per accepted cell / per copy | <= 80 / <= 40 | 79.5 / 39.75 | R14 |
| size | about 31,000 cells (ceiling 62,000) | 32,097 cells without buffers and ties; 33,544 synthesized | R14 |
| scan chains | 8, within 10% | 8 of 666 to 708 flops (6.3%), 5 lockup latches | R14 |
| static IR drop per core rail | <= 3% | VDD 0.44%, VSS 0.63% at 96.4 mW (release 1.0: 0.44%, 0.63% at 96.2 mW) | R14 |
| memory BIST on every macro, netlist at 116.64 MHz | pass | all nine pass in 46,139 core cycles; a planted fault fails its macro alone | R14, `make eco1-own-checks` |
| scan shift through all eight chains | pass | pass; a broken chain fails | R14 |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean with no waiver (863 rules and density), LVS clean | R14 |
| electromigration, TopMetal2 spacing, signal layers, reset reach, four-state reset, clock trees, views read-back | clean | clean | R14 |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | R14 |
| coverage | 90% lines and branches | 99.4% lines, 98.6% branches | R14 |

### Release 1.2

Figures are from the release run R21 (commit 400530c), and release 1.1's from R14 and R15 on the same workload, window and typical corner. The BIST window of both was taken by sign-off's power check on the release run's build (R21 and R15). Rows that release 1.2 does not change (clock rates, port budgets, outline, throughput and latency, BIST length) are checked by the same sign-off and own checks.

| target | limit | release 1.2 | release 1.1 | run |
|---|---|---|---|---|
| design power, `power_mw - pad_power_mw`, functional workload | at most 32.15 mW (20% below release 1.1) | 16.61 mW (59% below) | 40.19 mW | R21, R15 |
| total power, functional workload | none | 72.82 mW | 96.40 mW | R21, R15 |
| clock / registers / logic / SRAMs / pads | none | 5.35 / 8.88 / 1.71 / 0.68 / 56.20 mW | 8.59 / 24.72 / 1.70 / 5.18 / 56.20 mW | R21, R15 |
| internal / switching / leakage | none | 18.95 / 53.86 / 0.012 mW | 38.98 / 57.40 / 0.011 mW | R21, R15 |
| total and design power, BIST window | none | 33.59 / 14.31 mW (design 65% below) | 59.92 / 40.63 mW | R21, R15 |
| setup, every mode and corner | slack >= +0.5 ns (own goal) | +0.671 ns | +0.693 ns | R21 |
| hold, every mode and corner | slack >= +0.1 ns (own goal) | +0.137 ns | +0.121 ns | R21 |
| static IR drop per core rail | <= 3% | VDD 0.22%, VSS 0.31% | VDD 0.44%, VSS 0.63% | R21 |
| core clock tree at the slow corner: skew between its flops, buffers and inverters, gates | none | 0.233 ns, 1,091, 44 | 0.945 ns, 909, 1 | R21, own clock-tree check, `runs/clock_tree_count.tcl` |
| frozen against release 1.1: ports, pin shapes, pin order, outline | unchanged | unchanged | | R21 |
| function against release 1.1 | equal at every pin | the netlist is proved equal to release 1.1's RTL with the collars' idle enables, the gates taken as enables, and the changed collar equal to release 1.1's wherever the macro takes the enables | | `make lp-equivalence` |
| core cycles per accepted cell / per copy; header latency | <= 80 / <= 40; <= 12 | 79.5 / 39.75; 2, 4, 6, 8 | the same | R21, `make lp-latency` |
| size | about 31,000 cells (ceiling 62,000) | 31,006 cells without buffers and ties; 32,235 synthesized; cell area 695,135 um2 | 32,097; 33,544; 664,571 um2 | R21 |
| scan chains | 8, within 10% | 8 of 672 to 673 flops (0.15%), 6 lockup latches | 8 of 666 to 708 flops (6.3%) | R21 |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean with no waiver (main deck, 863 extra rules and density); LVS clean | clean, clean | R21 |
| memory BIST at 116.64 MHz, scan shift, reset reach, four-state reset with the gates' latches, clock trees, EM, TopMetal2 spacing, signal layers, views read-back | pass | pass | pass | R21, `make lp-own-checks` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 28 of 30, 20 of 20 | R21 |
| coverage | 90% lines and branches | 99.5% lines, 98.5% branches | 99.4%, 98.6% | R21 |

### Release 1.3

Figures are from the release run R26 (commit 8065196), and release 1.2's from R21. R24 and R25 built the same layout (the same DEF SHA-256) and gave the same figures; R25's GDS had the narrower fill. Rows that release 1.3 does not change (function, clock rates, port budgets, throughput and latency, BIST length) are checked by the same sign-off and own checks.

| target | limit | release 1.3 | release 1.2 | run |
|---|---|---|---|---|
| die area | at most 5,300,000 um2 (13% below 6,106,000) | 5,299,204 um2, 2,302 um square | 6,105,841 um2 | R26 |
| core area and aspect | within 1:1.15 | 2,465,243 um2 (1,571.5 x 1,568.7 um), 1:1.002 | 2,823,698 um2, 1:1.012 | R26 |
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
| memory BIST at 116.64 MHz, scan shift, reset reach, four-state reset, clock trees, EM, TopMetal2 spacing, signal layers, views read-back, spares | pass | pass | pass | R26, `make compact-own-checks` |

### Release 1.4

![release 1.4's change on release 1.3: the 10 spares used (orange frames) and the 23 nets routed again (Metal2 red, Metal3 blue, Metal1 and vias green), from the final DEF of R30](doc/xlt_chip_eco2_change.png)

Figures are from the release run R33 (commit b313a37), and release 1.3's from R26, or from R33's build where the row says so: release 1.3's idle and BIST windows are taken by `make eco2-power-windows` in the same run with release 1.4's bench (the plan's section Release 1.4 ECO). Rows that release 1.4 does not change (clock rates, port budgets, outline, pins, throughput and latency, BIST length) are checked by the same sign-off and own checks.

| target | limit | release 1.4 | release 1.3 | run |
|---|---|---|---|---|
| ECO size: cells added, removed, resized, moved; nets rerouted | 0, 0, 0, 0; 23 (from the plan) | 0, 0, 0, 0; 23 (10 spares connected) | | R33 |
| frozen against release 1.3: ports, pins, pin order, outline, base layers, Via3 to TopMetal2 | unchanged | unchanged (13 of 13 items) | | R33 |
| masks changed against release 1.3's GDS | Metal1 to Metal3, Via1, Via2 at most | 7 of 58 GDS layers: Metal1, Via1, Metal2 and its fill, Via2, Metal3 and its fill | | R33, `make eco2-masks` |
| design power, idle window (datapath held in reset with `DP_RUN` at 0, 100 us after BIST) | at most half of release 1.3's | 12.74 mW (31.4%) | 40.63 mW | R33, `make eco2-power-windows` |
| design power, BIST window | no higher than release 1.3's | 14.510 mW | 14.512 mW | R33, `make eco2-power-windows` |
| design power, functional workload | at most 17.1 mW | 17.05 mW | 17.04 mW | R33, R26 |
| idle window: clock / registers / logic / SRAMs / pads | none | 4.70 / 8.03 / 0.004 / 0.003 / 19.26 mW | 19.25 / 21.37 / 0.004 / 0.003 / 19.26 mW | R33 |
| idle window: internal / switching / leakage | none | 12.25 / 19.74 / 0.012 mW | 34.75 / 25.13 / 0.012 mW | R33 |
| BIST window: clock / registers / logic / SRAMs / pads | none | 5.09 / 8.32 / 0.29 / 0.81 / 19.26 mW | 5.09 / 8.32 / 0.29 / 0.81 / 19.26 mW | R33 |
| functional workload: clock / registers / logic / SRAMs / pads | none | 5.43 / 8.92 / 2.03 / 0.68 / 56.19 mW | 5.43 / 8.91 / 2.03 / 0.68 / 56.19 mW | R33 (release 1.3's layout rebuilt, as R26) |
| functional workload: internal / switching / leakage | none | 18.99 / 54.24 / 0.012 mW | 18.98 / 54.24 / 0.012 mW | R33 |
| setup, every mode and corner | slack >= +0.5 ns | +0.607 ns | +0.607 ns | R33, R26 |
| hold, every mode and corner | slack >= +0.1 ns | +0.109 ns | +0.109 ns | R33, R26 |
| static IR drop per core rail | <= 3% | VDD 0.14%, VSS 0.26% | VDD 0.14%, VSS 0.26% | R33, R26 |
| wire length | none | 2,969,564 um (Metal2 +773 um, Metal3 +1,146 um, Metal4 and Metal5 unchanged), 336,654 vias (+168) | 2,967,650 um | R33, R26 |
| gates of the datapath in a held reset | open for the first core edge or edges, then shut until the reset ends | open while `rst_n` is low and for 3 core edges after it, and for 1 edge of a `DP_RUN` = 0 or a BIST end; shut from then on | open through the whole reset but BIST | `make eco2-gate-check` (release 1.3 fails each run) |
| `ID` | 0x584C5403 | 0x584C5403 | 0x584C5402 | bench `+test=reset_alone`, `idle` |
| function against release 1.3 apart from `ID` and the gates in a held reset | equal at every pin | all 12 bench runs side by side with release 1.3's RTL (new `ID` alone): no output differs at any clock edge; release 1.3 with its own `ID` differs at the `ID` read | | R33, `make eco2-lockstep` |
| spares | used counted apart, the others tied | 10 used, 326 left, every other spare pin tied or open | 336 | R33, `make check-spares` |
| scan chains | 8, within 10% | release 1.3's 8 chains of 672 to 673 flops; the window register is off them | the same | R33 |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean with no waiver (main deck, extra rules and density), LVS clean | clean, clean | R33 |
| memory BIST at 116.64 MHz, scan shift, reset reach, four-state reset with the window register, clock trees, EM, TopMetal2 spacing, signal layers, views read-back | pass | pass | pass | R33, `make eco2-own-checks` |
| mutants | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | R33, R21 |
| coverage | 90% lines and branches | 99.46% lines, 98.46% branches | 99.5%, 98.5% | R33, R21 |

### Release 2.0

![final layout of xlt_chip_2k, release 2.0, from R34's build](doc/xlt_chip_2k.png)

Figures are from the release run R35 (commit 2fd6fec), which built R34's final DEF again (the same SHA-256) and gave the same figures, unless the row names another run, and release 1.4's from R33 (its layout is release 1.3's, so rows of the layout give release 1.3's figures of R26 and R33). Release 2.0's windows are taken by `make d2k-power-windows` with its own bench run `bist,idle`, as release 1.4's were. Rows that release 2.0 does not change (clock rates, port budgets, pins and pin order, throughput, reset behaviour) are checked by the same sign-off and own checks.

| target | limit | release 2.0 | release 1.4 | run |
|---|---|---|---|---|
| VC connections, leaves, walk limit | 2,048, 1,024, 1,024 copies | 2,048, 1,024, 1,024 | 1,024, 512, 512 | bench `+test=mix`, `full,walk`, `edges` |
| die area, square | at most 7,000,000 um2 | 6,687,396 um2, 2,586 um square | 5,299,204 um2, 2,302 um square | R35 |
| core area and aspect | within 1:1.15 | 3,442,317 um2 (1,854.7 x 1,856.0 um), 1:1.001 | 2,465,243 um2, 1:1.002 | R35 |
| starting utilization | 56% within one point | 56.0% at the floorplan | 63.9% | R35, floorplan check |
| macro area | none | 1,418,005 um2 (three 512x64, two 1024x64, two 512x32, two 1024x32) | 1,069,392 um2 | plan |
| size | about 31,000 cells (ceiling 62,000) | 31,185 logic cells without buffers and ties, 32,441 cells by sign-off's count; 32,466 synthesized, 508,021 um2; final cell area 692,607 um2 with the spares | 32,248; 506,274 um2; 689,877 um2 | R35, R34 |
| setup, every mode and corner | slack >= +0.5 ns | +0.536 ns | +0.607 ns | R35, R33 |
| hold, every mode and corner | slack >= +0.1 ns | +0.138 ns | +0.109 ns | R35, R33 |
| design power, `power_mw - pad_power_mw`, functional workload | at most 18.0 mW | 16.95 mW | 17.05 mW | R35, R33 |
| functional workload: clock / registers / logic / SRAMs / pads | none | 5.44 / 8.96 / 1.83 / 0.73 / 56.19 mW | 5.43 / 8.92 / 2.03 / 0.68 / 56.19 mW | R35, R33 |
| design power, idle window (BIST, then `DP_RUN` at 0 for 100 us) | at most 14.0 mW | 12.79 mW | 12.74 mW | R35, R33 |
| idle window: clock / registers / logic / SRAMs / pads | none | 4.68 / 8.10 / 0.004 / 0.004 / 19.26 mW | 4.70 / 8.03 / 0.004 / 0.003 / 19.26 mW | R35, R33 |
| design power, BIST window | recorded | 14.70 mW | 14.51 mW | R35, R33 |
| BIST window: clock / registers / logic / SRAMs / pads | none | 4.99 / 8.39 / 0.23 / 1.10 / 19.27 mW | 5.09 / 8.32 / 0.29 / 0.81 / 19.26 mW | R35, R33 |
| static IR drop per core rail | <= 3% | VDD 0.18%, VSS 0.33% | VDD 0.14%, VSS 0.26% | R35, R33 |
| wire length | none | 2,854,515 um (Metal2 526,804, Metal3 871,574, Metal4 699,309, Metal5 756,829 um), 324,974 vias | 2,969,564 um | R35, R33 |
| core clock tree at the slow corner: mean arrival, buffers and inverters, gates | none | 3.12 ns, 1,314, 44 | 2.99 ns, 1,153, 44 | R34, `runs/clock_tree_count.tcl` |
| sign-off's clock latency, clock skew (the SRAM taps' lead and the early port registers included), port skew | none | 3.10, 2.30, 1.16 ns | 2.99, 2.25, 1.15 ns | R35, R33 |
| SRAM clock lead over the registers at their pins | 0.65 ns at least (plan) | 0.94 to 1.04 ns | 0.87 to 1.46 ns (R09) | R34 |
| header to first descriptor, lowest and highest addresses | <= 12 core cycles | 2, 4, 6, 8 at both | 2, 4, 6, 8 | `make d2k-latency` |
| core cycles per accepted cell / per copy | <= 80 / <= 40 | 79.5 / 39.75 | 79.5 / 39.75 | R35 |
| memory BIST, netlist at 116.64 MHz | pass, exact length | all nine pass in 66,619 core cycles from the write; a planted fault fails its macro alone | 46,139 | R35, `make d2k-own-checks` |
| BIST on the RTL with planted faults in each macro kind | each fails its macro alone, `irq` at 66,616 | pass (stuck-at 1, stuck-at 0 and coupling, three passes); release 1.4's RTL fails on the count | | `make d2k-bist-fault` |
| `ID` | 0x584C5411 | 0x584C5411 | 0x584C5403 | bench `+test=spi`, `reset_alone` |
| frozen against release 1.4: ports and pin order | unchanged | unchanged | | R35 |
| scan chains | 8, within 10%, every flop | 8 of 673 to 674 flops (0.15%), 5,391 flops with the idle-window register, 6 lockup latches | 8 of 672 to 673, window register off the chains | R35 |
| spare cells | release 1.3's mix, spread, tied, off the chains | 336 in 24 clusters (1.03%), every row point within 377 um of a cluster | 336 (326 left) | R35, `make check-spares` |
| DRC with density and the kit's extra rules, LVS | clean, no waiver | clean with no waiver (main deck, extra rules and density), LVS clean | clean, clean | R35 |
| reset reach, four-state reset, scan shift, clock trees, EM, TopMetal2 spacing, signal layers, views read-back | pass | pass | pass | R35, `make d2k-own-checks` |
| mutants | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | 27 of 30, 19 of 20 | R35 |
| coverage | 90% lines and branches | 99.46% lines, 98.47% branches | 99.46%, 98.46% | R35 |

The `rtl` check proves every compare point of the final netlist against the RTL but a few SRAM address inputs behind the popcount adders, which rest on 20,000 random cycles: 69 of 18,012 in release 1.0, 68 of 18,153 in release 1.1 and 75 of 18,153 in release 1.2 (R21).

## Open and known weaknesses

- Release 2.0's setup slack is +0.536 ns against the goal of +0.5 ns, on paths that the ECO stage repairs to 0.55 ns on the routed wires (run record R34). Its hold is +0.138 ns.
- Release 2.0's leaf list faces the lookup channel's east bay with its address pins and the eastern two thirds of its pin edge. The western third, which holds `A_DOUT[0]` to about `A_DOUT[21]` with the next pointer, faces a 103.5 um passage over the VP context that opens into the bay and into the main band, not the channel itself (the plan's section Derivative 2k).
- Release 2.0's bench run `bist_fault`, which plants stuck-at and coupling faults in one macro of each kind, reaches into the kit's SRAM models by their hierarchical names, so it runs on the RTL alone in `make d2k-bist-fault` (part of `make signoff` and CI), not in sign-off's bench. A March element run in the wrong direction is found only by its coupling pass: with fault-free memories no pin shows it, and a mutant draw with another seed left it alive.
- Release 2.0's bench has 12 runs of about 1 to 15 s, 42 s in all against sign-off's advice of 40 s; `mix` loads 2,903 table words and takes 13 to 18 s with the machine loaded. It does not cover the table address's increment with ignored bits set, nor VC directory sizes between 1,025 and 2,047 groups.
- Release 2.0 is a new netlist, so its ATPG patterns must be generated from it. Every flop is on the chains, release 1.4's idle-window register among them.

- Release 1.4's gates stay open for as long as `rst_n` is held low, since nothing known at power-up changes while it is; a board that holds `rst_n` for long draws release 1.3's reset power for that time. The wait for `DP_RUN`, where a card sits idle, is covered (the plan's section Release 1.4 ECO).
- Release 1.4's proof against release 1.3 by the equivalence checker stayed undecided (run record R27); the lockstep run of both RTLs under every bench run stands in, and it is only as strong as the bench's runs. Sign-off's equiv and rtl checks compare release 1.4's netlist with its own RTL.
- Release 1.4's window register is off the scan chains: a stuck-at-1 at its output, which would shut the datapath's gates in reset, is found by no scan pattern, only by the functional bench. The ATPG patterns must be generated again from release 1.4's netlist, since `ID` bit 0's read-back and the gates' reset term changed (review case E5).
- Release 1.4's clock-gate check reads the gates by their hierarchical names in the RTL, so it runs in `make eco2-gate-check` (part of `make signoff` and CI), not in sign-off's bench, whose builds do not keep those names.
- Release 1.4's BIST window is below release 1.3's by 2 uW (14.510 against 14.512 mW, R33): the gates are shut for the edges between a BIST start and `bist_busy`, about 18 edges of 46,139.
- Release 1.4 leaves release 1.3's `or2` `_30208_` in place with its output open, as a dead cell that draws leakage and switches with its inputs; the views' read-back takes it as a spare-like open output.
- Release 1.4's hold slack is release 1.3's +0.109 ns, on the same `egb_valid` output; the change's new paths are not the worst.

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
- Release 1.1 gives up 7 ps of setup slack on the `ing_stall` output, its worst path in both releases: the ECO's clock leaves load the ingress tree above the register's tap, and the output net was routed again (run record R13).
- Release 1.1: an overrun within about 5 core cycles before `CTRL.ING_RST` or `DP_RUN` is written may go unflagged (its cell is cleared by that reset), and no bench run covers that window. The margin tests of `stall_limit` hold `core_clk` for a while, which the interface does not describe, to use up the line-rate margin.
- The Liberty model of the chip covers the functional mode only, and is up to 0.04 ns more pessimistic than the netlist at the egress hold.
- Release 1.0's GDS breaks the kit's extra rule M2Fil.a1 with its 0.6 um Metal2 fill squares (run R11); its sign-off leaves the extra rules out, as the sign-off command does for a release of this size. Release 1.1's GDS is filled without them and runs the whole deck.

Mended in release 1.1: release 1.0's ingress stall has no word to spare where ingress and core clock edges coincide (the plan's Ingress stall section derives it), and a core clock slower than the ingress clock, which the specification does not allow, would lose words without a trace there, because its `ing_port` does not see the FIFO's `wr_full`. Both stand for release 1.0, which is unchanged.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `xlt_chip` (pads) around `xlt_core` |
| `model/`, `tb/` | reference model and the self-checking chip testbench (12 runs) |
| `tests/latency/` | the header-to-descriptor latency test |
| `constraints/` | SDC by mode: `func`, `bist`, `shift`, `capture`, and the flow's own `flow.sdc` |
| `flow/` | layout scripts, one per stage, their settings, the views and the port timing report |
| `checks/` | the project's own checks: floorplan and scan targets, placed design, reset reach, scan shift, netlist BIST, four-state reset, clock trees, electromigration, TopMetal2 spacing, signal layers, and the read-back of the hand-off views |
| `eco/` | release 1.1: the RTL and testbench patch, the registers that it changes, and its make rules |
| `lp/` | release 1.2: the RTL patch on release 1.1's sources, its make rules, and the collar view and patch of its equivalence proof |
| `compact/` | release 1.3: its make rules; its settings are `flow/settings_compact.tcl` |
| `eco2/` | release 1.4: the RTL and testbench patch on release 1.3's sources, the lockstep bench and its make rules; the layout change is `flow/eco2.tcl`, `flow/eco2_hold.py`, `flow/eco2_route.tcl` and `flow/eco2_read.tcl` with `flow/settings_eco2.tcl` |
| `d2k/` | release 2.0: the RTL patch and the bench patch on release 1.4's sources, the bench's run list, the step that completes the copy's `design.json`, and its make rules; its settings are `flow/settings_2k.tcl` |
| `signoff/` | sign-off configurations `xlt_chip.toml` (release 1.0) `xlt_chip_eco1.toml` (release 1.1, with the cells that its ECO removes in `xlt_chip_eco1.removed.toml`) `xlt_chip_lp.toml` (release 1.2), `xlt_chip_compact.toml` (release 1.3), `xlt_chip_eco2.toml` (release 1.4) and `xlt_chip_2k.toml` (release 2.0), the specification's limits, and `pending` |
| `doc/` | the plan (specification), the interface, the review table, the pad list, the BIST and scan note, integration notes |
| `runs/` | the run table and run records |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step |

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, OpenSTA, KLayout, Magic, Verilator, Yosys, the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. `build/` may be a link to a scratch disk.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock and design checks of the five releases and its bench, mutant and coverage checks of the three sets of sources (release 1.3 has release 1.2's), release 1.4's bench and its clock-gate check (its mutants and coverage are left to `make signoff`), the flow of releases 1.0, 1.2 and 1.3 through placement with their checks, equivalence of release 1.0's placed netlist with its RTL and of release 1.2's netlist with release 1.1's RTL, the early sign-off of the placed designs of releases 1.0 and 1.3, the spares' check with its planted faults, the latency test on releases 1.0, 1.2 and 1.4, the four-state reset check, and release 2.0's lock, design and bench checks, its flow through placement with the early sign-off and the placed netlist's proof against its RTL, its latency test and its planted-fault BIST, in about 20 minutes (13 minutes 42 seconds for a clean clone of commit ec10617 after R35, and 21 minutes 19 seconds for commit e43ce49 on a loaded machine in R34). It leaves the layouts after placement, release 1.4's ECO, the GDS, the views, the whole sign-off runs, release 1.4's lockstep run, power windows and mask comparison to `make signoff` |
| `make place` | synthesis, floorplan with pad ring, scan swap, macros, power grid, global placement, scan stitch, detailed placement |
| `make gds` | clock trees, routing, ECO, fill, seal ring and the GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC of each mode) in `build/views/` |
| `make signoff` | the whole sign-off run and every own check of releases 1.0, 1.1, 1.2, 1.3, 1.4 and 2.0, side by side in waves (release 1.2's waits for release 1.0's, and release 2.0's for release 1.3's), with release 1.4's lockstep run, clock-gate check, mask comparison and power windows, and release 2.0's latency test, planted-fault BIST and power windows |
| `make eco1-gds` | release 1.1: the patched sources, their synthesis, the ECO plan and its equivalence proof, the ECO on release 1.0's final database, and its GDS |
| `make eco1-signoff` | release 1.1's sign-off run and own checks alone |
| `make lp-gds`, `make lp-signoff` | release 1.2: the patched sources, release 1.0's flow on them in `build/lp` to the GDS; its sign-off run and own checks |
| `make lp-equivalence`, `make lp-latency` | release 1.2's netlist against release 1.1's RTL, and the latency test on release 1.2's sources |
| `make compact-judge`, `make compact-gds`, `make compact-signoff` | release 1.3: the judgement of its placed floorplan, release 1.2's netlist laid out in `build/compact` to the GDS, and its sign-off run and own checks |
| `make eco2-gds`, `make eco2-views`, `make eco2-signoff` | release 1.4: the patched sources, the ECO on release 1.3's final database (spares connected, the touched nets routed with every other wire held), its GDS and views; its sign-off run, own checks, lockstep run, clock-gate check, mask comparison and power windows |
| `make eco2-lockstep`, `make eco2-gate-check` | release 1.3's and release 1.4's RTL side by side under every bench run; the clock-gate check of release 1.4 (which must pass) and release 1.3 (which must fail) |
| `make eco2-power-windows`, `make eco2-masks` | the idle and BIST windows of releases 1.4 and 1.3 by sign-off's power check, and their goals; the layers in which release 1.4's GDS differs from release 1.3's |
| `make eco2-equivalence` | the proof of release 1.4's RTL against release 1.3's with the new `ID`; undecided with the present checker, and not part of `make signoff` |
| `make eco2-picture` | the picture of release 1.4's change, `doc/xlt_chip_eco2_change.png` |
| `make d2k-judge`, `make d2k-gds`, `make d2k-views`, `make d2k-signoff` | release 2.0: the patched sources, their synthesis and the judgement of the placed floorplan, the layout in `build/d2k` to the GDS and the views, and its sign-off run, own checks, latency test, planted-fault BIST and power windows |
| `make d2k-ci-flow`, `make d2k-latency`, `make d2k-bist-fault`, `make d2k-power-windows`, `make d2k-picture` | release 2.0's flow through placement with its checks, early sign-off and the placed netlist's proof against its RTL; the latency test at the lowest and highest table addresses; the bench's planted faults in each macro kind (release 1.4's RTL must fail); the idle and BIST windows and the idle goal; the layout picture, `doc/xlt_chip_2k.png` |
| `make port-timing` | the slack of each port budget after `make signoff`, for the pad list |
| `make picture` | the layout picture of release 1.0, `doc/xlt_chip.png`; release 1.1's `doc/xlt_chip_eco1.png` is `make FINAL=build/eco1/final -o build/eco1/final/xlt_chip.def picture`, release 1.2's `doc/xlt_chip_lp.png` the same with `build/lp/final`, release 1.3's `doc/xlt_chip_compact.png` with `build/compact/final`, and release 1.4's `doc/xlt_chip_eco2.png` with `build/eco2/final` |

The test command is `make ci`.
