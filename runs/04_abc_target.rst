Run 04: ABC against a 500 ps target
===================================

Run 03 had shown the basis generator's final carry-save adds mapped as ripple chains of MAJ cells that missed by 236 ps. Run 04 repeated run 03 with ABC's target lowered from 700 to 500 ps (``-D 500`` is in the ABC command of the synthesis log) to see whether ABC would then build them as parallel-prefix adders.

It gave the same netlist, 59,956 cells, and the same placed result::

   core_clk     wns_ps     -236.5 tns_ps   -12864.6 failing_endpoints 231

ABC's speed script therefore does not restructure these adders at any target it can already meet in its wire-free model, and the setting went back to 700 ps. The fix has to be in the RTL of the basis generator: the square and fourth-power stages end in a 24-bit and a 27-bit add of the carry-save vectors in one cycle, behind registers that the placer put about 140 ps of wire away. Splitting those adds over the existing stages (the low bits' carry a stage earlier) is the next change. It was not made in this session.
