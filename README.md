# Wear-EVM

Wear-EVM is the DPD-aware EVM analyzer of a massive-MIMO radio's front-end SoC. It takes the observation receiver's 983.04 MSPS feedback over four 64b/66b lanes at 8.11008 Gb/s, deskews the four recovered 122.88 MHz lane clocks into a 1,062.5 MHz core, pairs the feedback with the reference stream at a fixed latency, and produces the aligned sample pair for the DPD adaptation engine, the correlation sums of a memory-polynomial model, and linear and nonlinear error power for each of the 273 resource blocks of a 4,096-point OFDM symbol. It is one flat level, `wear_evm`, on ASAP7 with eight SRAMs, configured over a register ring.

![Routed layout, run 30](runs/routed.png)

**Status: signed off at release 1.2, with the GDS lacking the SRAM layouts.** Release 1.2 is commit `fb8bbab`. Its run, run 30, is `make signoff` in a fresh clone of that commit with `build/` empty, end to end, with no stage kept from another run, moved or rerun by hand. Its whole `signoff run` ends SIGNOFF PASS with 28 checks passed, and every check of the project's own on the specification's targets passes on the same database: the core clock tree meets 350 ps of insertion and 80 ps of skew (316.9 ps and 71.7 ps at the slow corner), the lane trees and the pointer buses meet theirs, and the shift exception's proof, the scan shift through all 16 chains, the four-state check and the SLVT share pass. The kit ships no layout for its SRAMs, so the GDS holds them as empty cells, the views check fails on that alone, and `make signoff` ends with its error. `signoff run --release` on the same database ends `SIGNOFF PASS wear_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults` (the record of run 30 compared, 33 of 33 figures within bounds). Release 1.1 (commit `2c55bb3`) has a signed-off database, from run 27, that its commit does not rebuild (run 28), and release 1.0 (commit `b25d39f`, run 20c) was not signed off; the releases are listed in `runs/releases.rst`.

The flow repeats closely but not to the byte. Run 22 repeated run 20c byte for byte on one machine at 8 threads. Run 30, on the machine of run 26 with the same inputs and thread count, matched run 26 byte for byte through scan insertion, but the clock stage's last legalization differed by 0.2 um of wire length, and every later stage differed with it. Between machines the same inputs read -6.0 ps (run 26) and -7.2 ps (run 28) at one endpoint after the ECO's last round. That round therefore repairs again on its own extraction until 8 ps of setup and 3 ps of hold stand, and run 30 ended at 9.8 ps and 5.3 ps (`runs/29_eco_rebuild.rst`).

## Targets and results

Figures are from run 30 (release 1.2, commit `fb8bbab`) unless the row says otherwise, judged by its whole `signoff run` with extracted parasitics, and the project's own scripts on the same database. Slow corner means SS, 0.63 V, 100 C with 5% derates and the uncertainties of the specification, fast corner FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, slow corner | 0 ps | +9.8 ps (u_spectral.read_word[61] into u_spectral.d_sum[20]); the ECO's last round aims at 10 ps | whole `signoff run` |
| Hold, slow and fast corners | 0 ps | +26.6 ps slow, +5.3 ps fast, in both modes; the ECO's last round aims at 5 ps | whole `signoff run` |
| Lane and ring clocks setup | 0 ps | +3,801 ps lanes, +3,144 ps ring | ECO stage, extracted |
| Die area (bounding box with pins) | at most 55,500 um2 | 55,451 um2, 292.14 x 189.81 um, fixed since RTL freeze | floorplan check |
| Placed cells (no tap, fill or decap) | about 60,500 at one column, the size plan of the specification (first estimate 50,000) | 66,272 with the clock trees and hold buffers after the ECO; 60,599 synthesised | whole `signoff run` |
| Utilization at floorplan | 53% | 52.9% at the fixed outline | floorplan check |
| SLVT share | at most 28% | 9.96% of 66,272 cells | `scripts/slvt_share.tcl` |
| Release-to-egress latency | 5 core cycles, constant | 5 at lane skews of 0, 1 and 2 blocks, after each reset alone and after all together, in the RTL and on the final netlist (`runs/latency.txt`) | whole `signoff run`, bench and gate-level runs |
| Batch cycles x columns | at most 4,096 | 3,528 x 1 | bench |
| Testbench, twelve runs | pass | pass | bench |
| Coverage, lines and branches | 90% | 99.1% and 98.8% | whole `signoff run` |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 85% (17 of 20); survivors 0, 21, 96, 107 and 108 are listed under open items | whole `signoff run` |
| Clock insertion and skew, core_clk | 350 ps, 80 ps | 316.9 ps; skew within one view 71.7 ps slow (late arrivals), 44.8 ps fast (early arrivals); across views, not judged: 105.3 ps and 76.0 ps (release 1.0: 348.7 ps, 147.8 ps in view, 176.1 ps across) | extracted, `scripts/clock_report.tcl` |
| Clock insertion and skew, lane clocks | 350 ps, 80 ps | 150.3 ps, 16.2 ps in view at worst | extracted, `scripts/clock_report.tcl` |
| Port registers against their clock's mean | within 30 ps (the sign-off command holds ASAP7 to 5% of the period, 47 ps) | core_clk: 0 of 257 over, worst 26.6 ps (u_reference.input_data[21]); lanes and ring within 9.9 ps | whole `signoff run` |
| Clock-pin slew at the typical corner, data slew | 60 ps, 320 ps | 47.8 ps, 289 ps at worst | whole `signoff run` |
| Pointer-bus delay and spread | 900 ps, 200 ps | 180.5 ps (read_pointer2) and 40.8 ps (read_pointer0) at worst, slow corner (`runs/pointer_spread.txt`) | extracted, `scripts/pointer_spread.tcl` |
| Global-route overflow | 0 | 0 (13.98% of the resources used) | run 30 |
| Scan shift, 16 chains | pass | pass (`scan shift: 16 chains passed, 0 failed (170 s)`) | `scripts/scan_shift.py` |
| Four-state reset check | no unknown control output | pass (`four-state reset check: 1 passed, 0 failed`) | `make four-state` |
| Detailed routing, DRC, LVS, antennas | clean | detailed route 17.9 min, 0 markers; every ECO round and closing pass 0 markers; sign-off routing, DRC and LVS pass; the kit has no antenna rules (N/A) | run 30 |
| Static IR drop | 3% per rail | 0.96% (6.7 mV) at worst, at 63.5 mW of workload power, an estimate and pessimistic: the sign-off command adds the specification's SRAM powers (25 mW) to each SRAM's own Liberty power (3.0 mW an instance), so the analysis carries 48.9 mW of SRAM power | whole `signoff run` |
| Timing model against the routed block | at most 2 ps optimistic, 15 ps pessimistic | at most 1.0 ps optimistic and 0.8 ps pessimistic at either corner (release 1.0: up to 30.6 ps optimistic) | `make views-check` |

