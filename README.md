# Wear-EVM

Wear-EVM is the DPD-aware EVM analyzer of a massive-MIMO radio's front-end SoC. It takes the observation receiver's 983.04 MSPS feedback over four 64b/66b lanes at 8.11008 Gb/s, deskews the four recovered 122.88 MHz lane clocks into a 1,062.5 MHz core, pairs the feedback with the reference stream at a fixed latency, and produces the aligned sample pair for the DPD adaptation engine, the correlation sums of a memory-polynomial model, and linear and nonlinear error power for each of the 273 resource blocks of a 4,096-point OFDM symbol. It is one flat level, `wear_evm`, on ASAP7 with eight SRAMs, configured over a register ring.

![Routed layout, run 33](runs/routed.png)

**Status: signed off at release 1.2.2. The GDS lacks the SRAM layouts, which the kit does not ship.** Release 1.2.2 is commit `724d467`. It carries release 1.2.1's mends of four faults that simulation at the ports found in release 1.2's RTL (a later strobe off the grid, a torn cadence step, lock lost before alignment, the RB unit's time) and the SRAM models' check derate, with three changes made after release 1.2.1's run. The RB unit's four bank-parity copies are a packed vector, so that the sign-off command's comparison of the final netlist with the RTL pairs each copy with its own flop. As an unpacked array they had different names in synthesis and in that comparison, which read 79 registers as differing and failed release 1.2.1. The ECO now judges the core inputs' shift-mode hold from as early as its reference register lies from the mean of all registers, and it puts no clock pad in front of an SRAM's clock pin. The block was laid out anew from synthesis in run 33, `make signoff` in this checkout (`runs/33_rtl_names.rst`). Its last ECO round was stopped once, on the SRAM pads, and the same command then went on from the first ECO round with the earlier stages kept by their content keys, so run 33 is not a fresh clone of the release commit. The whole `signoff run` inside `make signoff` failed only because `signoff/pending` still listed the two `rtl` items of release 1.2.1, under which nothing failed any more. With the list emptied, a second whole `signoff run` of the same build ended SIGNOFF PASS with 28 checks passed. Setup passes by 15.7 ps, and hold by 5.0 ps at the fast corner in both modes. `signoff run --release` on the same build also ended SIGNOFF PASS, with 29 checks passed and 33 of 33 recorded figures within their bounds. The kit ships no layout for its SRAMs, so the GDS holds them as empty cells, the views check fails on that alone, and `make signoff` ends with its error. The releases are listed in `runs/releases.rst`.

None of release 1.2's ECO scripts or patches was particular to its layout, so none stands aside from the build. The flow repeats closely but not to the byte: run 30 matched run 26 byte for byte through scan insertion on one machine and then differed from the clock stage's last legalization on, and the same inputs read -6.0 ps and -7.2 ps at one endpoint on two machines (`runs/29_eco_rebuild.rst`). The ECO's last round therefore repairs again on its own extraction until 8 ps of setup and 3 ps of hold stand. It did so once in run 33.

## Targets and results

Figures are from run 33 (release 1.2.2, commit `724d467`) unless the row says otherwise, judged by its second whole `signoff run` with extracted parasitics, and the project's own scripts on the same database. Slow corner means SS, 0.63 V, 100 C with 5% derates and the uncertainties of the specification, fast corner FF.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, slow corner | 0 ps | +15.7 ps; the ECO's last round aims at 10 ps | whole `signoff run` |
| Hold, slow and fast corners | 0 ps | +24.1 ps slow and +5.0 ps fast in both modes (release 1.2.1: +0.05 ps fast in shift mode at `ref_valid`) | whole `signoff run` |
| Lane and ring clocks setup | 0 ps | +3,790.3 ps lanes at worst, ring met | ECO stage, extracted |
| Die area (bounding box with pins) | at most 55,500 um2 | 55,451 um2, 292.14 x 189.81 um, fixed since RTL freeze | floorplan check |
| Placed cells (no tap, fill or decap) | about 65,500 at one column, the size plan of the specification (first estimate 50,000) | 72,226 with the clock trees and hold buffers after the ECO; 65,478 at placement; 66,616 synthesised | whole `signoff run` |
| Utilization at floorplan | 53% (the check allows 2 points) | 54.6% at the fixed outline | floorplan check |
| SLVT share | at most 28% | 9.35% of 72,226 cells | `scripts/slvt_share.tcl` |
| Release-to-egress latency | 5 core cycles, constant | 5 at lane skews of 0, 1 and 2 blocks, after each reset alone and after all together, in the RTL and on the final netlist (`runs/latency.txt`) | whole `signoff run`, bench and gate-level runs |
| Batch cycles x columns | at most 4,096 | 3,528 x 1 | bench |
| RB unit, transform's end to the last result | a symbol, about 37,900 core cycles | 24,959 to 24,962 in the scenario runs, 55 a result | bench |
| Testbench, twelve runs | pass | pass | bench |
| Coverage, lines and branches | 90% | 99.2% and 98.7% | whole `signoff run` |
| Mutants | 85% of all, 70% of control | 93.3% (28 of 30) and 90% (18 of 20); survivors 0, 23, 104 and 107 are listed under open items | whole `signoff run` |
| Clock insertion and skew, core_clk | 350 ps, 80 ps | 332.9 ps; skew within one view 70.4 ps slow (late arrivals), 55.0 ps fast (early arrivals); across views, not judged: 106.2 ps and 90.5 ps (release 1.0: 348.7 ps, 147.8 ps in view, 176.1 ps across) | extracted, `scripts/clock_report.tcl` |
| Clock insertion and skew, lane clocks | 350 ps, 80 ps | 166.1 ps, 13.0 ps in view at worst | extracted, `scripts/clock_report.tcl` |
| Port registers against their clock's mean | within 30 ps (the sign-off command holds ASAP7 to 5% of the period, 47 ps) | core_clk: 0 of 256 over, worst 19.4 ps fast (u_spectral.rb_start) and 18.9 ps slow (u_reference.input_valid); lanes and ring within 9.5 ps | whole `signoff run` |
| Clock-pin slew at the typical corner, data slew | 60 ps, 320 ps | 54.5 ps at worst; data slew within the limit (electrical check passes) | whole `signoff run` |
| Pointer-bus delay and spread | 900 ps, 200 ps | 193.9 ps and 53.3 ps (read_pointer1) at worst, slow corner (`runs/pointer_spread.txt`) | extracted, `scripts/pointer_spread.tcl` |
| Global-route overflow | 0 | 0 (14.59% of the resources used) | run 33 |
| Scan shift, 16 chains | pass | pass (`scan shift: 16 chains passed, 0 failed (344 s)`) | `scripts/scan_shift.py` |
| Four-state reset check | no unknown control output | pass (`four-state reset check: 1 passed, 0 failed`) | `make four-state` |
| Detailed routing, DRC, LVS, antennas | clean | detailed route 31.4 min, 0 markers; both ECO rounds and the closing pass 0 markers; sign-off routing, DRC and LVS pass; the kit has no antenna rules (N/A) | run 33 |
| Static IR drop | 3% per rail | 0.98% (6.9 mV) at worst, at 63.8 mW of workload power, an estimate and pessimistic: the sign-off command adds the specification's SRAM powers (25 mW) to each SRAM's own Liberty power (3.0 mW an instance), so the analysis carries 48.9 mW of SRAM power | whole `signoff run` |
| Timing model against the routed block | at most 2 ps optimistic, 15 ps pessimistic | at most 1.0 ps optimistic and 0.7 ps pessimistic at either corner (release 1.0: up to 30.6 ps optimistic) | `make views-check` |

## What is closed and what is open

Closed:

- specification, interface, integration notes and review table in `doc/`, with the reviews of the changed architecture (cases A1 to A5) and of the clock tree change of release 1.1 (cases K1 to K7);
- bit-exact reference model and the scenarios it writes (`model/`, `tests/cases/`);
- RTL of every unit at full size, and a self-checking testbench of twelve runs; release 1.1 carries the RTL change of run 24 at the three register groups whose paths needed the core tree's skew (the RB unit's step and bank parity, the transform's data differences), so that no path of the core clock needs it;
- constraints for `func` and `shift` (`constraints/`), with the SRAM models' delays and setup and hold checks derated by 10%;
- the four faults of release 1.2's RTL found at the ports (later-strobe phase checks, the cadence registers' torn step, lock lost before alignment, the RB unit's time, now about 25,000 core cycles from the transform's end to the last result against a symbol of about 37,900), each with a testbench check that failed on the RTL before its mend;
- ORFS synthesis that keeps every flop's RTL name, and the team's floorplan (fixed outline), pin, power-grid, tap, scan, placement, clock-tree, global-route, detailed-route, two-round ECO, GDS and view stages (`flow/`);
- the core clock tree: skew is judged within one timing view as the specification now defines it; the clock stage copies gates by region with no copy over 400 registers, groups gates on taps by leaf depth and gives each column a feed, so no gate's tree lands after the register taps; the ECO's pads only mend the early residue (9 pads in run 26, against 1,275 in run 24);
- the ECO rebuilt from its own checkout: every net of a cell whose pin-to-net map changed is routed again, no buffer is removed on the routed database (the RSZ-0074 stop of run 28), the core inputs' shift-mode hold is part of the rounds' hold repair, each round prints its estimate against its extraction, and the last round repairs again on its extraction until 8 ps of setup and 3 ps of hold stand;
- every check of the sign-off command on run 33 (SIGNOFF PASS, 28 passed), with the comparison of the final netlist against the RTL passing now that the RB unit's bank parity copies carry the same names in both;
- the timing model: a late and an early Liberty library at each corner with the functional derates in their check and output arcs; its comparison with the routed block passes at both corners;
- the hand-off views and their checks (`make views`, `make views-check`, now part of `make signoff`), with the finding below; `make views-check-demo` was run on run 33's views, and each check failed on its bad input;
- both measurements of the hand-off: the pointer spread report (`runs/pointer_spread.txt`) and the release latency at every lane skew and reset, in the RTL and on the final netlist (`runs/latency.txt`).

