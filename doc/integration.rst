Wear-EVM integration
====================

Wear-EVM is delivered to the front-end SoC as one hard block, ``wear_evm``, of 292.14 x 189.81 um on ASAP7 with eight SRAMs inside it. The SoC places two of them. Each block has its own four lanes, its own strobe and reference input, its own egress and result ports, and a node on the register ring. What the ports carry is given in the Wear-EVM interface document, and the structure behind them in the Wear-EVM specification. This document gives what the SoC needs beyond that to clock, reset, time, supply and place the block, and how its views were made and checked.

Figures come from run 33, the release run of release 1.2.2 (commit ``724d467``), unless the text says otherwise. Release 1.2.2 carries the four RTL mends of release 1.2.1 and the 10% derate of the SRAM models' setup and hold checks. It also names the RB unit's bank parity copies so that the sign-off comparison with the RTL pairs them, and changes two steps of the ECO (the core inputs' shift-mode hold and the clock pads). Run 33 is ``make signoff`` in the working checkout, from synthesis on, not in a fresh clone. Its last ECO round was stopped once, and the same command then went on from the first ECO round with the earlier stages kept by their content keys, through the GDS and the views to the whole ``signoff run`` and the project's own checks. Release 1.2.1 is commit ``157d2d5``, run 32, and release 1.2 is commit ``fb8bbab``, run 30.

The whole ``signoff run`` inside ``make signoff`` failed only on the two ``rtl`` rows that ``signoff/pending`` still held from release 1.2.1, under which nothing failed. With the list emptied, a second whole ``signoff run`` of the same build ended ``SIGNOFF PASS wear_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, so the block is signed off at release 1.2.2. ``signoff run --release`` on the same build ended ``SIGNOFF PASS wear_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (33 of 33 recorded figures within bounds). Setup in the functional mode passes by 15.7 ps at the slow corner (``u_array.column_slice[0].u_column.b_imag[5]`` into ``partial_imag_sum[5]``). Hold at the fast corner passes by 5.0 ps in both modes (``u_basis.feedback_delay[90]`` into the scan input of ``u_basis.feedback_delay[136]``). The project's clock report passes, with the core clock tree within the specification's limits for insertion and skew (see Port timing). Its reports of pointer spread, SLVT share and shift exceptions, the scan shift check on all 16 chains and the four-state reset check pass as well. ``make views-check`` fails on the empty SRAM cells of the GDS alone (see Views), so ``make signoff`` ends with an error.

Release 1.1 names commit ``2c55bb3``, whose signed-off database (run 27) that commit does not rebuild. Run 27 kept the stages of run 26 up to the ECO's last round and ran a last fix stage on that round's output, and run 28, a fresh clone of ``2c55bb3`` on another machine, stopped in that fix stage with RSZ-0074 after reading -7.2 ps of setup at ``u_spectral.d_sum[20]``. Release 1.2 changes the ECO stages only (``runs/29_eco_rebuild.rst``).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency
     - Source on the SoC
   * - ``core_clk``
     - north edge, at its centre
     - 1,062.5 MHz
     - derived from the same reference as the lane clocks
   * - ``lane_rclk0`` to ``lane_rclk3``
     - west edge, each beside its lane's data pins
     - 122.88 MHz
     - the recovered clock of each lane of the observation receiver's link
   * - ``ring_clk``
     - north edge, west of ``core_clk``
     - 125 MHz
     - the register ring's clock
   * - shift clock
     - all six clock pins
     - 100 MHz
     - the SoC's scan clock, with ``scan_en`` high

The lane and ring clocks are asynchronous to every other clock, and the block crosses between them itself (specification, Register ring and crossings). The egress cadence keeps the lane buffers' fill steady only when ``core_clk`` and the lane clocks derive from one reference (interface, Clocks and resets). Each block takes the recovered clocks of its own four lanes.

Resets
------

Each domain has its own active-low reset pin. A pin may be asserted at any time and released in any order against the others. The block synchronizes every pin in each domain that watches it, so the SoC needs no reset synchronizer of its own in front of the block, but the domain's clock must run while its pin is low.

.. list-table::
   :header-rows: 1

   * - Pin
     - Minimum low time
     - During reset
     - After release
   * - ``core_rst_n``
     - 36 ``core_clk`` cycles (33.9 ns)
     - ``egr_valid`` and ``res_valid`` low from the second or third edge after the pin falls, the configuration back at its reset values, ring requests answered with an error response
     - the core leaves reset two or three cycles after the pin rises, then runs the restart handshake with the lanes
   * - ``lane_rst_n0`` to ``lane_rst_n3``
     - 4 cycles of the lane's clock (32.6 ns)
     - the core drops the release within three core cycles and flushes all four buffers
     - the lane searches for block lock again
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (32 ns)
     - ``ring_out_valid`` low, the configuration kept, a request in flight lost or carried out without a response (see Register ring)
     - the node waits for a cycle with ``ring_in_valid`` low before it takes a header

The minimum lengths cover the observation of each reset by the far domains (specification, Release path, under Reset lengths). The restart handshake ends at most about 11 lane cycles and 6 core cycles after the last reset pin rises, and the first release then needs a strobe with ``CONTROL.ENABLE`` set and every lane aligned. Until its domain leaves reset, the block ignores ``ref_valid``, ``mf_strobe``, ``res_ready``, ring words and lane blocks. A release made after a reset has the same five-cycle latency as any other (interface, Release and egress).

The reset pins are not timed against a clock at the SoC. The block bounds each pin's path to the first stages of its synchronizers at one core period, and the timing model therefore gives the reset pins setup arcs only. The SoC should declare the reset pins asynchronous and deliver them free of glitches.

Port timing
-----------

The port budgets of the interface document (interface, Ports) count from the mean clock arrival at the block's port registers. An input with a budget B must therefore be stable at the pin B after that mean arrival. An output with a budget B leaves the SoC B of the period for the path from the pin to the register that takes it, with that register clocked at the same mean arrival. Minimum budgets are 0 ps, and 0.3 ns for the lane data. Referred to the clock edge at the block's clock pin, with L the mean arrival and T the period, an input must arrive by L + B and stay until L plus its minimum budget, and an output is valid from L + T - B until L in the next cycle.

.. list-table:: Mean clock arrival at the registers (run 33, sign-off clocks check)
   :header-rows: 1

   * - Clock
     - Slow corner
     - Fast corner
     - Port registers, largest distance from the mean
   * - ``core_clk``
     - 263.5 ps
     - 189.9 ps
     - 18.9 ps slow (``u_reference.input_valid``), 19.4 ps fast (``u_spectral.rb_start``), none of 256 over 47 ps
   * - ``lane_rclk0`` to ``lane_rclk3``
     - 123.0 to 145.5 ps
     - 79.2 to 91.8 ps
     - 9.5 ps
   * - ``ring_clk``
     - 82.2 ps
     - 52.3 ps
     - 2.5 ps

.. list-table:: Core ports referred to the clock edge at ``core_clk`` (run 33's mean arrival)
   :header-rows: 1

   * - Ports
     - Budget
     - Latest at the pin, slow
     - Latest at the pin, fast
   * - ``ref_valid``, ``ref_data``, ``ref_frame``, ``ref_symbol`` (in)
     - 470 ps
     - 733.5 ps
     - 659.9 ps
   * - ``mf_strobe`` (in)
     - 500 ps
     - 763.5 ps
     - 689.9 ps
   * - ``res_ready`` (in)
     - 420 ps
     - 683.5 ps
     - 609.9 ps
   * - ``egr_valid``, ``egr_fb``, ``egr_ref`` (out)
     - 380 ps
     - 824.7 ps
     - 751.1 ps
   * - ``res_valid``, ``res_rb``, ``res_linear``, ``res_nonlinear``, ``res_last`` (out)
     - 420 ps
     - 784.7 ps
     - 711.1 ps

The late clock-to-output of ``egr_valid`` at the slow corner changed between releases, as the model comparison measured it on the routed block:

.. list-table:: ``egr_valid`` late clock-to-output, slow corner
   :header-rows: 1

   * - Release (run)
     - Clock at its register
     - Register to pin
     - Clock-to-output
   * - 1.0 (20c)
     - 279.3 ps
     - 259.4 ps
     - 538.7 ps
   * - 1.1 (26 and 27)
     - 292.2 ps
     - 327.5 ps
     - 619.7 ps
   * - 1.2 (30)
     - 292.2 ps
     - 327.0 ps
     - 619.2 ps
   * - 1.2.1 (32)
     - 252.6 ps
     - 265.4 ps
     - 518.0 ps
   * - 1.2.2 (33)
     - 270.7 ps
     - 222.5 ps
     - 493.2 ps

In release 1.2.1 the figure is 101.2 ps shorter than in release 1.2, with the clock at the register 39.6 ps earlier and the path from the register to the pin 61.6 ps shorter. The ECO does not move it. With the RTL change of release 1.1 the global placer put its register (``u_egress.egr_valid``, SDFHx1) at (98.4, 137.2) um instead of (232.4, 145.5) um, about 240 um of wire from the pin on the east edge instead of 97 um, so the path from QN through two buffers to the output buffer grew by 68.1 ps. The register's clock also arrives 12.9 ps later, because in release 1.0 the clock stage had hung it behind a delay buffer (``clock_delay_2``) and in release 1.1 it sits on a west leaf with none. Neither ECO round moved it or padded its clock. Sign-off times the output against its budget of 380 ps from the mean arrival at the port registers, not from its own register's clock, and that check passed in runs 27, 30, 32 and 33. In release 1.2.2 the global placer put the register at (235.1, 175.2) um, and the figure is 24.8 ps shorter than in release 1.2.1.

The SoC's clock tree must allow for the block's own tree. Its registers that exchange data with the block should see the clock L after the block's clock pin, so the block's clock pins are balanced as sinks with that insertion delay. The late libraries written from run 33's database carry the core tree as clock tree path arcs on ``core_clk``, 229.6 ps to 306.5 ps for a rising edge at the slow corner and 163.5 ps to 233.2 ps at the fast corner, without derates.

The clock report (``scripts/clock_report.tcl``, extracted parasitics) measures the core tree as the specification defines it (specification, Floorplan). Insertion is 332.9 ps, the latest late arrival at the slow corner, against 350 ps. Skew within one view is 70.4 ps among the late arrivals at the slow corner and 55.0 ps among the early arrivals at the fast corner, against 80 ps, so both limits are met. The report also prints the latest late arrival less the earliest early arrival, 106.2 ps at the slow corner and 90.5 ps at the fast corner, without judging it. The lane trees reach their latest sinks within 166.1 ps, with at most 13.0 ps of skew within one view.

Timed with the Liberty model, the block needs no conversion of budgets, because the model's arcs are referred to its clock pins. The model already carries the functional mode's derates, so the SoC must not derate its arcs again (see Views).

Reference stream
----------------

At the release point the newest reference sample written into the block must lie 0 to 64 samples after the reference sample paired with the first feedback sample (interface, Release and egress, under Reference pairing). At 983.04 MSPS the 64 samples are 65.1 ns. The SoC must therefore delay the reference tap after crest reduction so that, with ``REF_OFFSET`` set, the reference stream leads the feedback it pairs with by no more than 64 samples and never lags it. The block's buffer of 72 entries holds the 64 samples with the four that arrive or drift before the first read and one of write phase, 69 in all (specification, Reference delay). A miss sets ``STATUS.REF_WINDOW`` and leaves the pairing undefined, and a drift beyond the buffer sets ``STATUS.REF_DISTANCE``. A release is refused until a sample marked by ``ref_frame`` has been written since the last core reset.

Register ring
-------------

Only one request may be outstanding on the whole ring. With both blocks on one ring, the host sends the next request to either block only after the response to the last one has come back. Each block answers within 16 ring cycles of the request's last word, except a write to part 7 of the twiddle window during a transform, which is answered when the transform ends. A transform takes about 49,300 core cycles (specification, Spectral unit), so the host's time-out for such a write must exceed 46.4 us. At a ring reset a request in flight may be lost, or may have taken effect without a response. The host repeats a read, or a write to a plain register. Before it repeats a write to ``MATRIX_STATUS``, ``STATUS`` or ``REFUSED_COUNT``, or a capture command, it reads back what the write would have changed to see whether it landed: ``MATRIX_STATUS`` and ``STATE`` bit 8 for a ``MATRIX_STATUS`` write, ``STATUS`` or ``REFUSED_COUNT`` for a write to that register, and ``STATE`` bit 6 for a capture command. The first node after the host takes hop count 1 and the second hop count 2 (interface, Register ring). A second request while one is outstanding is passed over without a response.

Supplies and power
------------------

The block has one supply, VDD (0.7 V at the typical corner, 0.63 V at the slow corner), and its ground VSS. Both are pins on M7, the block's top supply layer, as full-height straps from y = 4.581 um to 185.229 um, 0.544 um wide and on a 10.8 um pitch. VDD has 26 straps and VSS 27, and each VDD strap stands 0.96 um east of a VSS strap. The SoC connects them from M8. Inside, the grid has M1 and M2 rails and M5 and M6 straps, and each SRAM joins it through M5 straps over its M4 supply pins (specification, Floorplan).

.. list-table:: Power and static IR drop (run 33, typical corner, workload test)
   :header-rows: 1

   * - Figure
     - Value
   * - workload power, one block
     - 63.8 mW (estimate)
   * - of which the sign-off report puts in the SRAMs
     - 48.9 mW (estimate)
   * - SRAM powers given to the drop analysis
     - 7.0 mW each ``fakeram7_2048x39``, 6.0 mW ``fakeram_256x128`` and ``fakeram7_64x256``, 4.5 mW each ``fakeram7_128x64``, 48.9 mW in all (estimate)
   * - static drop on VDD
     - 0.98% (6.9 mV) against 3% (estimate)
   * - static drop on VSS
     - 0.94% (6.6 mV) against 3% (estimate)

Every figure of this table is an estimate, because the SRAM models are abstract and typical only. The drop analysis takes each instance's power from the power report. For an SRAM, the sign-off command adds the specification's figure for static drop (specification, Timing budget) to the power of the SRAM's own Liberty view at the workload's activity, which is 3.0 mW an instance (2.86 mW internal and 0.13 mW leakage for ``u_array.u_matrix_ram0.u_macro``). The eight SRAMs therefore draw 48.9 mW in the analysis against the specification's 25 mW, and the drop figures are pessimistic. The drop was computed with ideal supplies at the M7 pins, so the SoC's own grid adds to it. Two blocks draw about 127 mW, which is an estimate as well.

Placement
---------

The abstract obstructs M1 to M7 over the whole block, so the SoC routes across it on M8 and above only. The signal pins are 0.024 x 0.24 um rectangles on the die edge, on M4 on the west and east edges and on M5 on the north and south edges. The north edge carries the clock and ring pins, the west edge the lanes, reference and strobe, the east edge the egress and result ports, and the south edge the scan ports. The pin table gives every pin's position.

Views
-----

``make views`` writes every view into ``build/flow/views/`` from the routed and filled database (``final/final.odb``). The Liberty and the SPEF are written one corner a session, because with both corners loaded the fast model took the slow clock-to-output. Run 33's views were written from the database and GDS that its sign-off runs judged.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is made
     - What was checked on it
   * - GDS
     - ``wear_evm.gds``
     - streamed from the routed DEF by ``flow/gds.py`` with the kit's layer map and the standard cells' GDS
     - opened in KLayout: one top cell with the LEF's outline, eight SRAM instances. Fails, because the four SRAM cells are empty (see below)
   * - LEF
     - ``wear_evm.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, before extraction
     - read by OpenROAD with the technology, cell and SRAM LEFs and linked with the netlist: 520 signal pins each on its edge and layer at the pin table's position, directions as the netlist's ports, VDD and VSS as full-height M7 straps only
   * - Liberty
     - ``wear_evm_slow.lib`` and ``wear_evm_fast.lib`` (late), ``wear_evm_slow_early.lib`` and ``wear_evm_fast_early.lib`` (early)
     - ``write_timing_model`` on the extracted parasitics of the same session, from the functional SDC without its board driver and output load, at the kit's SS and FF corners, with the check and output arcs timed again under the functional mode's derates
     - the late library read by OpenSTA with the block in a top of its own, six clocks created, ``report_checks`` at both corners. Every port but ``scan_en`` lies on a timed path, and the pins agree with the pin table. Late and early libraries together compared with the routed block below
   * - Netlist
     - ``wear_evm.v``
     - ``write_verilog`` without fill, tap and decap cells, 71,731 instances
     - linked by OpenROAD against the LEFs with 4, 1, 1 and 2 instances of the four SRAM masters
   * - SPEF
     - ``wear_evm_slow.spef``, ``wear_evm_fast.spef``
     - ``extract_parasitics`` with the kit's rules, in each corner's session
     - read by the comparison below. The kit's rules have one corner, so both files hold the same parasitics, and in run 27 these equalled those of its sign-off extraction (not compared again in run 30)
   * - SDC
     - ``wear_evm_func.sdc``, ``wear_evm_shift.sdc``
     - the block's own constraints, copied
     - not read by the SoC's tools here
   * - Pin table
     - ``wear_evm_pins.txt``
     - ``scripts/pin_order.py``, from the pins of the routed database rather than from the pin stage's lists
     - compared with the LEF and the Liberty, as above

The pin table lists each signal pin with its direction, edge, layer and position in um, which is y on the west and east edges and x on the north and south edges, from the die's south-west corner. West and east pins are listed from north to south, and north and south pins from west to east, in the order of the pin stage's lists, which the floorplan check holds on the placed database.

The Liberty model has a late and an early library at each corner, both with the cell ``wear_evm``. Both give each input scalar setup and hold arcs to its clock and each clock pin its tree's earliest and latest arrival. Each output has a clock-to-output table over its load, with the latest arrival in the late library and the earliest in the early one. The check and output arcs carry the functional mode's derates (5% early and late, 10% on the SRAMs), and the clock tree path arcs carry none. The libraries list VDD and VSS as plain inputs without power-pin attributes, and they hold no power. ``scan_en`` has no arc, since the functional mode holds it low.

The SoC reads the late library for max and the early library for min analysis (in OpenSTA, ``read_liberty -max`` and ``read_liberty -min`` in the same corner). It must set its derates on the model's cell back to 1 for cell delays and checks, for example with ``set_timing_derate -cell_delay`` and ``-cell_check`` of 1.0 on both libraries' ``wear_evm``, because the block's arcs would otherwise be derated twice. Its derates on its own cells and nets stay as they are. A timer that takes one library only gets the late clock-to-output for hold as well, which is optimistic by the spread between the two libraries.

``write_timing_model`` sets every derate aside and writes the late clock-to-output only. Written with the functional mode's derates, with 20% on cell delays and checks and with none, its files were identical. ``flow/views.tcl`` therefore times each arc again in the same session after writing the model. A check arc takes the model's margin plus the change that the derates make to that margin, with every input launched at time 0 by a virtual copy of its clock. An output table is moved onto the block's derated arrival with no load and tilted by a constant slope to meet the derated arrival with 23.04 fF on the pin, which also takes in the wire between the output buffer and the pin. The transition tables are kept as written, because the derates do not change slews. The SDC files are for timing the block's flat netlist with its SPEF. They name the block's internal pins and source the installed sign-off command's ``sdc.tcl`` for the mean clock arrival, so they cannot be read at the SoC's level.

``make views-check`` runs every check, prints its result line, and fails at the end if any check failed. In run 33 it ran as part of ``make signoff``. The LEF and netlist check, the Liberty check and the model comparison passed at both corners (see Model against the routed block), and the GDS check failed on the four empty SRAM cells, so the target failed. ``make views-check-demo`` shows each check failing on a bad input: a LEF without the pin ``egr_valid``, a Liberty without the pin ``res_ready``, a GDS without the cell ``fakeram7_128x64``, and the fast libraries compared as the slow ones. It also shows the GDS check passing on a copy whose SRAM cells are drawn from their LEF abstracts. The demo is not part of ``make signoff``. It was run separately on run 33's views and database, and every part failed or passed as intended, the model comparison with 14 of its 16 figures outside the limits (``ref_data[0]`` setup 50.2 ps optimistic).

SRAM layouts
   The kit ships LEF and Liberty for its SRAMs but no layout, so ``fakeram7_2048x39``, ``fakeram_256x128``, ``fakeram7_64x256`` and ``fakeram7_128x64`` are empty cells in the GDS, placed where the netlist has them. The SoC must merge the SRAM layouts by these cell names before its own DRC and LVS. Run 32's sign-off DRC and LVS passed with the SRAMs taken as black boxes at their LEF pins, the DRC on 114 of the die's 570 windows.

Model against the routed block
------------------------------

Setup, hold and clock-to-output of eight ports were measured in OpenSTA on the Liberty model in its top, and on the routed block with its SPEF, under the same constraints: the clocks at their pins, a delay of 0 at each port, 10 fF on each output, no driver and no uncertainty. Setup and hold are referred to the clock edge at the block's clock pin. Both sides are timed with the functional mode's derates (5% early and late, 10% on the SRAMs). The model is read as the SoC reads it, with the late library for max and the early library for min analysis and the derates on its cell set back to 1.

The pessimism of a figure is the model's setup, hold or late clock-to-output less the routed block's, and for the early clock-to-output the routed block's figure less the model's. A negative pessimism means that the model is optimistic. The comparison fails if a figure is optimistic by more than 2 ps or pessimistic by more than 15 ps. The tables below were written by the comparison of ``make views-check`` in run 33. Figures are in ps.

.. list-table:: Slow corner (run 33)
   :header-rows: 1

   * - Port
     - Figure
     - Model
     - Block
     - Pessimism
   * - ``ref_data[0]``
     - setup
     - -33.6
     - -33.6
     - 0.0
   * - ``ref_data[0]``
     - hold
     - 128.6
     - 128.6
     - 0.0
   * - ``mf_strobe``
     - setup
     - -39.5
     - -39.5
     - 0.0
   * - ``mf_strobe``
     - hold
     - 122.4
     - 122.4
     - 0.0
   * - ``res_ready``
     - setup
     - 148.8
     - 148.8
     - 0.0
   * - ``res_ready``
     - hold
     - 134.0
     - 134.0
     - 0.0
   * - ``lane_data0[0]``
     - setup
     - -45.7
     - -45.7
     - 0.0
   * - ``lane_data0[0]``
     - hold
     - 87.5
     - 87.5
     - 0.0
   * - ``egr_valid``
     - clock to output, late
     - 493.0
     - 493.2
     - -0.2
   * - ``egr_valid``
     - clock to output, early
     - 431.1
     - 431.2
     - 0.0
   * - ``egr_fb[0]``
     - clock to output, late
     - 453.7
     - 454.7
     - -1.0
   * - ``egr_fb[0]``
     - clock to output, early
     - 391.1
     - 391.8
     - +0.7
   * - ``res_valid``
     - clock to output, late
     - 425.5
     - 426.3
     - -0.7
   * - ``res_valid``
     - clock to output, early
     - 363.5
     - 364.2
     - +0.7
   * - ``ring_out_valid``
     - clock to output, late
     - 711.6
     - 711.6
     - -0.1
   * - ``ring_out_valid``
     - clock to output, early
     - 604.5
     - 604.5
     - 0.0

.. list-table:: Fast corner (run 33)
   :header-rows: 1

   * - Port
     - Figure
     - Model
     - Block
     - Pessimism
   * - ``ref_data[0]``
     - setup
     - -83.8
     - -83.8
     - 0.0
   * - ``ref_data[0]``
     - hold
     - 136.8
     - 136.8
     - 0.0
   * - ``mf_strobe``
     - setup
     - -57.5
     - -57.5
     - 0.0
   * - ``mf_strobe``
     - hold
     - 110.6
     - 110.6
     - 0.0
   * - ``res_ready``
     - setup
     - 53.9
     - 53.9
     - 0.0
   * - ``res_ready``
     - hold
     - 120.2
     - 120.2
     - 0.0
   * - ``lane_data0[0]``
     - setup
     - -38.6
     - -38.6
     - 0.0
   * - ``lane_data0[0]``
     - hold
     - 68.2
     - 68.2
     - 0.0
   * - ``egr_valid``
     - clock to output, late
     - 299.3
     - 299.5
     - -0.2
   * - ``egr_valid``
     - clock to output, early
     - 261.8
     - 262.0
     - +0.1
   * - ``egr_fb[0]``
     - clock to output, late
     - 278.8
     - 279.1
     - -0.3
   * - ``egr_fb[0]``
     - clock to output, early
     - 242.8
     - 243.0
     - +0.1
   * - ``res_valid``
     - clock to output, late
     - 269.4
     - 269.8
     - -0.4
   * - ``res_valid``
     - clock to output, early
     - 233.1
     - 233.2
     - +0.2
   * - ``ring_out_valid``
     - clock to output, late
     - 355.9
     - 356.0
     - -0.1
   * - ``ring_out_valid``
     - clock to output, early
     - 308.6
     - 308.7
     - 0.0

The comparison passes at both corners. Setup and hold agree with the routed block to within 0.05 ps, because each check arc is the written margin moved by the derated timing of the same paths. The late clock-to-output comes out 0.1 ps to 1.0 ps before the routed block's at the slow corner and up to 0.4 ps before it at the fast corner, which is optimistic but within the 2 ps allowed. The early clock-to-output comes out up to 0.7 ps before the routed block's, which is pessimistic. The SoC therefore needs no margin of its own on the block's ports beyond its usual derates on its own side.

The model was first written from the functional SDC with its 10 fF output load in place. OpenSTA kept that load in the parasitics it had reduced for its first timing, so every late clock-to-output came out 14.5 ps to 33.9 ps late at the slow corner. The Liberty files written with run 14 had this fault. The views now take the load off and read the parasitics after the constraints, and the derated libraries read them again before the arrivals with the probe load are timed.

What was not checked
--------------------

* The GDS holds no SRAM layout, and its check fails until the SRAM layouts are merged.
* The model was compared at eight ports in the functional mode only. There is no model of the shift mode and no typical corner.
* The fast SPEF carries the same parasitics as the slow one, so no minimum-RC case was timed.
* Whether the SoC's router reaches the pins and the supply straps, which lie inside the abstract's whole-layer obstructions, was not tried.
* SRAM timing rests on typical-only models whose delays and setup and hold checks are derated by 10%, so every figure that passes through an SRAM is an estimate. The eight ports compared here start or end at port registers, not at SRAMs.
* The derated libraries were compared with the routed block at the eight ports above only. Their other arcs rest on the same timing in ``flow/views.tcl`` and were not compared one by one.
* Only OpenSTA has read the late and early libraries together. Whether the SoC's timer takes such a pair, and sets the derates on the model's cell back to 1, was not tried.
* Each output table is tilted by one slope, fitted with no load and with 23.04 fF. Loads far above that were not compared with the routed block.
* The clock tree path arcs carry no derates.
