# Wear-EVM

Wear-EVM is the DPD-aware EVM analyzer of a massive-MIMO radio's front-end SoC. It takes the observation receiver's 983.04 MSPS feedback over four 64b/66b lanes at 8.11008 Gb/s, deskews the four recovered 122.88 MHz lane clocks into a 1,062.5 MHz core, pairs the feedback with the reference stream at a fixed latency, and produces the aligned sample pair for the DPD adaptation engine, the correlation sums of a memory-polynomial model, and linear and nonlinear error power for each of the 273 resource blocks of a 4,096-point OFDM symbol. It is one flat level, `wear_evm`, on ASAP7 with eight SRAMs, configured over a register ring.

![Routed layout, run 14](runs/routed.png)

**Status: not signed off.** The frozen RTL (commit `baa37ef`) is synthesised with named registers, placed, scan-stitched, clock-tree built and detail-routed at full size (run 13, flow and constraints of commit `32cfd27`), then taken through the ECO stage of commit `a812452` (run 14). The whole `signoff run` on the ECO stage's database (`runs/signoff.csv`, `runs/14_eco_on_run13.rst`) ends SIGNOFF OPEN with no check failed: 25 checks pass, among them rtl (with the registers that synthesis merges listed as retimed), equiv, gatesim, routing, drc, lvs, crossings, constrained, sdc, exceptions, power and ir. Open on the pending list: slack (scan_in[0] -37.7 ps, three SRAM inputs' fast hold -2.0 ps, mf_strobe's shift-mode hold -5.8 ps), clocks (two port registers, clock-pin slew at the typical corner), electrical (slew at seven data pins) and the core clock tree's insertion and skew. The ECO stage's router left 1,398 of its own markers, which neither the sign-off routing check nor its DRC on the 114 windows that it ran flags; the stage took up far more nets than it changed, a fault fixed in commit `56b0e28` and not yet run.

## Targets and results

Figures are from run 07 (`runs/07_timing_rtl_routed.rst`), the frozen RTL and the flow scripts of commit `baa37ef`, unless the row says otherwise; run 13 (`runs/13_constraints_eco_routed.rst`) is the frozen RTL with the flow and constraints of commit `32cfd27` up to detailed routing, and run 14 (`runs/14_eco_on_run13.rst`) is run 13's routed database through the ECO stage of commit `a812452`, judged by a whole `signoff run` (`build/signoff/run14`, `runs/signoff.csv`). Slow corner means SS, 0.63 V, 100 C with 5% derates and the uncertainties of the specification, fast corner FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, slow corner | 0 ps | -37.7 ps at 4 endpoints, worst scan_in[0] into the first flop of chain 0 (in func the scan ports are timed with the core ports' tightest budgets); run 13 before the ECO -39.4 ps at 5 | run 14, whole `signoff run` |
| Hold, slow and fast corners | 0 ps | func: -2.0 ps fast at 3 SRAM data inputs; shift: -5.8 ps fast at 5 endpoints from mf_strobe into u_release.strobe. The reset ports' shift-mode hold (run 13: -52.6 ps) passes | run 14, whole `signoff run` |
| Lane and ring clocks setup | 0 ps | +3,794 ps lanes, +3,064 ps ring | run 07 |
| Placed cells (no tap, fill or decap) | about 50,000, `MAC_COLUMNS` 1 to 4 | 60,179 at one column; 69,208 with the clock trees and hold buffers after the ECO; 60,754 synthesised | runs 13 and 14 |
| Utilization at floorplan | 53% | 53.0%, die 291.87 x 189.81 um | run 07 |
| SLVT share | at most 28% | 9.88% of 69,208 cells | run 14, `scripts/slvt_share.tcl` |
| Release-to-egress latency | 5 core cycles, constant | 5 in every run that releases, lane skews 0 to 2 blocks and after every reset | `signoff run --only bench` |
| Batch cycles x columns | at most 4,096 | 3,528 x 1 | `signoff run --only bench` |
| Egress throughput | 983.04 MSPS | 134,960 samples in 145,869 cycles (49,152 / 53,125) | workload run |
| Testbench, nine runs | pass | pass | `signoff run --only bench` |
| Coverage, lines and branches | 90% | 99.1% and 98.9% | `signoff run --only coverage` |
| Mutants, all and control | 85% of 30, 70% of 20 | 28 of 30, 18 of 20 | `signoff run --only mutants` |
| Clock insertion and skew, core_clk | 350 ps, 80 ps | 501.8 ps, 183.9 ps slow; 357.6 ps, 139.8 ps fast (missed) | run 14, extracted, `scripts/clock_report.tcl` |
| Clock insertion and skew, lane clocks | 350 ps, 80 ps | 167.5 ps, 47.8 ps at worst | run 14, extracted |
| Port registers against their clock's mean | within 30 ps (the sign-off command's clocks check holds ASAP7 to 5% of the period, 47 ps) | core_clk: 2 of 276 port registers over 47 ps at the slow corner, worst +52.5 ps (u_reference.buffer[20].stored[0]); lanes and ring pass | run 14, whole `signoff run` |
| Pointer-bus delay and spread | 900 ps, 200 ps | 181.9 ps, 36.7 ps at worst | run 14, extracted, `scripts/pointer_spread.tcl` |
| Global-route overflow | 0 | 0 (14.67% of the resources used); estimated congestion (RUDY) of the ECO's database: median 67.7%, 2.51% of bins over 100% (`runs/congestion.png`) | runs 13 and 14 |
| Scan shift, 16 chains | pass | pass (`scan shift: 16 chains passed, 0 failed (151 s)`) | run 14, `scripts/scan_shift.py` |
| Four-state reset check | no unknown control output | pass | `make four-state` |
| Detailed routing, DRC, LVS, antennas | clean | route stage: 0 violations after 7 passes in 2 h 10 min (run 13); the ECO stage's router left 1,398 markers, 1,088 of them spacing of re-routed clock nets on M1 and M2 (run 14); sign-off routing, DRC (114 of 570 windows) and LVS pass; the kit has no antenna rules (N/A) | runs 13 and 14, whole `signoff run` |
| Static IR drop | 3% per rail | 1.44% on VDD, 1.66% (11.6 mV) on VSS, at 65.4 mW of workload power | run 14, whole `signoff run` |

