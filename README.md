# Wear-EVM

Wear-EVM is the DPD-aware EVM analyzer of a massive-MIMO radio's front-end SoC. It takes the observation receiver's 983.04 MSPS feedback over four 64b/66b lanes at 8.11008 Gb/s, deskews the four recovered 122.88 MHz lane clocks into a 1,062.5 MHz core, pairs the feedback with the reference stream at a fixed latency, and produces the aligned sample pair for the DPD adaptation engine, the correlation sums of a memory-polynomial model, and linear and nonlinear error power for each of the 273 resource blocks of a 4,096-point OFDM symbol. It is one flat level, `wear_evm`, on ASAP7 with eight SRAMs, configured over a register ring.

![Placed layout, run 07](runs/placed.png)

**Status: not signed off.** The frozen RTL (commit `baa37ef`) is placed, scan-stitched, clock-tree built and globally routed at full size with no overflow (runs 07 to 12). Run 12 spreads the placement (target density 0.50, room at the SRAM pin edges), and its router then finished in 2 h 25 min with one violation, where runs 07 and 09 had not finished in five to six hours; the stage stopped in fill before writing its database (fillers of one flavour only), which is fixed, and the route stage was started again from the same global route. Until it lands there is no routed database, GDS, hand-off views or whole `signoff run`, and the core clock tree misses its insertion and skew targets.

## Targets and results

Figures are from run 07 (`runs/07_timing_rtl_routed.rst`), the frozen RTL and the flow scripts of commit `baa37ef`, unless the row says otherwise; run 12 (`runs/12_spread_placement_routed.rst`) is the frozen RTL with the flow of commit `e9be42b`. Slow corner means SS, 0.63 V, 100 C with 5% derates and the uncertainties of the specification, fast corner FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, slow corner | 0 ps | run 07: -111.1 ps at 5 endpoints placed, +2.9 ps after the tree and its repair, -3.8 ps at 3 endpoints after global route (estimated parasitics); run 12: -56.5 ps at 15 placed, +2.0 ps after the tree, -24.0 ps at 48 after global route (estimated) | runs 07 and 12 |
| Hold, slow and fast corners | 0 ps | run 07: +12.7 ps slow, +7.9 ps fast after global route (estimated parasitics); run 12: +20.6 ps slow, -5.5 ps fast at 1 endpoint | runs 07 and 12 |
| Lane and ring clocks setup | 0 ps | +3,794 ps lanes, +3,064 ps ring | run 07 |
| Placed cells (no tap, fill or decap) | about 50,000, `MAC_COLUMNS` 1 to 4 | 59,797 at one column; 76,697 with the clock trees and 13,909 hold buffers | run 07 |
| Utilization at floorplan | 53% | 53.0%, die 291.87 x 189.81 um | run 07 |
| SLVT share | at most 28% | 7.99% after global route | run 07, `scripts/slvt_share.tcl` |
| Release-to-egress latency | 5 core cycles, constant | 5 in every run that releases, lane skews 0 to 2 blocks and after every reset | `signoff run --only bench` |
| Batch cycles x columns | at most 4,096 | 3,528 x 1 | `signoff run --only bench` |
| Egress throughput | 983.04 MSPS | 134,960 samples in 145,869 cycles (49,152 / 53,125) | workload run |
| Testbench, nine runs | pass | pass | `signoff run --only bench` |
| Coverage, lines and branches | 90% | 99.1% and 98.9% | `signoff run --only coverage` |
| Mutants, all and control | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | `signoff run --only mutants` |
| Clock insertion and skew, core_clk | 350 ps, 80 ps | 530.9 ps, 164.2 ps slow; 379.2 ps, 139.5 ps fast (missed) | run 07 after global route, `scripts/clock_report.tcl` |
| Clock insertion and skew, lane clocks | 350 ps, 80 ps | 177.9 ps, 43.7 ps at worst | run 07 after global route |
| Port registers against their clock's mean | within 30 ps | core_clk -39 to +37 ps (west reference inputs +35 to +37 ps, the end flops of two scan chains -39 ps; missed); lanes within 18 ps, ring within 6 ps | run 08's tree after global route (estimated parasitics), slow corner |
| Pointer-bus delay and spread | 900 ps, 200 ps | 191.9 ps, 43.8 ps at worst | run 07 after global route, `scripts/pointer_spread.tcl` |
| Global-route overflow | 0 | 0 (15.09% of the resources used) | run 12 |
| Scan shift, 16 chains | pass | pass on run 12's global-route database (`scan shift: 16 chains passed, 0 failed (181 s)`); not yet on a routed one | run 12, `scripts/scan_shift.py` |
| Four-state reset check | no unknown control output | pass | `make four-state` |
| Detailed routing, DRC, LVS, antennas | clean | router: 1 violation (M2 spacing) after 30 passes in 2 h 25 min (24,811 after the first); DRC, LVS and antennas not yet run on a routed layout | run 12, `runs/12_spread_placement_routed.rst` |
| Static IR drop | 3% per rail | not measured | open |

## What is closed and what is open

Closed:

