Run 05: scan, clock trees and global route on the run 01 placement
==================================================================

The back-end stages were developed on a copy of the run 01 placement (two columns, 65,874 cells), because the front of the flow was changing at the same time. The figures are therefore those of run 01's netlist, not of the one-column design. Commit ``9b217b0`` holds the scripts.

Scan
   13,076 flops in 16 chains of 817 or 818 flops, grouped by clock domain (ring 161, each lane 621, core 10,431), with 5 lock-up latches where a chain passes from one tree to another. No chain ends on a synchronizer's first stage.

Clock trees
   ``core_clk`` insertion came to 362 to 524 ps with 162 ps of skew at the slow corner (241 to 371 ps and 130 ps at the fast corner), against 350 ps and 80 ps. The lane trees met their limits (114 to 185 ps, skew 28 to 46 ps). The tree builder balanced the ungated registers against the gated branches, some of them gated twice (the decimators), and first put a chain of 13 BUFx24 delay buffers, about 300 ps, on the ungated branch. Upsizing the 134 clock gates from ICGx1 to ICGx4 brought the mean from 552 to 438 ps. Hold repair added 12,838 buffers (3.3% area), many of them on shift paths that hop between gated branches because the chains are ordered by location only.

Repair and global route
   ::

      core_clk    setup slow wns_ps     -33.3 tns_ps     -288.8 failing_endpoints 24
      core_clk    hold  slow wns_ps      13.0 tns_ps        0.0 failing_endpoints 0
      core_clk    hold  fast wns_ps      -2.6 tns_ps       -5.2 failing_endpoints 3
      lane_rclk0  setup slow wns_ps    3803.0 tns_ps        0.0 failing_endpoints 0
      ring_clk    setup slow wns_ps    3118.7 tns_ps        0.0 failing_endpoints 0

   Global route had no overflow (``Total 6487503 919977 14.18% 0 / 0 / 0``) and 666,897 um of wire. Setup was -204.9 ps before the repair at global route and -33.3 ps after it. The worst path left is the basis square (``u_basis.m2[12]``).

Project checks on the globally routed database (estimated parasitics)
   The eight pointer buses arrive within 111 to 181 ps with 8 to 36 ps of spread between bits, against 900 ps and 200 ps. SLVT cells are 9.2% of all cells (7,667 of 82,983), against 28%. The clock check fails for ``core_clk`` (526.5 ps insertion, 162.1 ps skew). Each check failed once on a tightened bound (``SLVT_MAX_PCT=5``, ``POINTER_SPREAD_PS=5``).

Not reached
   Detailed routing was started and had not finished when the session ended, so there is no routed database, GDS, extracted timing or sign-off run. The port registers are not yet clocked within 30 ps of the mean.
