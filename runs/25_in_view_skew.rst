Runs 25 to 27: the core clock tree within its limits
====================================================

Runs 25 to 27 take back run 24's RTL (the RB unit's registered step and bank parity copies, the transform's carry-select differences), change the clock stage where run 24's tree went one level too deep, and judge skew within one timing view, as the specification now defines it. Run 25 ran the clock stage twice on run 24's placement and went on to both ECO rounds. Run 26 is ``make signoff`` in a fresh clone with ``build/`` empty, and run 27 adds a last ECO stage to it. All stages ran on 8 threads.

The measure
-----------

``scripts/clock_report.tcl`` took skew from ``report_clock_latency``: the latest sink's late arrival less the earliest sink's early arrival. That puts the 5% OCV on the whole clock path of both sinks in opposite directions, the common trunk included, which every setup and hold check credits back. The report now judges skew within one view, the late arrivals at the slow corner and the early arrivals at the fast corner, and prints the cross-view figure beside it without judging it. It also checks that its own scan of the sinks finds the same latest late and earliest early arrival as ``report_clock_latency``, so that both see the same sinks. The earlier databases by both measures (extracted parasitics):

.. list-table::
   :header-rows: 1

   * - Database
     - Insertion, slow (ps)
     - Skew in view, slow / fast (ps)
     - Skew across views, slow / fast (ps)
   * - run 20c, final
     - 348.7
     - 147.8 / 105.4
     - 176.1 / 144.1
   * - run 24, final
     - 354.1
     - 58.4 / 49.9
     - 99.1 / 91.4

The definition alone moves run 20c's figure by 28 ps and leaves it far over the limit. Run 24 meets the skew limit by either view's measure and misses insertion.

Why run 24's spectral gate went five levels deep
------------------------------------------------

The clock stage copies a gate for every tap region that holds at least 16 of its registers, and a smaller share joined the gate's largest share. On run 24's placement the spectral unit's gate had 1,043 registers in the region of column 1, south (x = 76 to 143 um), and shares of 9, 9 and 1 registers elsewhere. The nine at x = 234 to 236 um joined the main share, which then spanned 72 to 236 um; the tree builder gave it 66 leaves and an H-tree one level deeper. On run 20c's placement the same east share held 36 registers and had its own copy.

Run 25a: small shares join the nearest copy
-------------------------------------------

A small share now joins the copy whose registers' centre is nearest, and gates on one tap of gates have leaf trees of one depth (up to 100 registers, up to 400, more), because a tap is tuned as a whole: one tap of run 24 carried gates of 30 and 1,062 registers at the feed and spread 212 to 338 ps. The spectral gate's main share came to 1,052 registers at four levels. The clock stage (placement estimates)::

   tree tuning 8: target 271.4 ps, taps -25.0 to +59.8 ps off it, 4 changes
   core_clk    slow  late           376.0       376.0       256.0    120.0         154.7 FAIL

The latest sinks were now gates' taps at the top of their ladder, the feed of the west side: the spectral share (four levels) at 323 to 340 ps, the reference decimator's at 342 ps, and four basis registers at 350.8 ps, which had joined a share 110 um away. The west feed drove eleven taps over 71 x 122 um and came out 13 ps after the west side buffer that it stands for.

Run 25b: no copy deeper than three levels, a feed a column
----------------------------------------------------------

