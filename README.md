# Wear-EVM

Wear-EVM is the DPD-aware EVM analyzer of a massive-MIMO radio's front-end SoC. It takes the observation receiver's 983.04 MSPS feedback over four 64b/66b lanes at 8.11008 Gb/s, deskews the four recovered 122.88 MHz lane clocks into a 1,062.5 MHz core, pairs the feedback with the reference stream at a fixed latency, and produces the aligned sample pair for the DPD adaptation engine, the correlation sums of a memory-polynomial model, and linear and nonlinear error power for each of the 273 resource blocks of a 4,096-point OFDM symbol. It is one flat level, `wear_evm`, on ASAP7 with eight SRAMs, configured over a register ring.

![Routed layout, run 27](runs/routed.png)

**Status: not signed off at any commit that rebuilds it.** Release 1.1 is commit `2c55bb3`, and its database was signed off by run 27: SIGNOFF PASS with 28 checks passed in its whole `signoff run`, every check of the project's own on the specification's targets passing on the same database, and `signoff run --release` ending `SIGNOFF PASS wear_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (the record of run 27 compared, 33 of 33 figures within bounds). That commit does not rebuild that database. Run 27 was not a fresh-clone run: it kept the stages of run 26 (a fresh clone of `fab60e6`, which missed setup by 6.0 ps and shift-mode hold by 5.7 ps) up to the ECO's last round by content key, with that round's output moved by hand to its new path, `eco_last/`. Run 28, a fresh clone of `2c55bb3` with `build/` empty on another machine, ran every stage through the ECO's last round (the clock stage gave 158 gates and 24 copies, as in run 26). That round swapped the pins of one cell and estimated +15.5 ps of setup, but its database reads -7.2 ps on extracted parasitics at `u_spectral.d_sum[20]` (run 26: -6.0 ps at the same endpoint) and -5.6 ps of hold at the fast corner once the core inputs are held as the shift mode holds them. The last ECO stage then stopped after 20 sizing moves with `[ERROR RSZ-0074] Failed to build tree from global routes` on net `_011395_`, so `make signoff` ended after 170 minutes with no GDS, no views and no sign-off run. The kit ships no layout for its SRAMs, so the GDS holds them as empty cells and the views check fails on that alone. Release 1.0 (commit `b25d39f`, run 20c) was not signed off; the releases are listed in `runs/releases.rst`.

## Targets and results

Figures are from run 27 (the flow of commit `1d58505`, which `2c55bb3` leaves unchanged), whose database release 1.1's commit does not rebuild, unless the row says otherwise, judged by its whole `signoff run` with extracted parasitics, and the project's own scripts on the same database. Slow corner means SS, 0.63 V, 100 C with 5% derates and the uncertainties of the specification, fast corner FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, slow corner | 0 ps | +8.8 ps (u_spectral.u_fft.lower_select[3] into u_spectral.d_sum[20]); run 26 before the last ECO stage: -6.0 ps at 1 endpoint | whole `signoff run` |
| Hold, slow and fast corners | 0 ps | +27.0 ps slow, +5.3 ps fast, in both modes (run 26: shift mode -5.7 ps at 1 endpoint from `ref_valid`) | whole `signoff run` |
| Lane and ring clocks setup | 0 ps | +3,801 ps lanes, +3,144 ps ring | ECO stage, extracted |
| Die area (bounding box with pins) | at most 55,500 um2 | 55,451 um2, 292.14 x 189.81 um, fixed since RTL freeze | floorplan check |
| Placed cells (no tap, fill or decap) | about 60,500 at one column, the size plan of the specification (first estimate 50,000) | 66,272 with the clock trees and hold buffers after the ECO; 60,599 synthesised | whole `signoff run` |
| Utilization at floorplan | 53% | 52.9% at the fixed outline | floorplan check |
| SLVT share | at most 28% | 9.97% of 66,272 cells | `scripts/slvt_share.tcl` |
| Release-to-egress latency | 5 core cycles, constant | 5 at lane skews of 0, 1 and 2 blocks, after each reset alone and after all together, in the RTL and on the final netlist (`runs/latency.txt`) | whole `signoff run`, bench and gate-level runs |
| Batch cycles x columns | at most 4,096 | 3,528 x 1 | bench |
| Testbench, twelve runs | pass | pass | bench |
| Coverage, lines and branches | 90% | 99.1% and 98.8% | whole `signoff run` |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 85% (17 of 20); survivors 0, 21, 96, 107 and 108 are listed under open items | whole `signoff run` |
| Clock insertion and skew, core_clk | 350 ps, 80 ps | 316.8 ps; skew within one view 71.5 ps slow (late arrivals), 44.5 ps fast (early arrivals); across views, not judged: 105.2 ps and 75.8 ps (release 1.0: 348.7 ps, 147.8 ps in view, 176.1 ps across) | extracted, `scripts/clock_report.tcl` |
| Clock insertion and skew, lane clocks | 350 ps, 80 ps | 150.5 ps, 16.6 ps in view at worst | extracted, `scripts/clock_report.tcl` |
| Port registers against their clock's mean | within 30 ps (the sign-off command holds ASAP7 to 5% of the period, 47 ps) | core_clk: 0 of 257 over, worst 26.0 ps (u_reference.input_data[21]); lanes and ring within 10.2 ps | whole `signoff run` |
| Clock-pin slew at the typical corner, data slew | 60 ps, 320 ps | 50.0 ps, 285.7 ps at worst | whole `signoff run` |
| Pointer-bus delay and spread | 900 ps, 200 ps | 189.4 ps and 49.5 ps at worst (read_pointer1), slow corner (`runs/pointer_spread.txt`) | extracted, `scripts/pointer_spread.tcl` |
| Global-route overflow | 0 | 0 (13.98% of the resources used) | run 26 |
| Scan shift, 16 chains | pass | pass (`scan shift: 16 chains passed, 0 failed (175 s)`) | `scripts/scan_shift.py` |
| Four-state reset check | no unknown control output | pass (`four-state reset check: 1 passed, 0 failed`) | `make four-state` |
| Detailed routing, DRC, LVS, antennas | clean | detailed route 18 min, 0 markers; every ECO round 0 markers; sign-off routing, DRC and LVS pass; the kit has no antenna rules (N/A) | run 26, run 27 |
| Static IR drop | 3% per rail | 0.96% (6.7 mV) at worst, at 63.5 mW of workload power, an estimate and pessimistic: the sign-off command adds the specification's SRAM powers (25 mW) to each SRAM's own Liberty power (3.0 mW an instance), so the analysis carries 48.9 mW of SRAM power | whole `signoff run` |
| Timing model against the routed block | at most 2 ps optimistic, 15 ps pessimistic | at most 1.0 ps optimistic and 0.8 ps pessimistic at either corner (release 1.0: up to 30.6 ps optimistic) | `make views-check` |

## What is closed and what is open

Closed:

- specification, interface, integration notes and review table in `doc/`, with the reviews of the changed architecture (cases A1 to A5) and of the clock tree change of release 1.1 (cases K1 to K7);
- bit-exact reference model and the scenarios it writes (`model/`, `tests/cases/`);
- RTL of every unit at full size, and a self-checking testbench of twelve runs; release 1.1 carries the RTL change of run 24 at the three register groups whose paths needed the core tree's skew (the RB unit's step and bank parity, the transform's data differences), so that no path of the core clock needs it;
- constraints for `func` and `shift` (`constraints/`);
- ORFS synthesis that keeps every flop's RTL name, and the team's floorplan (fixed outline), pin, power-grid, tap, scan, placement, clock-tree, global-route, detailed-route, three-stage ECO, GDS and view stages (`flow/`);
- the core clock tree: skew is judged within one timing view as the specification now defines it; the clock stage copies gates by region with no copy over 400 registers, groups gates on taps by leaf depth and gives each column a feed, so no gate's tree lands after the register taps; the ECO's pads only mend the early residue (9 pads in run 26, against 1,275 in run 24);
- every check of the sign-off command (SIGNOFF PASS on run 27, and on `--release`) and every check of the project's own on the specification's targets;
- the timing model: a late and an early Liberty library at each corner with the functional derates in their check and output arcs; its comparison with the routed block passes at both corners;
- the hand-off views and their checks (`make views`, `make views-check`, now part of `make signoff`), with the finding below; `make views-check-demo` was run once on run 26's views;
- both measurements of the hand-off: the pointer spread report (`runs/pointer_spread.txt`) and the release latency at every lane skew and reset, in the RTL and on the final netlist (`runs/latency.txt`).

Open:

- the GDS holds no layout for the fakeram cells, which the kit does not ship, so `make views-check` fails on its GDS check and `make signoff` ends with that error; the sign-off command's DRC and LVS take the SRAMs as their LEF abstracts;
- release 1.1's commit does not rebuild its signed-off database: run 28, a fresh clone of it on another machine, read -7.2 ps of setup and -5.6 ps of fast-corner hold on extracted parasitics after the ECO's last round, and its last ECO stage stopped with RSZ-0074;
- the design aim of 65 ps of skew at the slow corner is missed by 6.5 ps (71.5 ps, against the limit of 80 ps); hold at the fast corner passes by 5.3 ps;
- the ECO's first two rounds do not route again the nets of a cell whose input pins they swap, which gave run 26's -6.0 ps; the last stage does not swap pins, and the first two were not changed in this release;
- five mutants survive (0, 21, 96, 107 and 108). By reading the RTL, none changes an output under inputs that the specification allows: 0 inverts a bit of a column index an even number of times between its uses, 21 leaves a lane's arm synchronizer unreset for two cycles in which nothing reads it, 96 suppresses a clear of the RB unit's step index in a state where the index is already zero (it is zero in every state but the sweep, which is left only on its last step), 107 reloads the paired reference sample in cycles in which no unit reads it, and 108 reloads the RB unit's issue bin in the idle state, where nothing reads it and which is left only on a start that loads it anyway. The command's proofs timed out on them, so this is not proved by the sign-off command.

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
| `make eco`, `make eco-last` | the ECO stage on the routed database: a first round from `route/route.odb` to `eco/eco.odb` and a last round from there to `final/final.odb` (scan chains mended where a domain's part ends on a synchronizer's first stage, slow clock branches moved to their loads, SRAMs given leaf buffers of their own, early core clock branches padded to within 40 ps of the latest sink, core_clk port registers moved or delayed towards the mean arrival, then slew and timing repair on extracted parasitics with the core inputs also held as shift mode holds them, by sizing, pin swaps and cloning with 15 ps and 10 ps of setup and 5 ps of hold in hand); every net of a cell whose place, master, orientation or pin-to-net map changed, and of its abutting neighbours, is routed again; each round prints its estimate against its extracted parasitics, and the last repeats sizing and hold repair on its own extraction until 8 ps of setup and 3 ps of hold stand |
| `make views` | the hand-off views in `build/flow/views/`: GDS, LEF, a late and an early Liberty library at the slow and the fast corner (each corner in a session of its own), netlist, SPEF at each corner, the SDC of both modes and the pin table |
| `make views-check`, `make views-check-demo` | the views read back in OpenROAD, OpenSTA and KLayout, and the model compared with the routed block; and the same checks on bad inputs, which must fail |
| `make signoff` | everything from a clean checkout to the views, then the whole `signoff run` (recorded in `runs/signoff.csv`), the clock, pointer-bus and SLVT reports and the shift exception's proof, the views read back, the scan shift simulation and the four-state check |
| `make backend-reports`, `make scan-shift` | the project's own checks on the routed database: clock insertion and skew, pointer-bus delay and spread, SLVT share, the shift-mode exception's proof (`scripts/shift_exceptions.tcl`), and the scan shift simulation |
| `make backend-reports-demo`, `make scan-shift-demo` | the same checks on a bad input, which must fail |
| `make clock-sinks` | every core clock sink of the final database with its arrival at both corners, the setup slack of the paths that start there and its clock path (`build/flow/reports/clock_sinks.txt`), summed by the structure above it |
| `make clock-whatif` | setup at the slow corner on the final database with every core clock sink moved up to within the skew limit of the latest one: the endpoints that would fail and their startpoints |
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
| `tests/four_state/`, `tests/scan_shift/`, `tests/shift_exceptions/` | the four-state reset bench and the bad inputs of the project's own checks |
| `constraints/` | SDC of each mode |
| `flow/` | synthesis settings and the team's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records, release table, report excerpts and the layout pictures |
