Runs 25 and 26: the core clock tree within its limits
=====================================================

Runs 25 and 26 take back run 24's RTL (the RB unit's registered step and bank parity copies, the transform's carry-select differences), change the clock stage where run 24's tree went one level too deep, and judge skew within one timing view, as the specification now defines it. Run 25 ran the clock stage twice on run 24's placement and went on to both ECO rounds. Run 26 is ``make signoff`` in a fresh clone of the release commit with ``build/`` empty. All stages ran on 8 threads.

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

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (core_clk)
     - Run 24
     - Run 25a
     - Run 25b
   * - clock stage, insertion / skew in view, slow (ps, placement estimates)
     - 409.6 / 153.6
     - 376.0 / 120.0
     - 341.4 / 91.6
   * - clock stage, skew in view, fast (ps)
     - 107.8
     - 92.7
     - 65.8
   * - tuning's last taps off the median (ps)
     - -33.9 to +59.9
     - -25.0 to +59.8
     - -29.9 to +25.3
   * - setup at the clock stage (ps)
     - -10.5 at 4
     - -3.4 at 1
     - +4.4
   * - routed before the ECO, insertion / skew slow (ps)
     - not measured by the report (latest sink 338.4 ps as the mean of early and late arrival)
     - not routed
     - 300.1 / 84.9
   * - after the ECO, insertion / skew in view slow / fast (ps)
     - 354.1 / 58.4 / 49.9
     - not routed
     - 300.3 / 67.1 / 49.8
   * - clock pads
     - 1,275
     - not routed
     - 34

What was not done
-----------------

Run 25 reused run 24's databases up to scan stitching: their inputs were unchanged except for the clock tree's settings in ``flow/settings.tcl``, which the stages before the clock stage do not read, and their content keys were written again by hand so that they were kept. Its clock stage and everything after it ran from the scripts of run 26's commit, except for one log line of the clock stage and comments of the pad script, changed afterwards. The design aim of 65 ps of skew at the slow corner was missed by 2.1 ps, and at the clock stage and after global route the skew read 91.6 and 93.7 ps with placement estimates, over the limit before the ECO. Hold at the fast corner is thin after the first round (+0.2 ps in the ECO's view).
