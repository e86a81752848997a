# Wear-EVM

Wear-EVM is the DPD-aware EVM analyzer of a massive-MIMO radio's front-end SoC. It takes the observation receiver's 983.04 MSPS feedback over four 64b/66b lanes at 8.11008 Gb/s, deskews the four recovered 122.88 MHz lane clocks into a 1,062.5 MHz core, pairs the feedback with the reference stream at a fixed latency, and produces the aligned sample pair for the DPD adaptation engine, the correlation sums of a memory-polynomial model, and linear and nonlinear error power for each of the 273 resource blocks of a 4,096-point OFDM symbol. It is one flat level, `wear_evm`, on ASAP7 with eight SRAMs, configured over a register ring.

![Routed layout, run 20c](runs/routed.png)

**Status: not signed off.** Release 1.0 is commit `b25d39f` (tag `v1.0`), and its figures come from run 20c: `make signoff` in a clean clone, first at commit `307a25f` from synthesis on (run 20a), then at `b25d39f` in the same clone, where every stage up to detailed routing found its inputs unchanged by content and was kept, and the two ECO rounds, the GDS, the views, the whole `signoff run` and the project's checks ran again (`runs/20_release.rst`). The whole `signoff run` on run 20c ends SIGNOFF PASS with 28 checks passed (the tool's lines in `runs/20_release.rst`, figures in `runs/signoff.csv`). Run 22, `make signoff` in a fresh clone of commit `63e626a` (the flow of `b25d39f`) with `build/` empty, rebuilt every database byte for byte from synthesis and gave the same sign-off result and the same figures. The block is not signed off, because the core clock tree misses the specification's skew limit of 80 ps (176.1 ps at the slow corner, with 348.7 ps of insertion against 350), which the project's own `scripts/clock_report.tcl` checks and the pending list carries. The hand-off views were written and read back, with two findings: the GDS has no layout for the SRAMs, which the kit does not ship, and the timing model carries no derate and only the late clock-to-output (`doc/integration.rst`).

## Targets and results

