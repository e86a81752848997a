Run 14: the ECO stage on run 13's routed database
=================================================

Run 14 is the ECO stage of commit ``a812452`` (``flow/eco.tcl``, ``flow/clock_balance.tcl``, ``flow/built_timing.tcl``) run through ``flow/stage.py`` on 8 threads on run 13's routed database (``build/run13/route/route.odb``, the frozen RTL with the flow and constraints of commit ``32cfd27``), and its result judged by a whole ``signoff run``. The stage was run directly, not through ``make eco``, because the back-end stages' keys changed after run 13 (commit ``8ee3e23`` and this one), and ``make`` would have begun again at the clock stage.

Against the ECO stage that run 13 stopped, it changes the following:

- the clock-net split is gone. It put a buffer in front of whole branches (about 1,500 registers behind three level-3 nets), which moved them about 20 ps late against the rest of the tree and cost 397 hold buffers. A branch buffer whose loads see over 250 ps of slew now moves to the centre of its loads instead, and the tree keeps its depth;
- an SRAM whose leaf buffer stands more than 15 um from its clock pin gets a copy of that buffer beside the pin, fed from the same branch net (run 13 hung each SRAM on the leaf net of the register nearest its pin, and the wire to the SRAM slowed the edge at every register of that leaf);
- nets that the stage creates or edits are estimated from placement, where run 13's ECO timed them with no wire at all (EST-0027); the other nets keep their extracted parasitics;
- the flow gives each reset port a minimum delay that stands for shift mode's hold requirement (shift mode times the reset ports against the scan clock's mean arrival over every register; the functional mode has no hold requirement there, so no stage repaired them, and run 13 missed by 52.6 ps). The bound is minus the smallest mean arrival over the corners plus 10 ps: -225.8 ps here. At the slow corner it asks for more delay than shift mode does.

Two faults of the tool were met on the way and worked round in the script: estimating one net alone crashed OpenROAD (signal 11 in ``computeAverageCutResistance``) at an SRAM pin until a whole estimate had run, and after edits made through the database the resizer refused to start (EST-0104, "inconsistent parasitics state"). The stage therefore estimates every net, reads the extracted parasitics back over them, and estimates the edited nets again.

The stage's own lines
---------------------

``build/run13/logs/eco.log``::

   reset ports held to -225.8 ps
   clock move: clkbuf_3_0_0_core_clk_regs, 16 loads at up to 254.5 ps, from (91.9 82.1) to (33.7 68.7)
   clock move: clkbuf_3_6_0_core_clk_regs, 14 loads at up to 398.5 ps, from (163.8 132.6) to (109.1 110.1)
   clock move: clkbuf_3_2_0_core_clk_regs, 21 loads at up to 272.2 ps, from (91.9 98.0) to (29.0 119.7)
   sram clock: u_spectral.u_capture_bank2.u_macro from clkbuf_leaf_79_core_clk_regs (44.4 um away) to sram_clock_leaf_0 on clknet_3_4_0_core_clk_regs
   sram clock: u_spectral.u_capture_bank3.u_macro from clkbuf_leaf_78_core_clk_regs (34.7 um away) to sram_clock_leaf_1 on clknet_3_4_0_core_clk_regs
   sram clock: u_spectral.u_twiddle_ram.u_macro from clkbuf_leaf_74_core_clk_regs (72.6 um away) to sram_clock_leaf_2 on clknet_3_7_0_core_clk_regs
   clock balance: u_reference.buffer\[20\].stored\[0\]$_DFF_P_ stays 51.9 ps from the mean
   clock balance: core_clk, 625 port registers, 0 moved, 0 delay buffers, 1 without a later leaf
   [INFO RSZ-0038] Inserted 3 buffers in 6 nets.
   final |  0 |  2 |  0 |  0 |  1 |  +0.0% |  -7.219 | -7.2 | -7.2 | 1 | u_ring.response_data\[15\]$_SDFFE_PP0P_/SI
   [INFO RSZ-0032] Inserted 85 hold buffers.
   eco: 3458 cells changed, 4515 cells in reach, 3835 nets to route again

Its timing summaries (core_clk; ``build/run13/reports/eco_*_summary.txt``):