## What is closed and what is open

Closed:

- specification, interface, integration notes and review table in `doc/`, with the reviews of the changed architecture (cases A1 to A5) and of the clock tree change of release 1.1 (cases K1 to K7);
- bit-exact reference model and the scenarios it writes (`model/`, `tests/cases/`);
- RTL of every unit at full size, and a self-checking testbench of twelve runs; release 1.1 carries the RTL change of run 24 at the three register groups whose paths needed the core tree's skew (the RB unit's step and bank parity, the transform's data differences), so that no path of the core clock needs it;
- constraints for `func` and `shift` (`constraints/`);
- ORFS synthesis that keeps every flop's RTL name, and the team's floorplan (fixed outline), pin, power-grid, tap, scan, placement, clock-tree, global-route, detailed-route, two-round ECO, GDS and view stages (`flow/`);
- the core clock tree: skew is judged within one timing view as the specification now defines it; the clock stage copies gates by region with no copy over 400 registers, groups gates on taps by leaf depth and gives each column a feed, so no gate's tree lands after the register taps; the ECO's pads only mend the early residue (9 pads in run 26, against 1,275 in run 24);
- the ECO rebuilt from its own checkout: every net of a cell whose pin-to-net map changed is routed again, no buffer is removed on the routed database (the RSZ-0074 stop of run 28), the core inputs' shift-mode hold is part of the rounds' hold repair, each round prints its estimate against its extraction, and the last round repairs again on its extraction until 8 ps of setup and 3 ps of hold stand;
- every check of the sign-off command (SIGNOFF PASS on run 30, a fresh clone of release 1.2's commit) and every check of the project's own on the specification's targets;
- the timing model: a late and an early Liberty library at each corner with the functional derates in their check and output arcs; its comparison with the routed block passes at both corners;
- the hand-off views and their checks (`make views`, `make views-check`, now part of `make signoff`), with the finding below; `make views-check-demo` was run on run 30's views, and each check failed on its bad input;
- both measurements of the hand-off: the pointer spread report (`runs/pointer_spread.txt`) and the release latency at every lane skew and reset, in the RTL and on the final netlist (`runs/latency.txt`).

Open:

- the GDS holds no layout for the fakeram cells, which the kit does not ship, so `make views-check` fails on its GDS check and `make signoff` ends with that error; the sign-off command's DRC and LVS take the SRAMs as their LEF abstracts;
- the design aim of 65 ps of skew at the slow corner is missed by 6.7 ps (71.7 ps, against the limit of 80 ps); hold at the fast corner passes by 5.3 ps and setup by 9.8 ps, so a rebuild keeps a margin of a few picoseconds only;
- the ECO rounds' estimate misses one endpoint, `u_spectral.d_sum[20]`, by 16 to 25 ps in every round before the closing passes (runs 29 and 30: it reads over 30 ps of slack in the estimate, and 2.6 to 5.4 ps after the first round and -5.7 or -7.7 ps after the last once extracted); why was not traced, and the last round's closing passes mend it on the extraction;
- the flow is not byte-repeatable on one machine: run 30's clock stage legalized 0.2 um of wire differently from run 26's on the same inputs;
- the RSZ-0074 stop is avoided, not removed: the ECO removes no buffer, but the global router's routes of a read-back routed database can still miss a pin (net `_011395_`), and `repair_design` in the first round builds trees from them as well (it stopped on none in runs 26 to 30);
- the ECO's comparison cannot read the paths of a few endpoints held from a register's clock pin (`u_reference.input_data`), and says so in the log with an STA-2204 line each;
- `flow/eco.tcl` repeats six lines of its round in its closing pass (route, fill, extract, summary), and two blocks that repin the extracted parasitics to pads, as `duplicates` reports;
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
