Run 20: scan chain ends, scan input hold and the ECO's setup margin
=================================================================

Run 20 is ``make signoff`` in a clean clone, with ``build/`` empty at the start. Run 20a is commit ``307a25f`` from synthesis to the sign-off command and the project's own checks. Run 20b is commit ``9d9162c`` in the same clone: every stage up to detailed routing found its inputs unchanged by content and was kept, and the ECO stage, the GDS, the views, the sign-off run and the project's checks ran again. All stages ran on 8 threads.

Three classes were open on run 17e: crossings, clocks (port registers) and slack (shift-mode hold at the scan inputs). A fourth, routing, had its fix committed before (the trunk's rule widens M6 and M7 only) but had not been judged.

Chain ends
----------

Run 17e ended three chains on flops behind the basis generator's and the spectral multiplier's gates, whose leaf trees are one or two levels deeper than a register tap's. Those flops drive scan outputs, so they are port registers, and they arrived 58 to 71 ps after the core clock's mean at the slow corner::

   fail port_skew/func/SS/core_clk: 0.07059 ns (at most 0.047059), u_basis.square_carry_reg[5]$_DFF_P_/CLK at 0.3366, mean 0.2661; 3 of 275 port registers over

Run 17r and run 19e ended chain 2 on lane 0's Gray write pointer, and the crossings check then found the pointer's crossing reaching ``scan_out[2]`` as well.

``flow/scan.tcl`` now takes each chain's start and end first from flops behind no clock gate, then from flops behind a gate with a leaf tree of its own, then from any flop, looking among the inner flops of the other chains before it falls to the next level. A chain that ends in a lane domain ends on a lane buffer word, the only lane flop that the crossing list lets reach a scan output. Run 20's scan stage::

   chain 2: its end is lane_slice\[0\].u_ingress.buffer\[6\].payload\[18\]$_DFF_P_ (gate level 1)
   chain 3: its end is u_result.res_nonlinear\[3\]$_DFFE_PP_ (gate level 0), taken from another chain
   chain 7: its end is u_reference.input_data\[1\]$_DFF_P_ (gate level 0)
   scan chains: 16, flops: 12964, lock-up latches: 5

Scan input hold
---------------

Shift mode times every input from the scan clock's mean arrival over every register, and the lane and ring trees pull that mean about 30 ps ahead of the core clock's. The flow timed ``scan_in`` from the core clock's mean, as the functional mode does, so its hold repair did not see shift mode's requirement. On run 17e's database the flow read the scan input paths as passing, and sign-off found -5.4 ps at FF.

OpenSTA keeps one reference pin for a port's minimum and maximum input delay, so the flow now sets both itself (``flow/built_timing.tcl``; the functional SDC leaves them out where the flow says so). Both count from the core register nearest the mean of all registers at every corner: the minimum 10 ps early, as for the reset ports, and the maximum raised by the most that this register arrives before the core clock's mean at any corner, so that it still asks for the functional budget of 420 ps. On run 17e's database the flow then read -15.3 ps at FF on the path that sign-off had at -5.4 ps. Run 20's clock stage::

   scan inputs timed from u_decimator_ref.u_third.source[0].sample[1]$_DFF_P_/CLK, 0.3 ps from the mean of all registers; maximum raised by 34.2 ps

Run 20a
-------

The front end repeated run 17 exactly (``place_summary.txt``: -112.1 ps at 60 endpoints, 60,552 placed cells). The clock stage and global route gave::

   tree tuning 8: target 270.9 ps, taps -24.8 to +82.2 ps off it, 1 changes
   clock balance: core_clk, 661 port registers, 0 moved, 26 delay buffers, 222 without a later leaf
   cts             core_clk setup slow -19.8 ps at 10, hold slow +28.1, hold fast +5.8
   global_route    core_clk setup slow -16.9 ps at 9, hold slow +29.9, hold fast +9.8
   [INFO GRT-0018] Total wirelength: 638527 um   (0 overflow, 14.01% of the resources used)

Detailed routing took 24 minutes and ended with no marker (``[INFO DRT-0199]   Number of violations = 0.``, peak 15.4 GB), with the trunk's rule on M6 and M7 only. Its extracted timing was -20.6 ps at 10 endpoints, all in the rb unit's step table (``u_spectral.u_rb.step_index`` into ``w_difference``, ``w_sum`` and ``d_sum``). The ECO stage resized 8 cells, cloned 3 and reached +0.1 ps on its estimate, but once the 90 nets it had taken up were routed again it read -11.0 ps at 6 endpoints.

The whole sign-off run (``build/signoff/wear_evm`` in the clone, recorded)::

   FAIL  crossings    10 of 11 items passed
           fail pending/*: nothing fails under the pending row wear_evm:crossings: remove the row
   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.010998 ns (at least 0), u_spectral.u_rb.step_index[2]$_SDFFE_PN0P_/QN to u_spectral.w_difference[17]$_DFFE_PP_/D; 6 of 26839 endpoints miss, by 0.03435 ns in all
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row wear_evm:routing: remove the row
   FAIL  clocks       25 of 26 items passed
           fail pending/*: nothing fails under the pending row wear_evm:clocks: remove the row
   SIGNOFF FAIL wear_evm (not signed off): 24 passed; failed: crossings, routing, clocks; open: slack

Crossings, routing and clocks passed, and failed only on their stale pending rows. The port registers now stand within 18.4 ps of the core clock's mean (``u_reference.written_snapshot[5]``, 0 of 260 over). Hold passed in both modes at every corner: the scan input paths that failed in run 17e now pass, and the worst hold in either mode is +3.4 ps at FF (an SRAM data input).

The ECO's setup margin
----------------------

The ECO stage repairs on the extracted parasitics of the routed database, with the nets that it changes estimated from placement. On this database those nets came out 11 to 13 ps slower once routed, in run 20a and in two trials of the new stage on run 20a's routed database:

.. list-table::
   :header-rows: 1

   * - ECO
     - Repair's last estimate (ps)
     - Routed and extracted (ps)
   * - run 20a (commit ``307a25f``)
     - +0.1
     - -11.0 at 6 endpoints
   * - trial 1: second sizing pass after legalization, 5 ps margin
     - +5.2
     - -7.9 at 5
   * - trial 2: as trial 1, scan flops may take SDFHx2 to x4
     - +6.0
     - -5.5 at 3

The step index flops drive the step table's decoders from SDFHx1 with 86 ps from clock to QN; at SDFHx4 it is 56 ps. The ECO stage of ``9d9162c`` keeps all three changes and repairs with 15 ps in hand.

Run 20b
-------

The ECO stage of ``9d9162c`` on run 20a's routed database::

   [INFO RSZ-0051] Resized 19 instances: 13 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0049] Cloned 2 instances.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: 27 cells changed, 57 cells in reach, 145 nets to route again
   eco_placed   core_clk setup slow +15.0 ps, hold slow +27.2, hold fast +5.1   (estimate)
   eco          core_clk setup slow  -3.0 ps at 1, hold slow +27.4, hold fast +3.4   (routed, extracted)
   eco detailed route violations: 0

The whole sign-off run::

   OPEN  slack        35 of 36 items passed
           fail setup/func/SS: -0.002976 ns (at least 0), u_spectral.u_rb.step_index[3]$_SDFFE_PN0P_/QN to u_spectral.w_sum[16]$_DFFE_PP_/D; 1 of 26839 endpoints miss, by 0.002976 ns in all
   SIGNOFF OPEN wear_evm (not signed off): 27 passed; open: slack

The changed nets lost 18 ps this time, more than the margin. A second round of the same script on run 20b's final database, with 5 ps in hand (a trial in its own folder), swapped the pins of one cell, changed no other, and ended at +2.4 ps setup, +3.0 ps hold at FF, with no router marker. The flow now runs the ECO stage in two rounds: ``make eco`` from ``route/route.odb`` to ``eco/eco.odb`` with 15 ps in hand, and ``make eco-last`` (``flow/eco_last.tcl``) from there to ``final/final.odb`` with 5 ps.

Run 20c
-------

The ECO stage's first round repeated run 20b's exactly (-3.0 ps at 1 endpoint), and the last round (``flow/eco_last.tcl``) on its routes::

   [INFO RSZ-0043] Swapped pins on 1 instances.
   eco: 0 cells changed, 0 cells in reach, 0 nets to route again
   eco detailed route violations: 0
   eco_last     core_clk setup slow +2.4 ps, hold slow +27.4, hold fast +3.0   (routed, extracted)

The whole sign-off run (``build/signoff/wear_evm`` in the clone, recorded in ``runs/signoff.csv``)::

   PASS  crossings    10 of 10 items passed, 119 s
   PASS  slack        36 of 36 items passed, 481 s
   PASS  clocks       25 of 25 items passed, 931 s
   PASS  routing      6 of 6 items passed, 1061 s
   PASS  rtl          7 of 7 items passed, 1322 s
   SIGNOFF PASS wear_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   pass setup/func/SS: 0.00237 ns (at least 0), u_spectral.u_rb.step_index[3]$_SDFFE_PN0P_/QN to u_spectral.w_difference[17]$_DFFE_PP_/D
   pass hold/shift/FF: 0.003031 ns (at least 0), u_spectral.upper_word[2]$_DFF_P_/QN to u_spectral.u_capture_bank2.u_macro/wd_in[2]
   pass port_skew/func/SS/core_clk: 0.018444 ns (at most 0.047059), u_reference.written_snapshot[5]$_DFF_P_/CLK at 0.243, mean 0.2615; 0 of 260 port registers over

The project's own checks in the same ``make signoff``::

   core_clk    slow           348.7        172.6      176.1 FAIL
   core_clk    fast           263.6        119.5      144.1 FAIL
   lane_rclk3  slow           149.9        106.2       43.6 ok
   pointer spread passed                 (worst 200.6 ps delay, 59.0 ps spread, slow)
   slvt_pct 8.58 limit 28.00
   shift exceptions: 368 pins, 1 masters, passed
   scan shift: 16 chains passed, 0 failed (211 s)
   four-state reset check: 1 passed, 0 failed

``make signoff`` therefore ends with an error, from the clock report alone. ``make views-check`` on run 20c's views (run by hand): the LEF and netlist check and the Liberty check at both corners pass, the GDS check fails on the four empty SRAM cells, and the model comparison fails at both corners (16 and 14 of 32 figures beyond 5 ps), as described in the integration notes.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 17e
     - Run 20c
   * - Sign-off verdict
     - SIGNOFF OPEN, 24 passed
     - SIGNOFF PASS, 28 passed
   * - Setup, func, SS (ps)
     - +0.8
     - +2.4
   * - Worst hold, both modes (ps)
     - -5.4 (shift, FF, scan_in[5])
     - +3.0 (FF, an SRAM data input)
   * - Port registers over 47 ps from core_clk's mean
     - 3 of 275, worst +70.6 ps
     - 0 of 260, worst 18.4 ps
   * - Crossings
     - chain 2 ends on a Gray pointer bit
     - pass
   * - Router markers at the end
     - 0 (sign-off still found the trunk's 21)
     - 0, sign-off routing passes
   * - core_clk insertion and skew, slow (ps)
     - 361.8, 188.8
     - 348.7, 176.1

Not done: the core clock tree's skew is still missed, and the ECO stage's estimate of its changed nets was not traced further than the margins above. A fresh clone at ``b25d39f`` was not run from synthesis; run 20c reused run 20a's stages by content key.

Run 22: release 1.0 from a fresh clone
--------------------------------------

Run 22 is ``make signoff`` in a fresh clone of commit ``63e626a``, whose flow, constraints and RTL are those of ``b25d39f``, with ``build/`` empty at the start, from synthesis on, every stage on 8 threads (04:36 to 07:01). Every database came out byte for byte as run 20c's (floorplan, placement, scan, clock tree, global and detailed route, both ECO rounds, ``final/final.odb``); the final GDS differs only in the dates of its library and structure records (14,365,404 records each, equal once those dates are set aside). The whole sign-off run gave::

   SIGNOFF PASS wear_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and its record equals ``runs/signoff.csv``. The project's checks gave the same as run 20c: the clock report fails on the core clock's skew (348.7 and 176.1 ps slow, 263.6 and 144.1 ps fast), the pointer spread, SLVT share and shift exception reports pass, the scan shift simulation passes on all 16 chains, and the four-state check passes (and fails, as it must, with its reset left unknown). ``make signoff`` ends with an error from the clock report alone.
