Run 12: spread placement, first complete detailed route
=======================================================

Run 12 rebuilds the frozen RTL (``baa37ef``) from synthesis with the flow of commit ``e9be42b``, on 8 threads, in a fresh build folder. Against run 09 it changes two things in placement, both from run 09's density map (``09_detailed_route_run08.rst``):

- the placer's target density is 0.50 instead of 0.60. The standard cells fill about 29% of the area that the macros leave (9,838 um2 of cells in 33,850 um2), so the target density decides how tightly they cluster, and at 0.60 the tree and hold repair later raised 10 um bins to 80 to 91%;
- a placement blockage along each SRAM's pin edge, outside its halo, during global placement only (``flow/place_global.tcl``): 0.9 um of width per input pin per um of edge, between 2 and 6 um (5.1 um at the basis SRAM, 3.0 um at the matrix SRAMs, 2 um elsewhere). It is removed once global placement is done, so that hold buffers on the SRAM inputs can use the strip.

Scan chains come from the current ``flow/scan.tcl`` (ordered by clock gate, no domain part ending on a synchronizer's first stage).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 12
     - Run 07 / 08 / 09
   * - detailed placement, core_clk setup (slow, placement parasitics)
     - -56.5 ps at 15 endpoints
     - -111.1 ps at 5 (run 07)
   * - densest 10 um bin, placed
     - 54%
     - 64%
   * - hold buffers inserted by the clock stage
     - 4,371
     - 4,197 (run 08)
   * - core_clk after the clock stage's repair
     - setup +2.0 ps, hold -5.0 ps fast at 16 endpoints
     - setup +2.9 ps, hold -4.6 ps fast at 12 (run 08)
   * - global route
     - no overflow, 15.09% of the resources, 674,014 um
     - no overflow, 14.08%, 635,648 um (run 08)
   * - core_clk after global-route repair (estimated parasitics)
     - setup -24.0 ps at 48 endpoints; hold +20.6 ps slow, -5.5 ps fast at 1 endpoint
     - setup -13.7 ps at 4; hold +10.0 ps fast (run 08)
   * - cells after global route
     - 68,780
     - 67,397 (run 08)
   * - densest 10 um bins after global route
     - one bin of 92% (core x 30 to 40, y 20 to 30 um: tree buffers and the reference buffer's logic), all others at most 70%
     - 80 to 91% in several bins (run 08)

Wider spreading costs wire: 674,014 um at global route against 635,648 um, and 10 ps more setup slack at global route on estimates.

Router
------

The router's own lines (``build/run12/logs/route.log`` of the first attempt), 8 threads:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations after it
     - Run 09, same pass
   * - pin access
     - 2
     - not counted
     - 7 min
   * - 0
     - 25
     - 24,811
     - 72 min, 27,738
   * - 1
     - 32
     - 3,613
     - 105 min, 4,898
   * - 2
     - 24
     - 2,550
     - about 60 min, 3,777
   * - 3
     - 19
     - 127
     - 517
   * - 4
     - 11
     - 17
     - 105
   * - 5 to 7
     - 33
     - 1
     - 72 after pass 5, stopped in pass 6
   * - 8 to 29
     - under 2
     - 1 (one M2 metal spacing)
     - not reached

::

   [INFO DRT-0199]   Number of violations = 1.
   Viol/Layer          M2
   Metal Spacing        1
   [INFO DRT-0267] cpu time = 15:17:31, elapsed time = 02:25:25, memory = 29001.35 (MB), peak = 33907.80 (MB)
   Total wire length = 556894 um.
   Total number of vias = 767772.

The router finished in 2 h 25 min with one violation, where runs 07 and 09 had not finished in five to six hours: spreading the placement, not the hold buffer count, was what the router needed.

The stage then stopped in fill before it wrote its database::

   [ERROR DPL-0050] No fillers found for RVTN.

``flow/route.tcl`` filled with the LVT fillers only, and the placer fills a row segment only with fillers of its neighbours' flavour. The fill now uses the fillers of all three flavours (``flow/fill.tcl``, shared with the ECO stage; it filled the global-route database with 603,675 fillers), and the route stage writes the routed database before fill as well. The route stage was started again from the same global route at the same thread count. It repeated the router's run pass for pass (24,811, 3,613, 2,550, 127, 17, 9, then 1) and wrote ``route/route.odb``; on its extracted parasitics the stage's own summary reads core_clk setup -1.3 ps at 2 endpoints, hold +12.3 ps slow and -7.4 ps fast at 99 endpoints.

Trials on the clock stage (not in the repository)
-------------------------------------------------

Two copies of the clock stage on run 12's scan database, 4 threads, to see whether a tree option moves the core_clk port registers towards the mean. A probe outside the repository takes every register within six cells of a signal port and compares its clock arrival with the mean over all registers of its clock (placement parasitics, both corners):

.. list-table::
   :header-rows: 1

   * - Clock stage
     - core_clk mean, slow / fast (ps)
     - core_clk insertion and skew, slow (ps)
     - core_clk port registers beyond 30 ps
     - hold buffers
   * - run 12 as built
     - 431.2 / 301.3
     - 531.8, 176.6
     - 189 of 336 register-corner pairs, up to +53 ps (east result outputs)
     - 4,371
   * - ``-distance_between_buffers 60``
     - 419.6 / 293.8
     - 529.5, 187.5
     - 213 of 284
     - 2,333
   * - ``repair_clock_nets -max_wire_length 60`` after the tree
     - 499.8 / 325.7
     - not measured
     - 122 of 502, now early
     - 3,048

The late port registers on the east edge (``u_result``'s outputs and the egress registers, +30 to +53 ps) hang on leaf buffers behind a level-three tree net of twelve loads whose wire reads 75 to 95 ps on its own; at the root the ungated register tree has eight BUFx24 delay buffers (176 ps) that balance it against the gated branches. Neither option fixes the port registers. A third trial (a script outside the repository, on run 12's built tree) took each leaf buffer whose port registers averaged 20 ps or more from the mean, hung its input one to three tree levels higher, and padded it with BUFx4 clock buffers where that made it early, keeping the first choice within 10 ps. Each leaf read well on its own (for example +46.7 ps to -5.3 ps with one pad buffer), but the moves load the upper tree nets with long wires, so every earlier move drifted: after all of them the worst port register was 66.5 ps late, against 53.3 ps before. Such a fix needs a buffer of its own at each group, or a tree that feeds the edge registers from a tap of the root delay chain. The lane and ring clocks' port registers lie within 30 ps in every case.

Whole sign-off run
------------------

``signoff run signoff/wear_evm.toml -D build=build/run12raw --record -j 8``, where ``build/run12raw`` holds the synthesised netlist, the routed database as the route stage wrote it (no ECO) and a GDS streamed from its DEF by ``flow/gds.py``. It took about 26 minutes. The tool's verdict::

   SIGNOFF FAIL wear_evm (not signed off): 7 passed; failed: gatesim, equiv, structure, crossings, placement, macros, grid, antenna, power, ir, drc, lvs, corners, parasitics, constrained, exceptions, record; open: rtl, routing, slack, clocks, electrical, sdc; not applicable: frozen, rebuilt, levels, faults

Each of the seventeen failed checks failed on one item only, ``nothing fails under the pending row ...: remove the row``: they pass on this database, and their rows are now out of ``signoff/pending``. The checks left open, with the tool's worst lines:

- routing: ``rules/Metal_Spacing/M2: 1 ... inst:u_spectral.u_capture_bank1.u_macro and u_spectral.u_capture_bank1.read_data[8] at 186.401 22.527 um``;
- slack: ``setup/func/SS: -0.36919 ns ... scan_lockup_0_0/Q to lane_slice[0].u_ingress.buffer[0].payload[57]$_DFF_P_/SI; 3 of 26821 endpoints miss``; ``hold/func/FF: -0.007355 ns ... to u_basis.u_basis_ram.u_macro/wd_in[199]; 99 of 26810 endpoints miss``; ``hold/shift/SS: -0.26692 ns, u_ring.request$_SDFFE_PN0P_/QN to u_registers.u_request_sync.meta$_SDFF_PN0_/D; 327 of 26821 endpoints miss``; ``output_hold/shift/SS: -0.09487 ns ... to ring_out_data[0]; 17 of 173 endpoints miss``. Shift setup has 4.6 ns to spare;
- clocks: ``port_skew/func/SS/core_clk: 0.068126 ns (at most 0.047059), u_spectral.u_multiplier.product_imag[7]$_DFF_P_/CLK at 0.4625, mean 0.3944; 6 of 276 port registers over``; ``slew/func/TT: 181.92 ps (at most 60), u_result.skid_nonlinear[10]$_DFFE_PP_/CLK; 13 of 12970 pins over``;
- electrical: ``slew/func/SS: 17 pins over; worst clkbuf_leaf_131_u_spectral.gated_clk/A 0.4415 ns (at most 0.32)``;
- sdc: ``input_delay/func: scan_in[10], scan_in[11], scan_in[12] and 9 more: [0, 0] ns against the mean clock arrival at SS (max above 0)``, and the same for scan_out;
- rtl: ``483 of 12743 registers' next states differ from the RTL``, as on the synthesised netlist (see the README).

Figures (``runs/signoff.csv``, written by the command's ``--record``): power 65.6 mW of which 48.9 mW in the SRAMs, IR drop 0.87% (6.1 mV), utilisation 55.8%, 68,780 placed cells, 556,890 um of wire, DRC 0 violations.

The project's own checks on the same database (extracted parasitics):

::

   core_clk    slow           521.5        313.3      208.1 FAIL
   core_clk    fast           413.9        217.7      196.3 FAIL
   lane_rclk3  slow           159.7        115.6       44.2 ok
   write_pointer3  slow     4           136.5            25.8 ok
   read_pointer0   slow     4           169.6             8.8 ok
   pointer spread passed
   cells 68780 lvt 17754 rvt 44721 slvt 6305
   slvt_pct 9.17 limit 28.00
   scan shift: 16 chains passed, 0 failed (217 s)

``make gds`` and the views were not run on this database in this run. The ECO stage (``make eco``) was started on it after the sign-off run: it mended no chain (``eco: scan chains mended at 0 synchronizer stages``), inserted 313 hold buffers and 3 slew buffers, took up 1,546 nets, and its detailed route then stopped six minutes in::

   [ERROR DRT-1231] Pin u_reference.buffer\[13\].stored\[9\]$_DFF_P_/D does not have access point

so it wrote no database. The pin's net was not among those taken up; the stage needs to take up the wires of such nets too and route again.