Three changes followed from run 25a's tree: a small share joins the nearest copy only within one column's pitch (70.8 um) and otherwise gets a copy of its own; shares are cut at 400 registers (the spectral gate's main share into three, its column 2 share into two), so no copy needs four levels; and each column has a feed of its own on the centre's net. The clock stage::

   clock gates: 166, 32 of them copies
   tree tuning 8: target 285.1 ps, taps -29.9 to +25.3 ps off it, 4 changes
   cts             core_clk setup slow +4.4 ps, hold slow +24.1, hold fast +1.6
   core_clk    slow  late           341.4       341.4       249.7     91.6         124.8 FAIL
   core_clk    fast  early          253.2       216.7       150.8     65.8         102.3 ok

The latest sinks are now register taps (the tap of column 1, north, at 305.9 ps mean), and no gate's tree passes them. The earliest are two copies of four registers each that drive their registers directly (233 ps) and a copy of 39 registers (245 ps). After global route (the clock report with placement estimates, since the database keeps no global routes), 344.2 ps and 93.7 ps at the slow corner, 253.7 ps and 66.8 ps at the fast corner, no overflow, and setup -0.3 ps at one endpoint (run 24: -15.1 ps at 3).

Detailed routing took 21 minutes and left no marker. On the routed and extracted database, before the ECO::

   core_clk    slow  late           300.1       300.1       215.2     84.9         115.2 FAIL
   core_clk    fast  early          217.1       187.0       127.2      59.8         89.9 ok

Mean arrivals at the slow corner, 10 ps bins: 200:8 210:43 220:245 230:1303 240:2889 250:3700 260:1716 270:450. Insertion is 50 ps under its limit, and the skew misses by 5 ps at the slow corner on 51 early sinks. The ECO's pads now raise only branches that lie more than 40 ps (35 ps fast) below the latest sink, and they put 29 buffers in the first round and 5 in the second::

   clock pads: latest sinks at 279.3 and 202.0 ps, padded to 239.3 and 167.0 ps, 2 branch chains, 27 sink chains, 29 buffers, 0 branches held by setup slack
   eco detailed route violations: 0
   core_clk    setup slow wns_ps       7.5 tns_ps        0.0 failing_endpoints 0
   core_clk    hold  fast wns_ps       0.2 tns_ps        0.0 failing_endpoints 0

After the first ECO round::

   core_clk    slow  late           300.3       300.3       233.2     67.1          99.0 ok
   core_clk    fast  early          217.1       187.0       137.2     49.8          79.9 ok

The earliest sinks left are four basis carry registers on a copy that drives them directly (217.3 ps mean), which their own setup slack keeps from a pad.

Run 26: make signoff in a fresh clone
-------------------------------------

Run 26 is ``make signoff`` in a fresh clone of commit ``fab60e6`` with ``build/`` empty, on 8 threads. A first start at commit ``a1a3166`` was stopped in detailed routing, because CI's four-state step failed on that commit: Icarus refused two enum assignments of the RB unit's sequencer written as conditional expressions, which ``fab60e6`` writes as if and else. Synthesis then gave 60,607 cells (run 24: 61,005), so run 26's databases are not run 25's. Its clock stage::

   clock gates: u_basis.u_pipe_gate.u_icg keeps 4 registers 150 um from its nearest share on a copy of its own
   clock gates: u_spectral.u_clock_gate.u_icg keeps 2 registers 84 um from its nearest share on a copy of its own
   clock gates: 158, 24 of them copies
   core_clk    slow  late           352.9       352.9       268.2     84.7         120.4 FAIL
   core_clk    fast  early          258.2       223.9       165.6     58.3          92.7 ok

After global route (placement estimates) 355.1 and 85.3 ps at the slow corner, 260.4 and 58.9 ps at the fast corner, with no overflow. Detailed routing took 18 minutes with no marker, and the routed tree read 316.7 ps and 81.1 ps at the slow corner. The first ECO round put 9 pads, the last none. The clock report on the final database (``make backend-reports``)::

   core_clk    slow  late           316.8       316.7       245.2     71.5         105.2 ok
   core_clk    fast  early          230.2       198.9       154.4     44.5          75.8 ok
   lane_rclk3  slow  late           150.5       150.5       133.9     16.6          36.6 ok
   clock report passed

The whole ``signoff run``::

   FAIL  slack        34 of 36 items passed, 394 s
         fail setup/func/SS: -0.006019 ns (at least 0), u_spectral.read_word[119]$_DFF_P_/QN to u_spectral.d_sum[20]$_DFF_P_/D; 1 of 26893 endpoints miss, by 0.006019 ns in all
         fail hold/shift/FF: -0.005678 ns (at least 0), ref_valid to u_reference.input_valid$_SDFF_PN0_/D; 1 of 26525 endpoints miss, by 0.005678 ns in all
   SIGNOFF FAIL wear_evm (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and so did the project's own: pointer spread (189.4 ps and 49.5 ps at worst), SLVT share (9.97%), the shift exception's proof, the scan shift through 16 chains and the four-state check. The views check passed but for the GDS's empty SRAM cells, and the model comparison passed at both corners.

Two causes. The ECO's last round swapped the input pins of one cell on the worst path, estimated the path at +16.3 ps and routed again only the nets of the one cell whose place, master or orientation had changed (a hold buffer): a pin swap changes none of the three, so the swapped nets kept their routes, and the path came out at -6.0 ps. Shift mode times the core inputs from the mean arrival over every register, which the lane and ring trees pull ahead of the core clock's mean, and the flow's hold repair, which times them from the core clock's mean as the functional mode does, did not see the 5.7 ps.

Run 27: a last ECO stage
------------------------

``flow/eco_fix.tcl`` (``make eco-fix``) follows the last round: setup repair by sizing alone (no pin swap, no buffering) with 10 ps in hand, hold repair with 5 ps in hand, and a second minimum input delay on the core inputs from the register nearest the mean of all registers, as the flow already times the scan inputs. The last round now writes ``eco_last/eco_last.odb``, and the new stage writes ``final/final.odb``. Tried first on a copy of run 26's final database::

   core inputs also held from u_decimator_fb.u_third.channel[1].odd_history[110]$_DFF_P_/CLK, 2.1 ps from the mean of all registers
   core_clk    hold  fast wns_ps      -5.5 tns_ps       -5.5 failing_endpoints 1
   [INFO RSZ-0051] Resized 26 instances: 22 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0032] Inserted 35 hold buffers.
   eco fix: 58 cells changed, 265 nets to route again
   eco fix detailed route violations: 0
   core_clk    setup slow wns_ps       8.8 tns_ps        0.0 failing_endpoints 0
   core_clk    hold  fast wns_ps       5.3 tns_ps        0.0 failing_endpoints 0

Run 27 is ``make signoff`` at commit ``1d58505`` in run 26's clone. Every stage up to the ECO's last round found its inputs unchanged by content and was kept; the last round's database and its files were moved by hand from ``final/`` to ``eco_last/``, the new path of that round's output, so that its content key found them. The new stage, the GDS, the views, the whole ``signoff run`` and the project's checks ran on the result.

Run 27's last stage repeated the trial exactly (``eco fix: 58 cells changed, 265 nets to route again``, setup +8.8 ps, hold +5.3 ps at the fast corner, 0 markers). The whole ``signoff run``::

   PASS  slack        36 of 36 items passed, 327 s
   PASS  clocks       25 of 25 items passed, 700 s
   PASS  rtl          7 of 7 items passed, 1043 s
   SIGNOFF PASS wear_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at the slow corner is +8.8 ps (``u_spectral.u_fft.lower_select[3]`` into ``u_spectral.d_sum[20]``), hold +5.3 ps at the fast corner in both modes, the core port registers within 26.0 ps of the mean, and static IR drop 0.96%. The project's checks on the same database pass: the clock report (core_clk 316.8 ps, skew 71.5 ps slow and 44.5 ps fast within one view, the same figures as run 26), pointer spread (189.4 ps and 49.5 ps at worst), SLVT share (9.97% of 66,272 cells), the shift exception's proof, the scan shift (``scan shift: 16 chains passed, 0 failed (175 s)``) and the four-state check. The views check passes but for the GDS, whose SRAM cells are empty because the kit ships no SRAM layout, and the model comparison passes at both corners (at most 1.0 ps optimistic and 0.8 ps pessimistic). ``signoff run --release`` on the same database, after the pending list was emptied (commit ``2c55bb3``, which changes no input of any stage)::

   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS wear_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults


Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (core_clk)
     - Run 24
     - Run 25a
     - Run 25b
     - Run 26 and 27
   * - clock stage, insertion / skew in view, slow (ps, placement estimates)
     - 409.6 / 153.6
     - 376.0 / 120.0
     - 341.4 / 91.6
     - 352.9 / 84.7
   * - clock stage, skew in view, fast (ps)
     - 107.8
     - 92.7
     - 65.8
     - 58.3
   * - tuning's last taps off the median (ps)
     - -33.9 to +59.9
     - -25.0 to +59.8
     - -29.9 to +25.3
     - -30.2 to +30.9
   * - setup at the clock stage (ps)
     - -10.5 at 4
     - -3.4 at 1
     - +4.4
     - +2.1
   * - routed before the ECO, insertion / skew slow (ps)
     - not measured by the report (latest sink 338.4 ps as the mean of early and late arrival)
     - not routed
     - 300.1 / 84.9
     - 316.7 / 81.1
   * - after the ECO, insertion / skew in view slow / fast (ps)
     - 354.1 / 58.4 / 49.9
     - not routed
     - 300.3 / 67.1 / 49.8
     - 316.8 / 71.5 / 44.5
   * - clock pads
     - 1,275
     - not routed
     - 34
     - 9
   * - whole sign-off run
     - not run
     - not run
     - not run
     - run 26: SIGNOFF FAIL (slack); run 27: SIGNOFF PASS, 28 passed

What was not done
-----------------

Run 25 reused run 24's databases up to scan stitching: their inputs were unchanged except for the clock tree's settings in ``flow/settings.tcl``, which the stages before the clock stage do not read, and their content keys were written again by hand so that they were kept. Its clock stage and everything after it ran from the scripts of commit ``a1a3166``, except for one log line of the clock stage and comments of the pad script, changed afterwards.

Run 27 is not a fresh-clone run: it kept run 26's stages up to the ECO's last round, and that round's output was moved by hand to its new path. A fresh clone of the release commit was not run end to end. The last ECO stage was written after run 26 and tried on a copy of its database before run 27, so its fix rests on one database.

The design aim of 65 ps of skew at the slow corner was missed (run 25: 67.1 ps; runs 26 and 27: 71.5 ps), and at the clock stage and after global route the skew read 84.7 to 93.7 ps with placement estimates, over the limit before the ECO. The aim of 335 ps of insertion was met with 18 ps to spare. Hold at the fast corner passes by 5.3 ps. The ECO's first two rounds still do not route again the nets of a cell whose input pins they swap (the cause of run 26's -6.0 ps), which was left as it is so that runs 26 and 27 share those rounds.
