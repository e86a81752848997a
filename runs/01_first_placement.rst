Run 01: first placement of the full design
==========================================

The whole RTL at two correlation columns went through ORFS synthesis at the slow corner and the team's stages to detailed placement, with scan flops swapped in, 5% derates, the uncertainties and the typical-only SRAM derate of 10%. The run used commit ``168a680`` plus the flow files of ``ac2c2ad`` (the flow and the RTL landed within the same hour).

Synthesis gave 65,584 cells, a third more than the 50,000 that the plan expected. The spectral unit alone came to about 17,500 cells against a budget of 9,500, because the butterfly's exact 20 x 17-bit complex product needs about 1,800 cells a multiplier, and the decimators to about 11,000 against 9,000, mostly their 990 flops of sample history each. The floorplan at 53% utilization then came to a die of 297.8 x 189.8 um (core 288.7 x 180.6 um).

The placed design met every clock but ``core_clk``::

   core_clk     wns_ps      -83.0 tns_ps     -785.6 failing_endpoints 29
   lane_rclk0   wns_ps     4278.2 tns_ps        0.0 failing_endpoints 0
   ring_clk     wns_ps     3167.1 tns_ps        0.0 failing_endpoints 0
   unconstrained_endpoints 0
   placed_cells 65874
   slvt_pct 6.4

The failing paths were logic depth in the RTL, not placement. The worst three ran in the basis generator from the carry-save square to ``m2`` (-83.0 ps), and the next two in the RB unit, where the 12-bit parity that picks the capture bank sat in front of the operand select and an adder (-36.6 ps). The pointer-bus and lane paths had over 600 ps of slack.

The fixes that followed were a registered bank parity in the RB unit, a split of the basis generator's square, and a choice of one correlation column, which brings the placed count nearest to 50,000 (see run 02).

The picture showed the ingress band at the west edge sparsely used and the channels between the capture SRAMs filled with the spectral unit's cells, as intended.
