# launeddas-xlt

launeddas-xlt is the ATM VP/VC header translator and multicast replicator of an SDH access cross-connect line card. It takes ATM cells from one 8-bit UTOPIA-style cell bus (an STM-4's worth, 1.41 Mcells/s), checks the HEC, looks each header up in a two-level popcount-compressed table (VP directory, VP context, VC directory, VC context), stores the cell once and sends one rewritten copy per leaf of its connection on two egress cell buses. A host programs it over an SPI slave. It is built in IHP SG13G2 with a 116.64 MHz core clock, about 31,000 cells, nine single-port SRAMs, memory BIST and full scan, in a 68-pin QFN.

![placed and routed xlt_chip](doc/xlt_chip.png)

**Status: not signed off.** The last whole sign-off (run R05 in `runs/`, commit dc50e02) passed 24 checks. Its misses were the port skew of the SPI registers in the scan modes (fixed in commit 8a285dd, whose layout R06 passes slack and clocks), 224 Metal5 fill spacing markers in one pad-ring corner cell (fill fixed in commit a71c43f, not yet run through the kit's deck), and the reset scheme in the crossing check, which stays open in `signoff/pending`.

## Targets and results

Figures name their run (records in `runs/`) and the commit it was made from.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock, setup at 1.08 V, 125 C, 5% OCV, every mode | 8.573 ns, slack >= 0 | +0.519 ns (R05); +0.500 ns (R06) | R05 dc50e02; R06 8a285dd |
| hold, slow and fast corners | slack >= 0 | +0.049 ns (R05); +0.046 ns (R06) | R05 dc50e02; R06 8a285dd |
| cell-bus port budgets (6.4/1.0 ns in, 5.8/1.0 ns out) | met | met at both corners (sign-off slack) | R05, dc50e02 |
| clock skew at port registers | 2% of the period or 300 ps (3% or 500 ps with macros) | met in func and bist; 1.254 ns against 1.2 ns in shift and capture (R05), met (R06) | R05 dc50e02; R06 8a285dd |
| core cycles per accepted cell | <= 80 | 79.5 | R05, dc50e02 |
| core cycles per copy | <= 40 | 39.75 | R05, dc50e02 |
| header to first descriptor | <= 12 core cycles | 2, 4, 6, 8 (VP inline, VP list, VC inline, VC list) | latency test, CI on 13d4b08 |
| size | about 31,000 cells (ceiling 62,000) | 31,858 logic cells; 33,045 synthesized with pads, macros and buffers | R02 and R05 |
| starting utilization | 56% | 56.0% at the floorplan | CI on 13d4b08 |
| core aspect | within 1:1.15 | 1:1.012 (core 1690 x 1671 um, die 2471 um square) | CI on 13d4b08 |
| scan chains | 8, within 10% | 8 of 666 to 667 flops, 9 lockup latches | CI on 13d4b08 |
| static IR drop per core rail | <= 3% | 0.68% (8.2 mV) at 98.6 mW | R05, dc50e02 |
| memory BIST on every macro, netlist at 116.64 MHz | pass | pass on the synthesized and final netlists (gatesim, 22 of 22 runs) | R05, dc50e02 |
| scan shift through all eight chains | pass | pass on the placed netlist | checks/scan_shift, CI flow of 922d3ac |
| DRC with density, LVS | clean | LVS clean; DRC 224 M5Fil.c markers in one corner cell (R05); clean on the R04 GDS | R05 dc50e02, R04 94f6901 |
| mutants | 85% and 70% | 27 of 30, 19 of 20 | CI on 13d4b08 |
| coverage | 90% lines and branches | pass (99.4% lines, 98.2% branches in a scratch run of the same bench) | R05, dc50e02 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; top `xlt_chip` (pads) around `xlt_core` |
| `model/`, `tb/` | reference model and the self-checking chip testbench (nine runs) |
| `tests/latency/` | the header-to-descriptor latency test |
| `constraints/` | SDC by mode: `func`, `bist`, `shift`, `capture`, and the flow's own `flow.sdc` |
| `flow/` | layout scripts, one per stage, and their settings |
| `checks/` | the project's own checks (floorplan and scan targets, scan shift, four-state reset, clock tree, electromigration, TopMetal2 spacing, signal layers) |
| `signoff/` | sign-off configuration `xlt_chip.toml`, the specification's limits `xlt_chip.limits.toml`, and `pending` |
| `doc/` | the plan (specification), the interface, the review table, the pad list, the BIST and scan note, integration notes |
| `runs/` | the run table and run records |
| `tools/` | everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions and which tool runs each step |

## Building

The project needs the IHP SG13G2 PDK in `$PDK_ROOT`, OpenROAD, KLayout, Verilator, Yosys, the team's synthesis, layout, simulation and equivalence tools (see `tools/README.rst`), and the sign-off command `signoff`, which is the project's sign-off: only its SIGNOFF PASS counts as signed off. `build/` may be a link to a scratch disk.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, mutant and coverage checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off of the placed design |
| `make place` | synthesis, floorplan with pad ring, scan swap, macros, power grid, global placement, scan stitch, detailed placement |
| `make gds` | clock trees, routing, ECO, fill, seal ring and the GDS |
| `make views` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) in `build/views/` |
| `make signoff` | the whole sign-off run and the project's own checks |

The test command is `make ci`.