- specification, interface and review table in `doc/`, with the RTL freeze and the die outline in the specification;
- bit-exact reference model and the scenarios it writes (`model/`, `tests/cases/`);
- RTL of every unit at full size, frozen at commit `baa37ef`, and a self-checking testbench of nine runs with 99.1% line and 98.9% branch coverage;
- constraints for `func` and `shift` (`constraints/`), with the scan ports timed in both modes;
- ORFS synthesis and the team's floorplan, pin, power-grid, tap, scan-swap, placement, scan-stitch, clock-tree, global-route, detailed-route, ECO, GDS and view stages (`flow/`);
- the project's own checks: clock insertion and skew, pointer-bus delay and spread, SLVT share, the scan shift simulation and the four-state reset check, each with a make target that must show it failing on a bad input.

Open, each listed in `signoff/pending`:

- the routed database, and with it the GDS, the hand-off views, the ECO and the whole `signoff run` in both modes at both corners (DRC, LVS, antennas, extracted timing, power and IR drop). Run 12's router finished with one violation in 2 h 25 min (first pass 25 minutes, 24,811 violations; run 09: 72 minutes, 27,738, unfinished after six passes), after the placement was spread to a target density of 0.50 with room kept at each SRAM pin edge during global placement: the densest 10 um bins fell from 80 to 91% to at most 70% after global route, but for one bin of 92% among the tree buffers near the reference buffer. The stage then stopped in fill (DPL-0050, fillers of the LVT flavour only) before writing its database; fill now uses every flavour's fillers, the routed database is written before fill too, and the stage was started again (`runs/12_spread_placement_routed.rst`). The ECO, GDS, view and picture stages have run only on trial inputs (the global-route database with estimated parasitics);
- a partial `signoff run` on run 09's global-route database (no wires): placement, macros, grid, structure, equiv and gatesim pass. Crossings found lane 3's arm synchronizer first stage feeding a lock-up latch; `flow/scan.tcl` now keeps first stages off the end of every domain's part of a chain, and the ECO stage mends an older database (`flow/scan_mend.tcl`), neither yet judged by the check. The rtl check finds 483 of 12,743 registers whose next states differ, with 311 RTL and 263 netlist registers unpaired, while the bench passes on both netlists. It fails the same way on run 12's synthesised netlist, so synthesis is the cause: it infers memories from the RTL's unpacked arrays and maps them to flops without the arrays' names. Synthesised with read_slang's `--no-implicit-memories`, the netlist passes the rtl check (all items, 772 s), but no layout has yet been built from that synthesis;
- the core clock tree: 531 ps of insertion and 164 ps of skew against 350 ps and 80 ps. The tree builder balances the ungated registers against branches behind one or two clock gates by chains of delay buffers, and the capture SRAMs' clock pins and the west reference input registers come last. A designed trunk with gate copies reached 378 ps and 102 ps, but its gate enables then missed setup by up to 345 ps;
- port registers within 30 ps of the mean: the reference input registers at the west edge arrive 35 to 37 ps late, behind a repeater on a long branch of the ungated register tree, and two scan chains' end flops 39 ps early;
- hold repair added 13,909 buffers in run 07, 9,961 of which drive only a scan input. The scan stage now orders each domain's flops by clock gate first, which cut the hold buffers to 4,609 and the cells to 67,397 on the same placement (run 08, global route, setup -13.7 ps at 4 endpoints on estimates); run 09 routes that database.

Not signed off: only a whole `signoff run` that ends in SIGNOFF PASS signs the block off, and none has been made.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the block off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3.11 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's self-check, the four-state reset check, `signoff run --only lock,design,bench,coverage,mutants`, the flow through placement with its checks and the floorplan check, and `signoff run --early` on the globally placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make function` | testbench, coverage and mutants through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow's front stages |
| `make scan`, `make cts`, `make global-route`, `make route`, `make gds` | the back-end stages |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty at the slow and the fast corner (each written in a session of its own), netlist, SPEF and the SDC of both modes |
| `make eco` | the last stage, from `route/route.odb` to `final/final.odb`: scan chains mended where a domain's part ends on a synchronizer's first stage, then slew and timing repair on extracted parasitics, with the changed nets routed again |
| `make signoff` | everything from a clean checkout to the views, then the whole `signoff run` (recorded in `runs/signoff.csv`), the clock, pointer-bus and SLVT reports, the scan shift simulation and the four-state check |
| `make backend-reports`, `make scan-shift` | the project's own checks on the routed database |
| `make backend-reports-demo`, `make scan-shift-demo` | the same checks on a bad input, which must fail |
| `make picture` | the routed layout picture |

Each flow stage reruns only when its inputs change by content, and every stage is pinned to 8 threads. `build/` holds every result and is never committed. `FLOW_BUILD=build/NAME` runs the flow in another folder, and `signoff run signoff/wear_evm.toml -D build=build/NAME` judges it.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `wear_evm` |
| `tb/` | the top-level testbench |
| `sim/` | simulation models of the two fakeram macros that the kit ships without one |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | scenarios written by the model |
| `tests/four_state/`, `tests/scan_shift/` | the four-state reset bench and the scan shift demonstration |
| `constraints/` | SDC of each mode |
| `flow/` | synthesis settings and the team's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, report excerpts and the layout pictures |
