Run 02: one correlation column, ABC mapped to the stage budget
==============================================================

Run 01 placed 65,874 cells at two columns. The plan sizes the floorplan for the column count that brings the placed cells nearest to 50,000, and one column saves about 2,700 cells, so ``MAC_COLUMNS`` was set to 1. Its batch takes 3,528 cycles (``FIGURE batch_cycles 3528``), within the bound of 4,096 cycles a column. ABC had mapped against the full 941 ps period, which let it keep 24-bit ripple adders (a chain of 23 MAJ cells in the basis generator's square). It now maps against 700 ps, the stage budget left after uncertainty, derates, clock-to-output and setup. The RB unit's bank parity had been registered beside its bin count. Commit ``5560d18``.

::

   synth_cells 60295
   floorplan utilization 53.0% (flops at scan size)
   core_clk     wns_ps      -91.6 tns_ps    -2328.8 failing_endpoints 83
   lane_rclk0   wns_ps     4278.3 tns_ps        0.0 failing_endpoints 0
   ring_clk     wns_ps     3109.2 tns_ps        0.0 failing_endpoints 0
   unconstrained_endpoints 0
   placed_cells 61177
   slvt_pct 5.5

The die came to 291.2 x 189.8 um (core 282.2 x 180.6 um). The basis square's ripple adder was gone, but the worst paths moved to the RB unit's divider, whose next numerator bit came from a 96-to-1 select by the position count in front of the 52-bit add (-91.6 ps, 14 endpoints). The other 69 failing endpoints were spread over the RB unit's accumulators behind its tag pipeline and operand select (8 to 6 endpoints each), the transform's operand registers and the basis squares (m2, m4), all within about 90 ps.

No setup repair ran at placement in runs 01 and 02. The fixes for run 03 were a shift register for the divider's numerator bits and a setup repair against placement parasitics before the final legalization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01 (two columns)
     - Run 02 (one column)
   * - synthesized cells
     - 65,584
     - 60,295
   * - placed cells
     - 65,874
     - 61,177
   * - core_clk WNS
     - -83.0 ps
     - -91.6 ps
   * - core_clk TNS
     - -785.6 ps
     - -2,328.8 ps
   * - failing endpoints
     - 29
     - 83
