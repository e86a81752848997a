Run 13: named registers, constraint fixes and the ECO on the routed database
===========================================================================

Run 13 rebuilds the frozen RTL (``baa37ef``) from synthesis on 8 threads in a fresh build folder, with the flow and constraints of commits ``ac498d8`` to ``493cede``. Against run 12 it changes the following:

- synthesis reads the RTL with ``--no-implicit-memories``, so that unpacked arrays stay registers with the RTL's names (60,754 cells, as in the trial of run 12);
- the functional SDC bounds the lock-up latches' paths at two core periods (run 12 timed them under the one-period crossing bound, -369 ps), and the scan ports take the core ports' tightest budgets (420 ps in, 380 ps out) where run 12 had [0, 0] ns, which the sdc check rejects;
- the flow holds the ring outputs to the core clock's latest mean arrival plus 10 ps (445 ps at the clock stage, 448 ps at global route), which is the output hold that shift mode asks and that run 12 missed by 95 ps;
- the shift SDC leaves out the hold checks of the D pins of the crossings' capture flops (368 pins), which SE deselects in that mode; ``scripts/shift_exceptions.tcl`` shows on the layout that each is the D pin of a scan flop on scan_en whose next state ignores D at SE = 1.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 13
     - Run 12
   * - synthesis
     - 60,754 cells
     - 60,464
   * - detailed placement, core_clk setup (slow, placement parasitics)
     - -68.1 ps at 5 endpoints, 60,179 placed cells
     - -56.5 ps at 15
   * - hold buffers inserted by the clock stage
     - 4,667
     - 4,371
   * - core_clk after the clock stage's repair
     - setup +3.2 ps, hold -10.8 ps fast at 37 endpoints
     - setup +2.0 ps, hold -5.0 ps fast at 16
   * - global route
     - no overflow, 14.67% of the resources, 657,229 um
     - no overflow, 15.09%, 674,014 um
   * - core_clk after global-route repair (estimated parasitics)
     - setup -18.5 ps at 6 endpoints; hold +26.0 ps slow, +8.4 ps fast; 811 hold buffers
     - setup -24.0 ps at 48; hold -5.5 ps fast at 1

The clock stage's tree, read with a probe outside the repository (placement parasitics, fast corner), has 10 to 15 buffer levels from the pin to a register: eight BUFx24 delay buffers at the root of the ungated registers, then five or so tree levels; behind each clock gate another tree of three to five levels. Sink latencies at the fast corner lie between 248 and 355 ps. Within the ungated registers alone they spread over 100 ps, from ``u_spectral.u_capture`` near the north pin (250 ps) to ``u_release.word`` on the west edge (355 ps), with the same number of levels, so the spread is wire, not depth. At global route a level-three buffer (``clkbuf_3_6_0_core_clk_regs``) sat 50 to 70 um from the fourteen leaf buffers that it drives, whose inputs then read up to 482 ps of slew at the slow corner.

Router
------

The router's own lines (``build/run13/logs/route.log``), 8 threads. ``make test`` ran beside the first pass, which slowed it.

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations after it
     - Run 12, same pass
   * - pin access
     - 2
     - not counted
     - 2
   * - 0
     - 28
     - 24,883
     - 25, 24,811
   * - 1
     - 36
     - 3,671
     - 32, 3,613
   * - 2
     - 25
     - 2,532
     - 24, 2,550
   * - 3
     - 16
     - 107
     - 19, 127
   * - 4
     - 9
     - 8
     - 11, 17
   * - 5 and 6
     - 15
     - 0
     - 33 for passes 5 to 7, then 22 more passes at 1

::

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:55:06, elapsed time = 02:09:59, memory = 29851.96 (MB), peak = 32957.27 (MB)
   Total wire length = 539545 um.
   Total number of vias = 763238.

On the routed database's extracted parasitics the stage's summary reads core_clk setup -17.9 ps at 2 endpoints, hold +13.9 ps slow and -7.6 ps fast at 25 endpoints.

ECO stage
---------

The ECO stage was started on the routed database on 8 threads. Because the stage's make target depends on every stage before it, and the shift SDC (a dependency of the back-end stages, though none of them reads it) had changed since the route stage ran, ``make eco`` began the clock stage again; it was stopped in the global-route stage, before it wrote anything, and the ECO script was run through ``flow/stage.py`` on the routed database directly. Its own lines::

   ring outputs held to 402.1 ps
   clock split: clknet_3_6_0_core_clk_regs, 14 loads at up to 398.5 ps, behind clock_split_2
   clock split: 5 nets
   clock balance: 9 registers of clknet_leaf_82_core_clk_regs behind clock_delay_1 (BUFx6f_ASAP7_75t_SL), now -21.1 to 0.0 ps from the mean
   clock balance: core_clk, 625 port registers, 1 moved, 5 delay buffers, 29 without a later leaf
   [INFO RSZ-0038] Inserted 3 buffers in 6 nets.
   [INFO RSZ-0032] Inserted 397 hold buffers.
   eco: 2851 cells changed, 3579 cells in reach, 2446 nets to route again

