Runs
====

One row a run of the flow. WNS and TNS are core_clk setup at the slow corner with derates and uncertainty, with placement parasitics and ideal clocks. Run 05 is on the run 01 netlist. Runs 05 to 09 give their slack after the clock tree and global route, with estimated parasitics. Run 12 is the first whose router finished (one violation after 2 h 25 min), run 13 the first with none (2 h 10 min). Run 14 is run 13's routed database through the ECO stage of a later commit, and its WNS and hold come from the ECO stage's extracted parasitics, as do run 17e's.  Runs 20a to 20c, 29, 30, 32 and 33 give the WNS and hold of their ECO stage on extracted parasitics, with the sign-off figure beside it, and runs 21, 23 and 24 those of their ECO stage alone. Run 17r is run 17b's routed database judged without the ECO stage. Run 07's router left 27,960 violations after its first pass and 5,034 after its second, run 09's 27,738 and 4,898, and the DRC column gives those counts.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Placed cells
     - Record
   * - 01
     - ``168a680``
     - detailed placement
     - -83.0
     - -785.6
     - not run
     - not run
     - not run
     - 10,409 at floorplan
     - 65,874
     - ``01_first_placement.rst``
   * - 02
     - ``5560d18``
     - detailed placement
     - -91.6
     - -2,328.8
     - not run
     - not run
     - not run
     - 9,778 at floorplan
     - 61,177
     - ``02_one_column.rst``
   * - 03
     - ``60e8518``
     - detailed placement (repair at placement stopped)
     - -236.5
     - -12,864.6
     - not run
     - not run
     - not run
     - 9,778 at floorplan
     - 61,653
     - ``03_divider_and_placement_repair.rst``
   * - 04
     - ``60e8518`` with ABC at 500 ps
     - detailed placement
     - -236.5
     - -12,864.6
     - not run
     - not run
     - not run
     - 9,778 at floorplan
     - 61,653
     - ``04_abc_target.rst``
   * - 05
     - ``9b217b0`` on the run 01 placement
     - global route
     - -33.3
     - -288.8
     - -2.6 (fast)
     - 0
     - not run
     - +3.3% for hold buffers
     - 65,874 before the tree
     - ``05_back_end_on_run01.rst``
   * - 06
     - ``ef1bc93`` on the run 04 placement
     - global route (detailed route stopped)
     - -124.0
     - -10,647.8
     - -10.3 (fast)
     - 0
     - not run
     - not measured
     - 61,653 before the tree
     - ``06_back_end_landed_rtl.rst``
   * - 07
     - ``baa37ef`` (frozen RTL)
     - global route; detailed route under way at the session's end
     - -3.8 (placed -111.1)
     - -4.1 (placed -348.8)
     - +7.9 (fast)
     - 0
     - 27,960 after the first routing pass, 5,034 after the second
     - 9,838 at floorplan
     - 59,797 (76,697 with tree and hold buffers)
     - ``07_timing_rtl_routed.rst``
   * - 08
     - ``3cd4dce``, scan order by gate, on the run 07 placement
     - global route
     - -13.7
     - -26.7
     - +10.0 (fast)
     - 0
     - not run
     - 9,838 at floorplan
     - 59,797 (67,397 with tree and 4,609 hold buffers)
     - ``08_scan_order_by_gate.rst``
   * - 09
     - ``414f9aa``, run 08's global route
     - detailed route under way (see the record)
     - -13.7 (run 08's global route)
     - -26.7
     - +10.0 (fast)
     - 0
     - 27,738 after the first routing pass, 4,898 after the second, 105 after the fifth
     - 9,838 at floorplan
     - 59,797 (67,397 with tree and 4,609 hold buffers)
     - ``09_detailed_route_run08.rst``
   * - 12
     - ``e9be42b``, placement density 0.50 and room at the SRAM pin edges
     - detailed route (1 violation) and the first whole sign-off run, before the ECO stage
     - -1.3 routed, extracted (-24.0 global route, -56.5 placed)
     - -2.6 routed (-360.1 global route)
     - -7.4 (fast, 99 endpoints, routed)
     - 0
     - 24,811 after the first routing pass, 1 after the thirtieth
     - 9,838 at floorplan
     - 60,044 (68,780 with tree and hold buffers)
     - ``12_spread_placement_routed.rst``
   * - 13
     - ``32cfd27``, named registers in synthesis, constraint fixes, ECO clock balance
     - detailed route (0 violations) and a whole sign-off run before the ECO stage; the ECO's route stopped for time
     - -17.9 routed, extracted (-18.5 global route, -68.1 placed)
     - -18.8 routed
     - -7.6 (fast, 25 endpoints, routed)
     - 0
     - 24,883 after the first routing pass, 0 after the seventh
     - 9,838 at floorplan
     - 60,179 (68,645 with tree and hold buffers)
     - ``13_constraints_eco_routed.rst``
   * - 14
     - ``a812452``, the ECO stage on run 13's routed database: branch buffers moved, SRAM leaf buffers, reset ports held for shift mode
     - ECO and its route (1,398 router markers left), GDS, views and a whole sign-off run (SIGNOFF OPEN: slack, clocks, electrical)
     - -13.9 after the ECO, extracted (-37.7 in sign-off)
     - -13.9
     - -2.0 (fast, 3 endpoints)
     - 0
     - 9,231 after the whole-die pass, 1,398 at the end
     - 9,838 at floorplan
     - 60,179 (69,208 after the ECO)
     - ``14_eco_on_run13.rst``
   * - 15
     - ``56b0e28``, the ECO stage releasing only its own locked cells, on run 13's routed database
     - ECO route stopped by the end of the session (pass 0 4,831 markers, pass 1 1,330, then a pin-access retry)
     - not reached
     - not reached
     - not reached
     - 0
     - 4,831 after the whole-die pass, 1,330 after the second
     - 9,838 at floorplan
     - 60,179
     - none (see ``17_designed_tree.rst``)
   * - 16
     - RTL of ``2d11849`` (one gate per group, reference phase rule), synthesis without ``-nordff``, fixed outline
     - detailed placement; its scan database served the clock tree's development
     - -87.7 placed
     - -1,513.6 placed
     - not run
     - not run
     - not run
     - 25,916 synthesised
     - 60,467
     - ``17_designed_tree.rst``
   * - 17, 17b
     - ``0f378b0`` front end (``-nordff``), scan of ``d24e95e``, clock stage of ``c7ee06d`` (17b; run 17's own clock stage stopped on a script edited under it)
     - detailed route (21 router markers, all 'Rect Only' on M5 of the trunk), then the ECO stage
     - -3.4 routed, extracted (-15.9 global route, -112.1 placed)
     - -9.3 routed
     - +4.1 (fast, routed)
     - 0
     - 22,029 after the first routing pass, 21 after the sixth (35 min)
     - 25,900 synthesised
     - 60,552
     - ``17_designed_tree.rst``
   * - 18
     - run 17's scan database through the clock stage with gate shares cut at 160 registers, six gates a tap, depth classes
     - clock stage
     - +0.3 after the clock stage's repair (estimated)
     - 0.0
     - +0.8 (fast, estimated)
     - not run
     - not run
     - 25,900 synthesised
     - 60,552
     - ``17_designed_tree.rst``
   * - 17e
     - ``898e0a8``, the ECO stage on run 17b's routed database
     - ECO (5 cells changed, 23 nets routed again, 0 router markers), GDS and a whole sign-off run (SIGNOFF OPEN: crossings, routing, slack, clocks)
     - +0.8 extracted (sign-off +0.8)
     - 0.0
     - +4.6 (fast); shift -5.4 in sign-off
     - 0
     - 42 after the ECO's first pass, 0 at the end; sign-off's routing check still finds the trunk's 21
     - 25,900 synthesised
     - 60,552 (67,554 after the ECO)
     - ``17_designed_tree.rst``
   * - 19
     - ``898e0a8``, run 17's placed database through scan, clock, global route and route
     - detailed route (0 markers), ECO (run 19e, 0 markers) and a sign-off run without recording, which fails crossings as run 17e
     - -7.3 routed, extracted
     - -20.1
     - +0.7 (fast)
     - 0
     - 21,871 after the first pass, 0 at the end
     - 25,900 synthesised
     - 60,552
     - ``17_designed_tree.rst``
   * - 20a
     - ``307a25f``, ``make signoff`` in a clean clone
     - synthesis to GDS and views, whole sign-off run (SIGNOFF FAIL on three stale pending rows; open: slack) and the project's checks
     - -11.0 at 6 after the ECO (sign-off -11.0)
     - -34.3
     - +3.4 (fast), both modes
     - 0
     - 0 at the end of detailed routing (24 min) and of the ECO
     - 25,900 synthesised
     - 60,552
     - ``20_release.rst``
   * - 20b
     - ``9d9162c``, the same clone: the ECO stage again on run 20a's routed database
     - ECO (27 cells changed, 145 nets routed again), GDS, views, whole sign-off run (SIGNOFF OPEN: slack)
     - -3.0 at 1 (sign-off -3.0)
     - -3.0
     - +3.4 (fast), both modes
     - 0
     - 0
     - 25,900 synthesised
     - 60,552
     - ``20_release.rst``
   * - 20c
     - ``b25d39f``, the same clone: a last ECO round on run 20b's routes
     - last ECO round (pins of one cell swapped), GDS, views, whole sign-off run (SIGNOFF PASS, 28 passed) and the project's checks (the core clock report fails on skew)
     - +2.4 (sign-off +2.4)
     - 0.0
     - +3.0 (fast), both modes
     - 0
     - 0
     - 25,900 synthesised
     - 60,552
     - ``20_release.rst``
   * - 21
     - ``3d58272``, run 20c's routed database (stages up to detailed routing kept by content key)
     - both ECO rounds with the core clock tree padded toward its latest sink; clock report (core_clk 367.8 ps insertion, 152.8 ps skew at the slow corner); no sign-off run; taken out again
     - +19.0 (ECO's view)
     - 0.0
     - +2.3 (fast), ECO's view
     - 0
     - 0
     - 25,900 synthesised
     - 60,552
     - ``21_clock_pads.rst``
   * - 22
     - ``63e626a`` (flow of ``b25d39f``), fresh clone, ``build/`` empty
     - ``make signoff`` from synthesis: every database byte for byte run 20c's; whole sign-off run (SIGNOFF PASS, 28 passed) and the project's checks (the core clock report fails on skew)
     - +2.4 (sign-off +2.4)
     - 0.0
     - +3.0 (fast), both modes
     - 0
     - 0
     - 25,900 synthesised
     - 60,552
     - ``20_release.rst``
   * - 23
     - flow of ``3d58272`` with chains in front of single sinks and a guard below the latest sink (not committed on its own; ``fdb1e6c`` holds a later form), run 20c's routed database
     - both ECO rounds padded; clock report (core_clk 367.8 ps insertion, 151.2 ps skew at the slow corner); 889 router markers after the last round; no sign-off run
     - +6.5 (ECO's view)
     - 0.0
     - -6.4 (fast), ECO's view
     - 0
     - 889
     - 25,900 synthesised
     - 60,552
     - ``23_skew_paths.rst``
   * - 24
     - RTL and scripts of ``fdb1e6c`` (comments edited after the run), ``build/`` empty
     - synthesis to both ECO rounds, with the RTL changed at the three register groups that the what-if named, and the padding of run 23 with a ceiling and a gate bypass; clock report (core_clk 354.1 ps insertion, 99.1 ps skew at the slow corner); no sign-off run; taken out again
     - +19.4 (ECO's view); +3.2 at detailed route before the ECO
     - 0.0
     - +3.0 (fast), ECO's view
     - 0
     - 0
     - 25,900 synthesised
     - 60,192
     - ``23_skew_paths.rst``
   * - 25
     - RTL of ``9f140f2`` (run 24's), clock stage and ECO of ``a1a3166``; run 24's databases up to scan stitching
     - clock stage twice (25a, 25b), global route, detailed route (21 min), both ECO rounds (34 pads); clock report passes (core_clk 300.3 ps insertion, 67.1 ps skew at the slow corner within one view); no sign-off run
     - +7.5 (ECO's view); -15.1 at 5 at detailed route before the ECO
     - 0.0
     - +0.2 (fast), ECO's view
     - 0
     - 0
     - 25,900 synthesised
     - 60,192
     - ``25_in_view_skew.rst``
   * - 26
     - ``fab60e6``, ``make signoff`` in a fresh clone, ``build/`` empty
     - synthesis to GDS and views, whole sign-off run (SIGNOFF FAIL: slack, setup -6.0 ps at 1 endpoint and shift-mode hold -5.7 ps at 1) and the project's checks (clock report passes: core_clk 316.8 ps insertion, 71.5 ps skew at the slow corner)
     - -6.0 at 1 (sign-off -6.0)
     - -6.0
     - +5.3 (fast, functional); shift -5.7 (sign-off)
     - 0
     - 0
     - 10,829
     - 66,237 with the clock trees and hold buffers
     - ``25_in_view_skew.rst``
   * - 27
     - ``1d58505``, run 26's clone, stages up to the ECO's last round kept by content key
     - the last ECO stage (26 cells resized, 35 hold buffers, 0 markers), GDS, views, whole sign-off run (SIGNOFF PASS, 28 passed) and the project's checks (all pass; the views check fails on the GDS's empty SRAM cells only)
     - +8.8 (sign-off +8.8)
     - 0.0
     - +5.3 (fast, both modes, sign-off)
     - 0
     - 0
     - 10,833
     - 66,272 with the clock trees and hold buffers
     - ``25_in_view_skew.rst``
   * - 28
     - ``2c55bb3``, fresh clone, ``build/`` empty, another machine
     - the last ECO stage, stopped by RSZ-0074 on net ``_011395_`` after 20 sizing moves (170 minutes; no GDS, views or sign-off run)
     - -7.2 after the ECO's last round, extracted (its estimate +15.5)
     - not read
     - -5.6 (fast, core inputs held as in shift mode)
     - not read
     - not read
     - not read
     - not read
     - this table and the release table; no log of it is kept here
   * - 29
     - ``df7c262`` (first ECO round) and ``fb8bbab`` (last), on run 26's routed database
     - both ECO rounds and two closing passes (0 markers each), then ``signoff run --only timing``
     - +10.0 (sign-off +10.0)
     - 0.0
     - +5.3 (fast, both modes, sign-off)
     - 0
     - 0
     - not read
     - not read
     - ``29_eco_rebuild.rst``
   * - 30
     - ``fb8bbab``, fresh clone, ``build/`` empty (release 1.2)
     - ``make signoff`` end to end: both ECO rounds and one closing pass (0 markers each), GDS, views, whole sign-off run (SIGNOFF PASS, 28 passed) and the project's checks (all pass; the views check fails on the GDS's empty SRAM cells only)
     - +9.8 (sign-off +9.8)
     - 0.0
     - +5.3 (fast, both modes, sign-off)
     - 0
     - 0
     - 10,833
     - 66,272 with the clock trees and hold buffers
     - ``29_eco_rebuild.rst``
   * - 31
     - ``57f343a`` (release 1.2's RTL with the SRAM check derate), clone with ``build/`` empty
     - detailed route, stopped by hand when the mended RTL was ready; placement -33.9 ps, clock stage +0.1 ps setup and +2.7 ps fast hold, global route -80.7 ps and -11.5 ps fast hold (estimates)
     - -33.9
     - not read
     - -11.5 (fast, global route, estimate)
     - 0
     - not run
     - not read
     - 60,159
     - ``31_mends.rst``
   * - 32
     - ``75a6b81`` through placement, ``bda20d1`` from the scan stage, ``157d2d5`` for the sign-off run (testbench only changed), ``build/`` empty at its start
     - ``make signoff``: stopped at scan on a chain cut, then from scan through both ECO rounds (0 markers each, no closing pass), GDS, views and the whole sign-off run (SIGNOFF FAIL: 27 passed, ``rtl`` failed) and the project's checks
     - +15.5 (sign-off +15.5)
     - 0.0
     - +4.9 (fast, functional, sign-off); +0.05 in shift mode
     - 0
     - 0
     - 11,655
     - 71,723 with the clock trees and hold buffers
     - ``31_mends.rst``
   * - 33
     - ``d0bc2d7`` from synthesis, ``3ce5c07`` from the scan stage, ``f56e708`` from the first ECO round, ``724d467`` for the second sign-off run (pending list only changed); ``build/`` held run 32's stages, replaced by content key
     - ``make signoff``: stopped in the last ECO round on the SRAM clock pads, then from the first ECO round through both rounds and a closing pass (0 markers each), GDS, views, the whole sign-off run (``rtl`` failed only on the pending list's two rows) and the project's checks; a second whole sign-off run with the list emptied: SIGNOFF PASS, 28 passed; ``--release`` on the same build: SIGNOFF PASS, 29 passed
     - +15.7 (sign-off +15.7)
     - 0.0
     - +5.0 (fast, both modes, sign-off)
     - 0
     - 0
     - 11,691
     - 72,226 with the clock trees and hold buffers
     - ``33_rtl_names.rst``

Core clock figures
------------------

Insertion is the latest late arrival at the slow corner. Skew in view is the latest less the earliest arrival within one view, the late arrivals at the slow corner and the early arrivals at the fast corner, as the specification defines it. Skew across views is the latest late arrival less the earliest early arrival, the measure of the clock report before release 1.1. All figures are from ``scripts/clock_report.tcl`` on the database named, with extracted parasitics on a routed database and placement estimates before routing.

.. list-table::
   :header-rows: 1

   * - Run and database
     - Insertion (ps)
     - Skew in view, slow / fast (ps)
     - Skew across views, slow / fast (ps)
   * - 20c, final
     - 348.7
     - 147.8 / 105.4
     - 176.1 / 144.1
   * - 24, clock stage
     - 409.6
     - 153.6 / 107.8
     - 188.8 / 153.1
   * - 24, final
     - 354.1
     - 58.4 / 49.9
     - 99.1 / 91.4
   * - 25a, clock stage
     - 376.0
     - 120.0 / 92.7
     - 154.7 / 130.0
   * - 25b, clock stage
     - 341.4
     - 91.6 / 65.8
     - 124.8 / 102.3
   * - 25b, global route
     - 344.2
     - 93.7 / 66.8
     - 127.0 / 102.4
   * - 25b, detailed route
     - 300.1
     - 84.9 / 59.8
     - 115.2 / 89.9
   * - 25b, final
     - 300.3
     - 67.1 / 49.8
     - 99.0 / 79.9
   * - 26, clock stage
     - 352.9
     - 84.7 / 58.3
     - 120.4 / 92.7
   * - 26, global route
     - 355.1
     - 85.3 / 58.9
     - 121.2 / 93.6
   * - 26, detailed route
     - 316.7
     - 81.1 / 52.6
     - 112.6 / 83.9
   * - 26, final
     - 316.8
     - 71.5 / 44.5
     - 105.2 / 75.8
   * - 33, final
     - 332.9
     - 70.4 / 55.0
     - 106.2 / 90.5
