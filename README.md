# Wear-EVM

Wear-EVM is the DPD-aware EVM analyzer of a massive-MIMO radio's front-end SoC. It takes the observation receiver's 983.04 MSPS feedback over four 64b/66b lanes at 8.11008 Gb/s, deskews the four recovered 122.88 MHz lane clocks into a 1,062.5 MHz core, pairs the feedback with the reference stream at a fixed latency, and produces the aligned sample pair for the DPD adaptation engine, the correlation sums of a memory-polynomial model, and linear and nonlinear error power for each of the 273 resource blocks of a 4,096-point OFDM symbol. It is one flat level, `wear_evm`, on ASAP7 with eight SRAMs, configured over a register ring.

![Placed layout](runs/placed.png)

**Status: not signed off.** The RTL, the testbench and the flow through detailed placement are complete at full size, but placed core_clk timing misses the bar of about 5% of the period. Clock trees, routing, GDS and the full sign-off run are open (see below).

## Targets and results

Figures are from run 02 (`runs/02_one_column.rst`, commit `5560d18`), the best placement of the one-column design, unless the row says otherwise. Runs 03 and 04 placed the same design at -236.5 ps after an unrelated RTL change moved ABC's mapping of the basis squares (`runs/03_divider_and_placement_repair.rst`, `runs/04_abc_target.rst`). Run 05 took the two-column netlist of run 01 through scan, clock trees and global route (`runs/05_back_end_on_run01.rst`, commit `9b217b0`). Slow corner means SS, 0.63 V, 100 C with 5% derates and the uncertainties of the specification.

| Target | Limit | Measured | Source |
|---|---|---|---|
| core_clk setup, placed, slow corner | within about 5% of 941.2 ps (WNS no worse than -47 ps) | -91.6 ps, 83 endpoints (missed) | run 02 |
| lane and ring clocks setup, placed | 0 ps | +4,278 ps lanes, +3,109 ps ring | run 02 |
| Placed cells (no tap, fill or decap) | about 50,000, `MAC_COLUMNS` 1 to 4 | 61,177 at one column | run 02 |
| Utilization at floorplan | 53% | 53.0% | run 02 |
| SLVT share | at most 28% | 5.5% placed (run 02), 9.2% after repair at global route (run 05) | runs 02, 05 |
| Release-to-egress latency | 5 core cycles, constant | 5 in every run that releases, skews 0 to 2 blocks and after every reset | `signoff run --only bench` |
| Batch cycles x columns | at most 4,096 | 3,528 x 1 | `signoff run --only bench` |
| Egress throughput | 983.04 MSPS | 49,152 / 53,125 samples a cycle | workload run |
| Bench and mutants | pass | pass at one column (CI run of `make test`) | `signoff run --only lock,design,bench,mutants` |
| Coverage, 90% lines and branches | pass | pass, measured at two columns | `signoff run --only coverage` |
| Hold, SS and FF | 0 ps | -2.6 ps at FF after global route, two-column netlist, estimated parasitics | run 05 |
| core_clk setup after tree and global route | 0 ps | -33.3 ps, two-column netlist, estimated parasitics | run 05 |
| Clock insertion and skew, core_clk | 350 ps, 80 ps | 526.5 ps, 162.1 ps (missed) | run 05 |
| Clock insertion and skew, lane clocks | 350 ps, 80 ps | 186 ps, 46 ps at worst | run 05 |
| Pointer-bus delay and spread | 900 ps, 200 ps | 181 ps, 36 ps at worst, before detailed routing | run 05 |
| Static IR drop | 3% per rail | not measured | open |
| DRC, LVS, antennas | clean | not run | open |

## What is closed and what is open

Closed:

- specification, interface and review table in `doc/`;
- bit-exact reference model and the scenarios it writes (`model/`, `tests/cases/`);
- RTL of every unit at full size, and a self-checking testbench of seven runs;
- constraints for `func` and `shift` (`constraints/`), ORFS synthesis, and the team's floorplan, pin, power-grid, tap, scan-swap and placement stages (`flow/`);
- scan stitching, clock-tree, repair and global-route stages (run on the two-column netlist), and the four-state reset check (`make four-state`).

Open, each listed in `signoff/pending`:

- placed core_clk timing: the basis generator's final carry-save adds are mapped as ripple chains (-91.6 ps in run 02, -236.5 ps in runs 03 and 04), and the RB unit's accumulators follow within 90 ps;
- the core clock tree misses 350 ps and 80 ps because the tree builder balances the ungated registers against twice-gated branches;
- detailed routing, GDS and the hand-off views (LEF, Liberty, SPEF, final netlist), which the flow has stages for but no run has finished;
- the full `signoff run` in both modes at both corners, the scan-shift simulation and the project's checks on the routed layout;
- RTL freeze.

## Tools

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS signs the block off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with read_slang, Verilator 5, Icarus Verilog, KLayout and Python 3.11 with NumPy.

## Use

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's self-check, the four-state reset check, `signoff run --only lock,design,bench,mutants`, the flow through placement with its checks and the floorplan check, and `signoff run --early` on the globally placed database |
| `make cases` | regenerates `tests/cases/` from the reference model |
| `make function` | testbench, mutants and coverage through `signoff` |
| `make synth`, `make floorplan`, `make place` | the flow stages; each stage reruns only when its inputs change by content |
| `make early` | `signoff run --early` on the placed database |
| `make signoff` | the whole `signoff run` (needs the routed database, which does not exist yet) |

`build/` holds every result and is never committed. The flow pins its runs to 8 threads.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module a file, top `wear_evm` |
| `tb/` | the top-level testbench |
| `sim/` | simulation models of the two fakeram macros that the kit ships without one |
| `model/` | the Python reference model and the case generator |
| `tests/cases/` | scenarios written by the model |
| `constraints/` | SDC of each mode |
| `flow/` | synthesis settings and the team's Tcl stages |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records and the layout picture |
