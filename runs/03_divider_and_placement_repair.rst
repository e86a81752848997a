Run 03: divider bit select, and setup repair at placement
=========================================================

Two changes followed run 02 (commit ``60e8518``). The divider now takes each numerator bit from a shift register loaded at its start, in place of a 96-to-1 select by the position count in front of its 52-bit add. The detailed placement stage also ran ``repair_timing -setup`` against placement parasitics before its final legalization.

Synthesis, floorplan and global placement ran as before. The repair started from its own estimate of the failing paths, which was far worse than the report of run 02 (the report stage and the repair read parasitics at different points)::

   [INFO RSZ-0099] Repairing 284 out of 284 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -239.778 |   -18810.7 |   -13574.8 |    284 | u_basis.m4\[13\]$_DFF_P_/D

It printed no further iteration in 28 minutes on one to two cores, while the clock-tree stage's repair ran beside it on eight threads, and it was stopped as not converging. The repair was taken out of the placement stage again, and the stage was rerun from the same global placement, so run 03's figures come from the divider change alone (see the run table). Setup repair is left to the stage after the clock tree, where the propagated clocks and the hold repair need it anyway.

Rerun from the same global placement without the repair::

   synth_cells 59956
   core_clk     wns_ps     -236.5 tns_ps   -12864.6 failing_endpoints 231
   placed_cells 61653
   slvt_pct 4.7

The divider left the list of failing paths, but the basis generator's squares came back far worse than in run 02: the final add of the carry-save square (``fourth_carry_reg`` to ``m4``, ``square_carry_reg`` to ``m2``) was again a ripple chain of 23 MAJ cells, 1,120 ps long with two wire buffers at its start. The RTL of the basis generator did not change between runs 02 and 03. ABC's mapping of the same adder therefore moved by about 150 ps with an unrelated change elsewhere, because at a 700 ps target and with no wires in its model a MAJ chain still looks fast enough to it. Run 04 maps against 500 ps.