No pin lacked an access point. The router then ran a first pass over the whole die, not only over the nets taken up, and stood at 80% of it with 6,204 violations after 22 minutes. With the first pass of the full route at 28 minutes and four more passes to come, the stage could not have finished and been judged inside the session, so it was stopped, and the whole sign-off run below judges the routed database as the route stage wrote it. The clock split and port-register balance were judged on the extracted parasitics of the route stage, with the new nets unannotated, so their figures are estimates.

Whole sign-off run
------------------

``signoff run signoff/wear_evm.toml -D build=build/run13raw --record --out build/signoff/run13raw -j 8``, where ``build/run13raw`` holds the synthesised netlist, the routed database as the route stage wrote it and a GDS streamed from its DEF by ``flow/gds.py``. It took about 30 minutes, beside the project's own checks on 4 threads. The tool's verdict::

   SIGNOFF FAIL wear_evm (not signed off): 22 passed; failed: rtl, routing, sdc; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

rtl, routing and sdc failed only on ``nothing fails under the pending row ...: remove the row``; their rows are out of ``signoff/pending``. The checks left open, with the tool's worst lines:

- slack: ``setup/func/SS: -0.039404 ns (at least 0), scan_in[0] to u_ring.response_data[15]$_SDFFE_PP0P_/SI; 5 of 26841 endpoints miss``; ``hold/func/FF: -0.005197 ns ... to u_spectral.u_capture_bank2.u_macro/wd_in[29]; 21 of 26830 endpoints miss``; ``hold/shift/SS: -0.052595 ns (at least 0), core_rst_n to u_core_reset_sync.meta$_DFF_P_/D; 2 of 26473 endpoints miss`` (27 at FF). Shift setup has 4.6 ns to spare, and run 12's shift misses on the crossings and on ring_out_data are gone;
- clocks: ``port_skew/func/SS/core_clk: 0.061359 ns (at most 0.047059), u_registers.refused_count[4]$_SDFFE_PP0P_/CLK at 0.4535, mean 0.3921; 4 of 276 port registers over``; ``slew/func/TT: 97.268 ps (at most 60), u_core_reset_sync.sync$_DFF_P_/CLK; 42 of 12980 pins over``;
- electrical: ``slew/func/SS: 29 pins over; worst _071235_/A2 0.4073 ns (at most 0.32)``; ``slew/func/FF: 14 pins over; worst clkbuf_leaf_93_core_clk_regs/A 0.3985 ns`` (a leaf buffer behind ``clkbuf_3_6_0_core_clk_regs``, the one that the ECO stage splits).

The rtl check passes with the ``[[retimed]]`` entry, and says what it did not prove::

   note: behind [[retimed]], and never changed in the random cycles: u_spectral.d_imag[0], u_spectral.d_imag[10], u_spectral.d_imag[11], u_spectral.d_imag[12], u_spectral.d_imag[13] and 114 more
   note: not a full proof: 145 of 39783 compare points rest on 20000 random cycles

Figures (``runs/signoff.csv``, written by the command's ``--record``): power 66.2 mW of which 48.9 mW in the SRAMs, IR drop 1.65% (11.6 mV), utilisation 55.8%, 68,645 placed cells, 539,546 um of wire, DRC 0 violations.

The project's own checks on the same database (extracted parasitics, ``make backend-reports`` and ``make scan-shift``)::

   core_clk    slow           500.4        317.4      183.0 FAIL
   core_clk    fast           375.8        215.4      160.4 FAIL
   lane_rclk3  slow           167.5        119.8       47.8 ok
   read_pointer0   slow     4           185.6            25.1 ok
   read_pointer3   slow     4           176.3            33.8 ok
   pointer spread passed
   cells 68645 lvt 17607 rvt 44205 slvt 6833
   slvt_pct 9.95 limit 28.00
   shift exceptions: 368 pins, 1 masters, passed
   scan shift: 16 chains passed, 0 failed (188 s)

Not run on this database: the ECO stage's result (stopped), ``make views``, and the demonstrations of failure (``make backend-reports-demo``, ``make scan-shift-demo``). The shift-exception check was seen to fail on its bad SDC (``pins named D: failed, 1 problem``) on run 13's clock-tree database.

Left for the next run: the ECO stage needs its detailed route to stay incremental or room in the schedule for a whole-die pass (about 25 minutes, then the repair passes); the reset ports need a flow-side hold requirement for shift mode, as the ring outputs have; scan_in[0]'s chain should start at a flop near its pin.