.. list-table::
   :header-rows: 1

   * - Point
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - routed database, extracted (with the reset ports' new bound)
     - -17.9 ps at 2 endpoints
     - -147.6 ps at 5
     - -58.8 ps at 30
   * - after the clock edits
     - -17.9 ps at 2
     - -148.4 ps at 9
     - -37.8 ps at 357
   * - after the ECO, extracted
     - -13.9 ps at 1
     - -2.7 ps at 1
     - -2.0 ps at 3

Moving the three branch buffers brought their 51 leaf buffers earlier, so that 357 paths from their registers into the rest of the tree missed fast hold. Hold repair then added 557 buffers (a comparison of the two databases counts 557 new BUFx2 cells; the resizer's closing line reads 85, since the buffer column of its table starts again several times within the run), against 397 in the stage that run 13 stopped. For 550 of its iterations the worst endpoint stood at -82.5 ps on ``u_core_reset_sync.meta``'s D pin, whose new bound asks more at the slow corner than shift mode does. The port-register balance found every core_clk port register within 28 ps of the mean but one, ``u_reference.buffer[20].stored[0]`` at 51.9 ps, for which no leaf within 25 um lies nearer the mean.

A fault of the stage itself: it released every locked cell before the detailed placer, not after it. The placer therefore moved 522 buffers and inverters of the routed database (up to 22.4 um for the moved branch buffers), turned 2,292 tap cells from MY to R0 and moved 66 of them, and the nets of every cell within 0.2 um of these (3,835 nets) were routed again. Commit ``56b0e28`` releases only the cells that the stage locked, and only after the placer; it has not yet been run on a routed database.

Router
------

The router ran a first pass over the whole die again, then repair passes. In its third pass it stopped on DRT-1231 (``Pin lane_slice\[1\].u_ingress.buffer\[3\].payload\[18\]$_DFF_P_/D does not have access point``, an unchanged flop); the stage took up the 14 nets of that flop and its neighbours within 2 um and routed again, which began with the whole-die pass once more.

.. list-table::
   :header-rows: 1

   * - Attempt and pass
     - Time (min)
     - Violations after it
   * - 1, pass 0 (whole die)
     - 29
     - 7,730
   * - 1, pass 1
     - 30
     - 1,571
   * - 1, pass 2
     - stopped on DRT-1231
     -
   * - 2, pass 0 (whole die)
     - 26
     - 9,231
   * - 2, pass 1
     - 25
     - 2,972
   * - 2, pass 2
     - 15
     - 2,736
   * - 2, pass 3
     - 16
     - 1,458
   * - 2, pass 4
     - 8
     - 1,400
   * - 2, passes 5 to 64
     - 2
     - 1,398

The router gave up on the last 1,398 (``eco detailed route violations: 1398``, ``build/run13/reports/eco_drc.rpt``; 540,013 um of wire, 766,843 vias). 1,088 of them are metal spacing on M1 and M2 between re-routed clock nets and the supply rails (874) or signal nets (214); the rest are spacing, end-of-line and short markers on signal nets. The sign-off command's routing check holds the nets that carry a non-default rule (326 clock nets, the tree builder's) to the LEF's spacing and passes, its DRC passes on the 114 windows that it ran, and LVS passes; which of the router's markers the kit's rules would also flag was not traced marker by marker. The clock-net markers are most likely the router's own non-default spacing, which the route stage had met on the same nets before the ECO took them up. Most of the nets taken up had not changed (see the fault above), so commit ``56b0e28`` should leave far fewer; that is not yet shown.

Whole sign-off run
------------------

``signoff run signoff/wear_evm.toml -D build=build/run13 --record --out build/signoff/run14 -j 8``, on the ECO stage's database and a GDS streamed from its DEF by ``flow/gds.py`` (``make gds``'s command), beside the project's own checks, the hand-off views and the picture. It took 25 minutes. The tool's verdict::

   SIGNOFF OPEN wear_evm (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The checks left open, with the tool's worst lines:

- slack: ``setup/func/SS: -0.037655 ns (at least 0), scan_in[0] to u_ring.response_data[15]$_SDFFE_PP0P_/SI; 4 of 26841 endpoints miss, by 0.07711 ns in all``; ``hold/func/FF: -0.001968 ns (at least 0), u_basis.current_values[47]$_SDFF_PN0_/QN to u_basis.u_basis_ram.u_macro/wd_in[47]; 3 of 26830 endpoints miss``; ``hold/shift/FF: -0.005806 ns (at least 0), mf_strobe to u_release.strobe$_SDFF_PN0_/D; 5 of 26473 endpoints miss``. The shift-mode hold from the reset ports (run 13: -52.6 ps) is gone. The scan_in[0] path reads -13.9 ps in the stage's own timing and -37.7 ps here;
- clocks: ``port_skew/func/SS/core_clk: 0.052532 ns (at most 0.047059), u_reference.buffer[20].stored[0]$_DFF_P_/CLK at 0.4421, mean 0.3896; 2 of 276 port registers over`` (run 13: 61.4 ps, 4 over); ``slew/func/TT: 73.318 ps (at most 60), u_decimator_ref.u_third.channel[1].odd_history[148]$_DFF_P_/CLK; 46 of 12980 pins over`` (run 13: 97.3 ps at 42);
- electrical: ``slew/func/SS: 7 pins over; worst _070347_/B 0.4064 ns (at most 0.32)`` (run 13: 29 pins); the fast corner, where run 13 had 14 leaf clock-buffer inputs over, passes.

routing passes with ``note: nets with a non-default rule were held to the LEF's spacing, not to that rule's``; drc passes on 114 of the die's 570 windows (``note: 42766 markers lie in 15 rules that stock blocks break too, and are not judged``). The rtl check passes with the same ``[[retimed]]`` entry and the same notes as run 13 (119 registers behind it never changed in its random cycles; not a full proof).

Figures (``runs/signoff.csv``, written by ``--record``): power 65.4 mW, IR drop 1.44% on VDD and 1.66% on VSS (11.6 mV), cell area 11,150 um2, 540,014 um of wire, setup -37.7 ps, hold -5.8 ps.

The project's own checks on the same database (``make backend-reports``, ``make scan-shift``)::

   core_clk    slow           501.8        317.9      183.9 FAIL
   core_clk    fast           357.6        217.8      139.8 FAIL
   lane_rclk3  slow           167.5        119.8       47.8 ok
   read_pointer1   slow     4           181.9            23.9 ok
   read_pointer3   slow     4           175.7            36.7 ok
   pointer spread passed
   cells 69208 lvt 17610 rvt 44762 slvt 6836
   slvt_pct 9.88 limit 28.00
   shift exceptions: 368 pins, 1 masters, passed
   scan shift: 16 chains passed, 0 failed (151 s)

The core tree's insertion and skew at the slow corner are as before (run 13: 500.4 and 183.0 ps); at the fast corner they fell from 375.8 and 160.4 ps to 357.6 and 139.8 ps. The latest registers are not behind the three branch buffers that moved.

The demonstrations of failure ran on this database too: ``make backend-reports-demo`` (each report fails under its impossible bound, and the shift-exception check prints ``pins named D: failed, 1 problem`` on its bad SDC) and ``make scan-shift-demo`` (``scan shift: 15 chains passed, 1 failed``). The hand-off views were written from it, one Liberty corner a session (``build/run13/views``: GDS, LEF, slow and fast Liberty, netlist, SPEF, the SDC of both modes).

Congestion
----------

Run 13's global route had no overflow and used 14.67% of the resources. On run 14's database, ``make picture`` also draws OpenROAD's estimated routing congestion (RUDY, from pins and nets, not from the router) into ``runs/congestion.png`` and sums its 0.57 um bins (``runs/congestion.txt``): median 67.7%, 90th percentile 89.2%, worst 141.7%, 2.51% of the bins over 100%. The hottest area is the reference buffer's block in the south-west; the SRAMs read high because RUDY counts the wires over them too.

Tried at the clock stage and left out
-------------------------------------

The same move, applied at the clock stage to every branch buffer more than 30 um from its loads' centre (run 13's scan database, 8 threads, not committed), moved 40 buffers and made the tree worse on placement parasitics: core_clk's latest sink at 503.9 ps against run 13's 474.0, setup -225.5 ps at 77 endpoints before repair. At the clock stage the builder's tree is balanced on estimates, and moving its buffers breaks that balance; the routed tree's slow branches are a matter of the route.
