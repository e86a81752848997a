# Wear-EVM

Wear-EVM is the DPD-aware EVM analyzer of a massive-MIMO radio's front-end SoC. It takes the observation receiver's 983.04 MSPS feedback over four 64b/66b lanes at 8.11008 Gb/s, deskews the four recovered 122.88 MHz lane clocks into a 1,062.5 MHz core, pairs the feedback with the reference stream at a fixed latency, and produces the aligned sample pair for the DPD adaptation engine, the correlation sums of a memory-polynomial model, and linear and nonlinear error power for each of the 273 resource blocks of a 4,096-point OFDM symbol. It is one flat level, `wear_evm`, on ASAP7 with eight SRAMs, configured over a register ring.

![Routed layout, run 12](runs/routed.png)

**Status: not signed off.** The frozen RTL (commit `baa37ef`) is placed, scan-stitched, clock-tree built and detail-routed at full size (run 12, flow of commit `b1a099a`), with one router violation left. The first whole `signoff run` on that routed database (before the ECO stage; `runs/signoff.csv`) ends SIGNOFF FAIL only because seventeen checks passed while the pending list still named them (now removed): drc, lvs, antenna, equiv, gatesim, structure, crossings, placement, macros, grid, power, ir, corners, parasitics, constrained and exceptions pass. Open: routing (one M2 spacing), slack (a lock-up latch path in func, 99 SRAM inputs' fast hold, shift-mode hold on crossings), clocks (port registers and clock-pin slew), electrical (slew at gated-clock leaf buffers), sdc (the scan ports' functional budgets) and rtl (synthesis's memory inference); the core clock tree misses its insertion and skew targets.

## Targets and results

Figures are from run 07 (`runs/07_timing_rtl_routed.rst`), the frozen RTL and the flow scripts of commit `baa37ef`, unless the row says otherwise; run 12 (`runs/12_spread_placement_routed.rst`) is the frozen RTL with the flow of commit `e9be42b`. Slow corner means SS, 0.63 V, 100 C with 5% derates and the uncertainties of the specification, fast corner FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, slow corner | 0 ps | run 12 routed, extracted: -369 ps on one lock-up latch path (scan_lockup_0_0 into a lane flop's SI, timed by the committed SDC in func), every other func endpoint met; the route stage's own summary: -1.3 ps at 2 endpoints. Run 12 placed -56.5 ps, after the tree +2.0 ps, after global route -24.0 ps at 48 (estimated); run 07 -3.8 ps after global route | run 12, whole `signoff run` on the routed database before the ECO stage (`build/signoff/run12raw`, `runs/signoff.csv`) |
| Hold, slow and fast corners | 0 ps | func: +20.4 ps slow, -7.4 ps fast at 99 SRAM data inputs; shift: -267 ps slow at 327 endpoints (functional crossings into synchronizers, which shift mode times on one clock) and -95 ps on ring_out_data output hold | run 12, whole `signoff run` on the routed database before the ECO stage (`build/signoff/run12raw`, `runs/signoff.csv`) |
| Lane and ring clocks setup | 0 ps | +3,794 ps lanes, +3,064 ps ring | run 07 |
| Placed cells (no tap, fill or decap) | about 50,000, `MAC_COLUMNS` 1 to 4 | 60,044 at one column; 68,780 with the clock trees and hold buffers; 60,464 synthesised | run 12 |
| Utilization at floorplan | 53% | 53.0%, die 291.87 x 189.81 um | run 07 |
| SLVT share | at most 28% | 9.17% of 68,780 cells on the routed database | run 12, `scripts/slvt_share.tcl` |
| Release-to-egress latency | 5 core cycles, constant | 5 in every run that releases, lane skews 0 to 2 blocks and after every reset | `signoff run --only bench` |
| Batch cycles x columns | at most 4,096 | 3,528 x 1 | `signoff run --only bench` |
| Egress throughput | 983.04 MSPS | 134,960 samples in 145,869 cycles (49,152 / 53,125) | workload run |
| Testbench, nine runs | pass | pass | `signoff run --only bench` |
| Coverage, lines and branches | 90% | 99.1% and 98.9% | `signoff run --only coverage` |
| Mutants, all and control | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | `signoff run --only mutants` |
| Clock insertion and skew, core_clk | 350 ps, 80 ps | 521.5 ps, 208.1 ps slow; 413.9 ps, 196.3 ps fast (missed) | run 12 routed, extracted, `scripts/clock_report.tcl` |
| Clock insertion and skew, lane clocks | 350 ps, 80 ps | 159.9 ps, 46.0 ps at worst | run 12 routed, extracted |
| Port registers against their clock's mean | within 30 ps (the sign-off command's clocks check holds ASAP7 to 5% of the period, 47 ps) | core_clk: 6 of 276 port registers over 47 ps at the slow corner, worst +68 ps (u_spectral.u_multiplier.product_imag[7]); lanes and ring pass | run 12, whole `signoff run` on the routed database before the ECO stage (`build/signoff/run12raw`, `runs/signoff.csv`) |
| Pointer-bus delay and spread | 900 ps, 200 ps | 169.6 ps, 25.8 ps at worst | run 12 routed, extracted, `scripts/pointer_spread.tcl` |
| Global-route overflow | 0 | 0 (15.09% of the resources used) | run 12 |
| Scan shift, 16 chains | pass | pass on run 12's routed database (`scan shift: 16 chains passed, 0 failed (217 s)`) | run 12, `scripts/scan_shift.py` |
| Four-state reset check | no unknown control output | pass | `make four-state` |
| Detailed routing, DRC, LVS, antennas | clean | router: 1 violation (M2 spacing at an SRAM read-data pin) after 30 passes in 2 h 25 min; DRC, LVS and antennas pass | run 12, whole `signoff run` on the routed database before the ECO stage (`build/signoff/run12raw`, `runs/signoff.csv`) |
| Static IR drop | 3% per rail | 0.87% (6.1 mV) at 65.6 mW of workload power | run 12, whole `signoff run` on the routed database before the ECO stage (`build/signoff/run12raw`, `runs/signoff.csv`) |

## What is closed and what is open

Closed:

- specification, interface and review table in `doc/`, with the RTL freeze and the die outline in the specification;
- bit-exact reference model and the scenarios it writes (`model/`, `tests/cases/`);
- RTL of every unit at full size, frozen at commit `baa37ef`, and a self-checking testbench of nine runs with 99.1% line and 98.9% branch coverage;
- constraints for `func` and `shift` (`constraints/`), with the scan ports timed in both modes;
- ORFS synthesis and the team's floorplan, pin, power-grid, tap, scan-swap, placement, scan-stitch, clock-tree, global-route, detailed-route, ECO, GDS and view stages (`flow/`);
- the project's own checks: clock insertion and skew, pointer-bus delay and spread, SLVT share, the scan shift simulation and the four-state reset check, each with a make target that must show it failing on a bad input.

Open, each listed in `signoff/pending`:

- the ECO stage, the GDS of the `make gds` target and the hand-off views on a routed database: the whole `signoff run` of run 12 judged the routed database as the route stage wrote it, with a GDS streamed from its DEF by `flow/gds.py` (`runs/12_spread_placement_routed.rst`). The ECO stage, which repairs the fast hold misses at the SRAM inputs, was started on run 12's routed database and stopped in its detailed route (DRT-1231: a flop's D pin on a net that it had not taken up found no access point), so it wrote no database;
- routing: one M2 spacing violation between capture bank 1 and its read_data[8] net, left by the router;
- slack: the lock-up latch path scan_lockup_0_0 into a lane flop's SI is timed in func by the committed SDC (-369 ps; the flow leaves lock-up latch paths out of func); 99 SRAM data inputs miss fast hold by up to 7.4 ps; in shift mode the functional crossings into synchronizers become single-clock paths between trees of about 150 and 520 ps and miss hold by up to 267 ps at 327 endpoints, and ring_out_data misses output hold by 95 ps;
- clocks and electrical: 6 of 276 core_clk port registers lie more than 47 ps from the mean (worst +68 ps), 13 clock pins see 181.9 ps of slew at the typical corner against 60 ps behind a long level-three tree wire, and 17 pins exceed the 320 ps slew limit at the inputs of u_spectral's gated-clock leaf buffers;
- sdc: the scan ports' functional budgets of [0, 0] ns, which the check rejects (it wants a maximum above 0);
- rtl: synthesis maps the RTL's unpacked arrays to memories and then to flops without their names, so the check cannot pair them (483 registers differ on the synthesised netlist as on the routed one); a synthesis with read_slang's `--no-implicit-memories` passes the check on its own netlist; `flow/config.mk` sets it since commit `ac498d8`, after run 12, and no layout has yet been built from it;
- the core clock tree: 521.5 ps of insertion and 208.1 ps of skew against 350 ps and 80 ps (run 12, routed). The tree builder balances the ungated registers against the gated branches with eight delay buffers at the root; clock-stage trials in run 12 did not move it.

Not signed off: only a whole `signoff run` that ends in SIGNOFF PASS signs the block off. The first whole run (run 12, routed, before the ECO stage) ended SIGNOFF FAIL; with the pending list brought up to date it leaves routing, slack, clocks, electrical, sdc and rtl open.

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