## What is closed and what is open

Closed:

- specification, interface and review table in `doc/`, with the RTL freeze and the die outline in the specification;
- bit-exact reference model and the scenarios it writes (`model/`, `tests/cases/`);
- RTL of every unit at full size, frozen at commit `baa37ef`, and a self-checking testbench of nine runs with 99.1% line and 98.9% branch coverage;
- constraints for `func` and `shift` (`constraints/`), with the scan ports timed in both modes and one hold exception inside the shift clock, whose proof is `scripts/shift_exceptions.tcl`;
- detailed routing of the full-size design with no violation (run 13), the ECO stage on it with GDS and the hand-off views from its result (run 14), and sign-off routing, DRC and LVS on that result;
- ORFS synthesis and the team's floorplan, pin, power-grid, tap, scan-swap, placement, scan-stitch, clock-tree, global-route, detailed-route, ECO, GDS and view stages (`flow/`);
- the project's own checks: clock insertion and skew, pointer-bus delay and spread, SLVT share, the shift-mode exception's proof, the scan shift simulation and the four-state reset check, each with a make target that must show it failing on a bad input (run on run 14's database, demonstrations included).

Open, each listed in `signoff/pending`:

- slack: scan_in[0] misses setup by 37.7 ps into the first flop of chain 0, which sits at the ring on the north edge while the pin is on the south edge (the ECO stage's own timing reads -13.9 ps there, and its repair stopped); three SRAM data inputs miss fast hold by up to 2.0 ps; in shift mode five paths from mf_strobe into u_release.strobe miss hold by up to 5.8 ps;
- clocks and electrical: 2 of 276 core_clk port registers lie more than 47 ps from the mean (worst +52.5 ps, u_reference.buffer[20].stored[0], for which the ECO stage found no nearer leaf within 25 um), 46 clock pins see up to 73.3 ps of slew at the typical corner against 60 ps, and 7 data pins exceed the 320 ps slew limit at the slow corner;
- the core clock tree: 501.8 ps of insertion and 183.9 ps of skew at the slow corner, 357.6 and 139.8 ps at the fast one, against 350 ps and 80 ps (run 14). The tree has 10 to 15 levels, eight BUFx24 delay buffers at the root balance the ungated registers against the gated branches, and the ungated registers alone spread over 100 ps of wire at one depth;
- the ECO stage: run 14's stage released the cells it had locked before the detailed placer instead of after it, so the placer moved 522 buffers and inverters and turned 2,292 tap cells, and 3,835 nets were routed again; its router left 1,398 markers (1,088 of them spacing of re-routed clock nets on M1 and M2) that neither the sign-off routing check nor its DRC on the 114 windows that it ran flags. Commit `56b0e28` fixes the release and has not yet been run.

The rtl check passes on run 14's database with seven registers that synthesis merges or recodes listed under `[[retimed]]` in `signoff/wear_evm.toml`. It then rests what they feed on 20,000 random cycles, in which 119 registers behind them (the spectral unit's d_ and w_ operands) never changed, so their equality with the RTL is not proved by that check; 145 of 39,783 compare points rest on the random cycles.

Not signed off: only a whole `signoff run` that ends in SIGNOFF PASS signs the block off. Run 14's whole run ended SIGNOFF OPEN with slack, clocks and electrical open and no check failed. Run 14's figures come from run 13's routed database (commit `32cfd27`) through the ECO stage of commit `a812452`; the later commit `56b0e28` changes only the ECO stage's release of locked cells, and commits after it only the documents and the picture target (`flow/picture.tcl`, `scripts/heatmap_summary.py`).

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
| `make eco` | the last stage, from `route/route.odb` to `final/final.odb`: scan chains mended where a domain's part ends on a synchronizer's first stage, branch clock buffers moved to their loads where the loads' slew is too slow, SRAMs far from their leaf buffer given a leaf buffer of their own beside the clock pin, core_clk port registers moved or delayed towards the mean arrival, then slew and timing repair on extracted parasitics (edited nets estimated from placement), with the changed nets and their abutting neighbours routed again (and again, with a failing pin's neighbourhood, should pin access fail) |
| `make signoff` | everything from a clean checkout to the views, then the whole `signoff run` (recorded in `runs/signoff.csv`), the clock, pointer-bus and SLVT reports, the scan shift simulation and the four-state check |
| `make backend-reports`, `make scan-shift` | the project's own checks on the routed database: clock insertion and skew, pointer-bus delay and spread, SLVT share, the shift-mode exception's proof (`scripts/shift_exceptions.tcl`), and the scan shift simulation |
| `make backend-reports-demo`, `make scan-shift-demo` | the same checks on a bad input, which must fail |
| `make picture` | the routed layout picture, and a picture of the estimated routing congestion (RUDY) with a summary of its bins |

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