Open:

- run 33 is not a fresh clone of its commit (it went on from the first ECO round after the SRAM pad mend);
- the GDS holds no layout for the fakeram cells, which the kit does not ship, so `make views-check` fails on its GDS check and `make signoff` ends with that error; the sign-off command's DRC and LVS take the SRAMs as their LEF abstracts;
- the design aim of 65 ps of skew at the slow corner is missed by 5.4 ps (70.4 ps, against the limit of 80 ps);
- the ECO rounds' estimate missed `u_spectral.d_sum[20]` by 16 to 25 ps in runs 29 and 30, cause untraced; in run 33 no round's estimate missed its extraction by more than 4.0 ps overall, and that endpoint is not among the worst;
- the flow is not byte-repeatable on one machine: run 30's clock stage legalized 0.2 um of wire differently from run 26's on the same inputs;
- the RSZ-0074 stop is avoided, not removed: the ECO removes no buffer, but the global router's routes of a read-back routed database can still miss a pin (net `_011395_`), and `repair_design` in the first round builds trees from them as well (it stopped on none in runs 26 to 30);
- the ECO's comparison cannot read the paths of a few endpoints held from a register's clock pin (`u_reference.input_data`), and says so in the log with an STA-2204 line each;
- both ECO rounds of run 33 estimated 12 ps more fast-corner hold at `u_spectral.u_twiddle_ram.u_macro/wd_in[3]` than their extraction read, with neither of its data nets routed again, cause not traced; the closing pass repaired it;
- `flow/eco.tcl` repeats six lines of its round in its closing pass (route, fill, extract, summary), and two blocks that repin the extracted parasitics to pads, as `duplicates` reports;
- four mutants of the draw survive (0, 23, 104 and 107). Each was simulated against the twelve runs, and every output was the same as without it in every core and ring cycle. By reading the RTL none changes an output under inputs that the specification allows: 0 inverts a bit of a column index an even number of times between its uses, 23 lets lane 3's synchronizer of the core reset follow that reset during a lane reset, which changes only when the lane acknowledges a flush inside the restart handshake, 104 reloads the paired reference sample in cycles in which no unit reads it, and 107 lets the RB unit's wide register load between sweeps, whose first step always sets it anew. The command's proofs did not decide them, so this is not proved by the sign-off command;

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
| `make eco`, `make eco-last` | the ECO stage on the routed database: a first round from `route/route.odb` to `eco/eco.odb` and a last round from there to `final/final.odb` (scan chains mended where a domain's part ends on a synchronizer's first stage, slow clock branches moved to their loads, SRAMs given leaf buffers of their own, early core clock branches padded to within 40 ps of the latest sink (no pad in front of an SRAM's own clock pin), core_clk port registers moved or delayed towards the mean arrival, then slew and timing repair on extracted parasitics with the core inputs also held as shift mode holds them, from the register nearest the mean of all registers and as early as it lies from that mean, by sizing, pin swaps and cloning with 15 ps and 10 ps of setup and 5 ps of hold in hand); every net of a cell whose place, master, orientation or pin-to-net map changed, and of its abutting neighbours, is routed again; each round prints its estimate against its extracted parasitics, and the last repeats sizing and hold repair on its own extraction until 8 ps of setup and 3 ps of hold stand |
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
