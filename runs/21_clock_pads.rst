Run 21: core clock branches padded toward the latest sink
=========================================================

Run 21 is an attempt on the core clock tree's skew, the one class that run 20c left open: 176.1 ps at the slow corner against the specification's 80 ps. It starts from run 20c's routed database: the stages up to detailed routing were copied from run 20c's build with their content keys and found up to date, and the two ECO rounds of commit ``3d58272`` ran on it (8 threads). The result was judged with ``scripts/clock_report.tcl`` and the ECO's own timing; the whole sign-off run was not run on it. The padding was then taken out of the flow again (see the end), so the release stays at run 20c.

What the skew figure is made of
-------------------------------

The clock report takes the latest late arrival and the earliest early arrival over every sink of ``core_clk``, with the constraints' early and late derates (0.95 and 1.05) and extracted parasitics. On run 20c's final database the same sink differs by 16 to 18% between its early and late arrival (``u_spectral.u_rb.power_y[27]``: 295.4 and 348.7 ps), since every stage of its path is derated; the mean of the two spreads 135.3 ps over the tree (186.8 to 322.1 ps). So the derates alone cost about 50 ps of the 80 at an insertion of 330 ps, and the sinks must lie within about 35 ps of each other (mean of early and late) to meet the limit.

Run 20c's sinks at the slow corner, mean of early and late arrival, by the structure above them (``scripts/clock_sinks.tcl`` on run 20c's final database, summed by ``scripts/clock_sinks.py``; ``icg+N``: a gate and N levels below it, ``tap/+N``: a register tap and N levels)::

   class               n     min    mean     max
   gate/icg+2       4929   186.8   252.5   280.6
   gate/icg+3       3049   222.4   265.7   320.5
   gate/icg+4        913   300.7   309.4   322.1
   tap/+2            133   202.9   226.8   236.3
   tap/+3           1155   243.0   255.0   271.4
   tap/+4            150   254.1   258.7   264.6
   slow arrival, 10 ps bins: 180:20 200:2 210:46 220:626 230:567 240:830 250:4736 260:1206 270:526 280:69 290:533 300:761 310:396 320:11

The latest sinks are the spectral unit's registers behind its main gate (a feed buffer, a tap of gates, the gate and four leaf levels, up to 322.1 ps); the earliest are a copy of the feedback decimator's gate that drives 20 registers through two levels (186.8 ps).

Padding at global route (stopped)
---------------------------------

The first version padded each early branch with one BUFx2 a round in the global route stage, with an incremental global route and its estimate after each round. The estimate put the latest sink at 377.8 ps where the routed database has 322.1 ps, and moved it between rounds (373.9, 390.3, 408.4, 390.7 ps), since each round's reroute changed the trunk's nets; after 11 rounds and 642 pads the stage stopped in ``repair_design`` with ``[ERROR EST-0104] inconsistent parasitics state``. A balance set on an estimate 55 ps off the routed tree was not carried on to routing.

Padding in the ECO
------------------

``flow/clock_pad.tcl`` walks the tree from the root on the extracted parasitics. A buffer, inverter or gate whose latest sink is at least one pad's delay (18 ps slow, 12 ps fast) early at both corners gets a chain of BUFx2 pads in front of its input, as many as its gap holds, and its branches below count that delay; the delay above a sink stays within the setup slack of the paths that start there, less 20 ps; a net that leads to the latest sink keeps its pins. A pad changes the pins of the net that fed its branch. On run 20c's routed database, estimating that net alone from placement put 37 ps on the latest sink in one round, and keeping its extracted parasitics dropped its wire to the moved pin, so that pads showed next to no delay (trials on that database, not committed). ``flow/spef_repin.py`` therefore renames the branch's pin to the chain's first pad in the extracted parasitics, and those are read again.