Figures are from run 20c (commit `b25d39f`) unless the row says otherwise, judged by its whole `signoff run` with extracted parasitics, and the project's own scripts on the same database. Slow corner means SS, 0.63 V, 100 C with 5% derates and the uncertainties of the specification, fast corner FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, slow corner | 0 ps | +2.4 ps (u_spectral.u_rb.step_index[3] into u_spectral.w_difference[17]) after the ECO's last round (run 20b, one ECO round: -3.0 ps at 1 endpoint; run 20a: -11.0 ps at 6) | whole `signoff run` |
| Hold, slow and fast corners | 0 ps | +27.4 ps slow, +3.0 ps fast in both modes (run 17e: shift -5.4 ps at 3 scan-input paths) | whole `signoff run` |
| Lane and ring clocks setup | 0 ps | +3,812 ps lanes, +3,116 ps ring | ECO stage, extracted |
| Die area (bounding box with pins) | at most 55,500 um2 | 55,451 um2, 292.14 x 189.81 um, fixed since RTL freeze | floorplan check |
| Placed cells (no tap, fill or decap) | about 60,500 at one column, the size plan of the specification (first estimate 50,000) | 60,552; 67,569 with the clock trees and hold buffers after the ECO | run 20 |
| Utilization at floorplan | 53% | 52.9% at the fixed outline | run 20 |
| SLVT share | at most 28% | 8.58% of 67,569 cells | `scripts/slvt_share.tcl` |
| Release-to-egress latency | 5 core cycles, constant | 5 at lane skews of 0, 1 and 2 blocks, after each reset alone and after all together, in the RTL and on the final netlist (`runs/latency.txt`) | whole `signoff run`, bench and gate-level runs |
| Batch cycles x columns | at most 4,096 | 3,528 x 1 | bench |
| Testbench, twelve runs | pass | pass, including `phase` (review case A1, and a lane reset swept over the release point with the phase unknown) and captures at both ends of the offset range (A4) | bench |
| Coverage, lines and branches | 90% | 99.1% and 98.9% | whole `signoff run` |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 90% (18 of 20); survivors 0, 21, 106 and 107 are listed under open items | whole `signoff run` |
| Clock insertion and skew, core_clk | 350 ps, 80 ps | 348.7 ps, 176.1 ps slow; 263.6 ps, 144.1 ps fast (skew missed; run 24, changed RTL, not adopted: 354.1 and 99.1 slow; run 17e: 361.8 and 188.8 slow) | extracted, `scripts/clock_report.tcl` |
| Clock insertion and skew, lane clocks | 350 ps, 80 ps | 149.9 ps, 43.6 ps at worst | extracted |
| Port registers against their clock's mean | within 30 ps (the sign-off command holds ASAP7 to 5% of the period, 47 ps) | core_clk: 0 of 260 over 47 ps, worst 18.4 ps (u_reference.written_snapshot[5]); lanes and ring pass (run 17e: 3 over, worst +70.6 ps) | whole `signoff run` |
| Clock-pin slew at the typical corner, data slew | 60 ps, 320 ps | 48.9 ps, 284.9 ps at worst | whole `signoff run` |
| Pointer-bus delay and spread | 900 ps, 200 ps | 200.6 ps (read_pointer3), 59.0 ps (write_pointer0) at worst, slow corner (`runs/pointer_spread.txt`) | extracted, `scripts/pointer_spread.tcl` |
| Global-route overflow | 0 | 0 (14.01% of the resources used, 638,527 um of wire) | run 20 |
| Scan shift, 16 chains | pass | pass (`scan shift: 16 chains passed, 0 failed (211 s)`) | `scripts/scan_shift.py` |
| Four-state reset check | no unknown control output | pass | `make four-state` |
| Detailed routing, DRC, LVS, antennas | clean | detailed route 24 min, 0 markers; both ECO rounds 0 markers; sign-off routing, DRC and LVS pass; the kit has no antenna rules (N/A) | run 20 |
| Static IR drop | 3% per rail | 0.99% (6.9 mV) on VDD and 0.93% on VSS at worst, at 64.0 mW of workload power (SRAM powers of the specification; an estimate) | whole `signoff run` |

## What is closed and what is open

Closed:

- specification, interface, integration notes and review table in `doc/`, with the review of the changed architecture (cases A1 to A5) and the size plan from measured unit counts;
- bit-exact reference model and the scenarios it writes (`model/`, `tests/cases/`);
- RTL of every unit at full size, with one clock gate per gated group and the reference phase rule, and a self-checking testbench of twelve runs;
- constraints for `func` and `shift` (`constraints/`);
- ORFS synthesis that keeps every flop's RTL name, and the team's floorplan (fixed outline), pin, power-grid, tap, scan, placement, clock-tree, global-route, detailed-route, two-round ECO, GDS and view stages (`flow/`);
- every check of the sign-off command (SIGNOFF PASS on run 20c): crossings (chain ends on lane buffer words), port registers within 18.4 ps of the core clock's mean (chain ends behind no gate), hold in both modes at every corner (the flow times the scan inputs as shift mode does), routing with no marker, and setup after the ECO's last round;
- the hand-off views and their checks (`make views`, `make views-check`) on run 20c, with the findings below;
- the project's own checks other than the core clock tree: pointer-bus delay and spread, SLVT share, the shift-mode exception's proof, the scan shift simulation and the four-state reset check;
- both measurements of the hand-off: the pointer spread report (`runs/pointer_spread.txt`) and the release latency at every lane skew and reset, in the RTL and on the final netlist (`runs/latency.txt`).

Open:

- the core clock tree's skew, in `signoff/pending`: 176.1 ps at the slow corner against 80. The registers on the register taps arrive at about 220 to 270 ps, those behind gates with leaf trees of their own at about 280 to 335 ps, and a few behind gates that drive them directly near 187 ps. Eight attempts are recorded there; insertion meets its limit at 348.7 ps. The figure counts the latest sink's late arrival against the earliest sink's early arrival, so the derates alone take about 50 ps of the 80. `make clock-whatif` showed that on run 20c only three register groups of the spectral unit need the tree's skew (the rb unit's bank parity and step index, the transform's word select: 19 endpoints). Run 24 (`runs/23_skew_paths.rst`) changed the RTL at those three, took it through the whole flow and padded the tree in both ECO rounds: no path needs the skew any more, and the skew came to 99.1 ps, but the clock stage gave the spectral unit's main gate one level more than before and the insertion rose to 354.1 ps, so the change was taken out again (kept in commit `fdb1e6c`). What remains is the tree: that gate's depth in the clock stage, and the sinks that two rounds of pads leave below 290 ps;
- the timing model is optimistic against the routed block by up to 30.6 ps of setup and 26.9 ps of clock-to-output at the slow corner (no derate in its check arcs, and one late clock-to-output table that a timer also uses for hold); the SoC must add the margins given in `doc/integration.rst` or time the block flat;
- the GDS holds no layout for the fakeram cells, which the kit does not ship; the sign-off command's DRC and LVS take them as their LEF abstracts;
- the ECO stage's setup repair runs without rebuffering, because rebuffering on this database stopped with RSZ-0074 or crashed, and each round's changed nets come out 11 to 18 ps slower once routed than repair's estimate, which the first round's 15 ps margin and the second round cover;
- `make views-check`, which `make signoff` does not include, was run by hand on run 20c's views;
- four mutants survive (0, 21, 106 and 107). By reading the RTL, none changes an output under inputs that the specification allows: 0 inverts a bit of a column index an even number of times between its uses, 21 leaves a lane's arm synchronizer unreset for two cycles in which nothing reads it, 106 reloads the paired reference sample in cycles in which no unit reads it, and 107 matches a start that never comes outside the idle state. The command's proofs timed out on them, so this is not proved.

Not signed off: only a whole `signoff run` that ends in SIGNOFF PASS, with the project's own checks passing, signs the block off. `signoff run --release` was not run, since the core clock tree's skew is open.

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
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, Liberty at the slow and the fast corner (each written in a session of its own), netlist, SPEF at each corner, the SDC of both modes and the pin table |
| `make views-check`, `make views-check-demo` | the views read back in OpenROAD, OpenSTA and KLayout, and the model compared with the routed block; and the same checks on bad inputs, which must fail |
| `make eco`, `make eco-last` | the ECO stage in two rounds on the routed database, the first from `route/route.odb` to `eco/eco.odb`, the last from there to `final/final.odb`: scan chains mended where a domain's part ends on a synchronizer's first stage, branch clock buffers moved to their loads where the loads' slew is too slow, SRAMs far from their leaf buffer given a leaf buffer of their own beside the clock pin, core_clk port registers moved or delayed towards the mean arrival, then slew and timing repair on extracted parasitics (edited nets estimated from placement; scan flops may take stronger drives; 15 ps of setup in hand in the first round, 5 ps in the last), with the changed nets and their abutting neighbours routed again |
| `make signoff` | everything from a clean checkout to the views, then the whole `signoff run` (recorded in `runs/signoff.csv`), the clock, pointer-bus and SLVT reports, the scan shift simulation and the four-state check |
| `make backend-reports`, `make scan-shift` | the project's own checks on the routed database: clock insertion and skew, pointer-bus delay and spread, SLVT share, the shift-mode exception's proof (`scripts/shift_exceptions.tcl`), and the scan shift simulation |
| `make backend-reports-demo`, `make scan-shift-demo` | the same checks on a bad input, which must fail |
| `make clock-sinks` | every core clock sink of the final database with its arrival at both corners, the setup slack of the paths that start there and its clock path (`build/flow/reports/clock_sinks.txt`), summed by the structure above it |
| `make clock-whatif` | setup at the slow corner on the final database with every core clock sink moved up to within the skew limit of the latest one, as perfect pads would move it: the endpoints that would fail and their startpoints (`build/flow/reports/clock_whatif.txt`) |
| `make latency-record` | the release latency lines of the last whole `signoff run` (bench and final-netlist runs) into `runs/latency.txt` |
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
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, report excerpts and the layout pictures |