First round (``make eco``)::

   clock pads: latest sinks at 322.1 and 244.0 ps, 382 chains, 788 buffers, 159 branches held by setup slack
   spef_repin: 382 pins moved, 1427 references renamed
   core_clk    hold  fast wns_ps     -33.3 tns_ps     -969.8 failing_endpoints 159
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 1153 cells changed, 2222 cells in reach, 4189 nets to route again
   core_clk    setup slow wns_ps      20.6 tns_ps        0.0 failing_endpoints 0
   core_clk    hold  fast wns_ps     -13.4 tns_ps      -46.5 failing_endpoints 9

The hold misses were shift paths into scan inputs whose flops now arrive later than their chain neighbours. The clock report on the first round's routes: 349.3 ps of insertion and 150.1 ps of skew at the slow corner, 263.8 and 125.8 ps at the fast one.

Second round (``make eco-last``), on the first round's routes::

   clock pads: latest sinks at 322.9 and 244.4 ps, 324 chains, 351 buffers, 75 branches held by setup slack
   core_clk    setup slow wns_ps      19.0 tns_ps        0.0 failing_endpoints 0
   core_clk    hold  slow wns_ps      20.6 tns_ps        0.0 failing_endpoints 0
   core_clk    hold  fast wns_ps       2.3 tns_ps        0.0 failing_endpoints 0

The clock report on the final routes::

   clock       corner   insertion_ps  earliest_ps    skew_ps
   core_clk    slow           367.8        215.0      152.8 FAIL
   core_clk    fast           274.0        147.0      126.9 FAIL

Of 10,329 sinks (registers and the eight SRAM clock pins), 9,772 now arrive between 290 and 330 ps (mean of early and late; ``scripts/clock_sinks.py``)::

   slow arrival, 10 ps bins: 230:34 240:89 250:120 260:73 270:131 280:106 290:433 300:3756 310:4970 320:613 340:4
 Four of the basis generator's carry registers arrive at 343.0 ps: a second-round pad inside the basis pipe tree (``clock_pad_806``) came out about 20 ps later than its estimate, and set the insertion over its limit. 553 sinks stay between 215 and 290 ps, held by setup slack: 229 of them in the rb unit, 67 in the reference decimator's third stage, 44 in the matrix's column 0 and 37 in the transform.

Cause
-----

The sinks that cannot move are the rb unit's step index and sweep flops and the flops on their leaves (``u_spectral.u_rb.step_index``, ``sweep``, ``issue_odd_bank``, ``read_word``), on the east copy of the spectral gate. Run 20c's worst path starts there and ends in the spectral unit's main gate group: ``step_index[3]`` to ``w_difference[17]``, 917 ps of data path at the slow corner through 24 cells, launched at 272.1 ps (late) and captured at 287.9 ps (early) with 10.3 ps of reconvergence credit, +2.4 ps. Its launch is about 58 ps before its capture (mean of early and late: 252 and 310 ps). With both at one arrival, the late launch and early capture of the same 300 ps would cost that path about 60 ps. The step table's path from the step index to the twiddle difference and sums is too long for one 941 ps cycle without that skew, and closing the skew needs that path shortened in the RTL (a registered decode of the step index, whose next value is known a cycle ahead) before the tree can be padded to one arrival. With pads as quantized here (18 ps), the insertion held at 350 ps leaves no margin either.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20c
     - Run 21
   * - core_clk insertion, slow / fast (ps)
     - 348.7 / 263.6
     - 367.8 / 274.0
   * - core_clk skew, slow / fast (ps)
     - 176.1 / 144.1
     - 152.8 / 126.9
   * - sinks within 290 to 330 ps (of 10,329)
     - 1,701
     - 9,772
   * - clock pads
     - 0
     - 1,139
   * - setup slow, ECO's view (ps)
     - +2.4
     - +19.0
   * - hold fast, ECO's view (ps)
     - +3.0
     - +2.3

Run 21 misses both the insertion and the skew limit, with 1,139 more clock buffers, and the whole sign-off run was not run on it. The padding was taken out of the flow again, and the release stays at run 20c; ``flow/clock_pad.tcl`` and ``flow/spef_repin.py`` remain in commit ``3d58272``.
