Runs 31 and 32: four RTL mends and the SRAM check margin
========================================================

Simulation at the ports found four faults in the RTL of release 1.2, and the constraints were found to leave the SRAM models' setup and hold checks at their typical 50 ps. All five were mended together and laid out anew from synthesis. Both runs used 8 threads on one machine whose ``build/`` began empty.

The faults and their mends
--------------------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Test
   * - A later strobe off the grid never set ``STATUS.STROBE_PHASE`` when ``RELEASE_DELAY`` exceeded the strobe period
     - every later strobe restarted the one delay counter, so a strobe before the last one's release point cancelled its check
     - four check slots, one for each strobe in flight; a strobe that finds all four busy sets the bit itself
     - ``reference`` run: a strobe every multiblock at ``RELEASE_DELAY`` 400, 600 and 1,000, one strobe 40 cycles early and one 40 cycles late
   * - A write to ``CADENCE_STEP`` or ``CADENCE_MODULUS`` while released added a torn step for a cycle
     - the step sums took the register as it stood, while the wrap sums took a difference registered over two stages from parts of different ages
     - both sums from one registered copy of the two registers, three cycles after the write
     - ``faults`` run: four writes while released, each judged against every single switch in the write's window
   * - A lane that lost block lock before it had aligned did not set ``STATUS.LOCK_LOST``
     - the event came only from a fall of the synchronized aligned level, and the lane sent no sign of its lock
     - the lane's lock level crosses to the core through a synchronizer of its own, and a fall of either level of a running lane sets the bit
     - ``faults`` run: each lane locks on 40 or 72 headers of 01 without a 10, then loses lock
   * - The RB unit took 57,700 core cycles after the transform for its 273 results, about 1.5 symbol times
     - one shared multiplier did six steps a bin and the Gram, error and square sweeps, and one divider both divisions
     - a bin datapath of two 19 x 20 multipliers sums the next block's bins while the shared multiplier and two dividers finish the current one: 55 cycles a result, the last about 25,000 cycles after the transform
     - the five scenario runs: the last result within 37,906 cycles (a symbol) of the transform's end, taken at the answer to a twiddle write that the transform holds
   * - The SRAM setup and hold checks carried none of the stated 10%
     - an untyped derate and ``-cell_delay`` leave check arcs alone in OpenSTA
     - ``set_timing_derate -cell_check`` of 1.10, late for setup and early for hold, on the fakeram cells in both modes
     - the whole ``signoff run``: the SRAM inputs' checks at 55 ps

Each test failed on the RTL before its mend and passed after it::

   BENCH FAIL strobe every multiblock, RELEASE_DELAY 400, STROBE_PHASE at the release point of a strobe 37 samples early: STATUS 0000 lacks 0008
   BENCH FAIL CADENCE_STEP written c17f while released takes effect in no single cycle: egr_valid fits no accumulator that switches from step 49152 modulus 53125 to step 49535 modulus 53125 after a cycle from 312 to 422 after the first egr_valid (broken at cycle 1086)
   BENCH FAIL LOCK_LOST after lane 0 lost lock before alignment (40 valid headers, then header 00): STATUS 0000 lacks 0040
   BENCH FAIL workload: RB unit: last of the 273 results 57700 core cycles after the transform's end, beyond the 37906 of a symbol

After the mends the RB unit's first result leaves about 10,000 cycles after the transform's end and the last about 24,960 (workload 24,962, linear 24,960, inverted 24,959), the same at one and four columns.

One mutant of the new draw, a carry stuck in the carry-select add of the bin sums, survived the scenarios, whose sums never reach the upper segments with the intended twiddle table. The ``inverted`` run now also plays ``large_bins``, a case of the model with a twiddle table of one corner value, whose first-pass sum passes 2^43, and catches it.

Run 31
------

Run 31 took release 1.2's RTL with the new SRAM check derate through the flow in a clone of ``57f343a`` while the RTL was mended, to see what the 5 ps added to each SRAM input's hold does to the hold repair. It placed 60,159 cells at -33.9 ps (placement estimates) and ended its clock stage at +0.1 ps of setup and +2.7 ps of hold at the fast corner. At global route it read -80.7 ps of setup and -11.5 ps of fast-corner hold on estimates. It was stopped by hand in detailed routing once the mended RTL had passed the testbench, and nothing of it is used further.

Run 32
------

Run 32 is ``make signoff`` on the mended RTL. Synthesis gave 66,624 cells (60,599 in run 30), and the floorplan check read 54.6% utilization at the fixed outline, within its 2 points of the 53% plan. Placement ended at -35.6 ps with 65,507 cells and 5.5% SLVT.

The scan stage then stopped::

   chain 2: its start is lane_slice\[1\].u_ingress.write_pointer_gray\[2\]$_SDFFE_PP0P_ (gate level 0)
   Error: scan.tcl, 237 chain 2: no flop of ring_clk may be its end

The chains are cut in equal lengths from one order of the flops, the four lanes first, then the ring, then the core. With the mended RTL's counts (621 flops a lane, 159 in the ring, 11,071 in the core) the cut after chain 2 fell among the ring's flops, and no ring flop may end a chain: a lane chain ends on a buffer word, the only lane flop that the crossing list lets reach a scan output, and the ring has none. A cut that falls among the ring's flops now moves past them, and the chains after it share the rest, which leaves every other cut where it was. The same ``make signoff`` was started again and went on from the scan stage, with synthesis, floorplan and placement kept by their content keys.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Parasitics
   * - clock stage
     - +3.7
     - +7.9
     - placement estimates
   * - global route, before repair
     - -54.5
     - -9.1
     - estimates
   * - global route
     - -3.6
     - +10.0
     - estimates
   * - detailed route (31.3 min, 0 markers)
     - +9.2
     - +3.2
     - extracted
   * - ECO first round (223 cells changed, 728 nets routed again, 0 markers)
     - +15.5 (estimate +15.5)
     - +5.3 (estimate +0.5)
     - extracted
   * - ECO last round (46 cells changed, 176 nets, 0 markers)
     - +15.5 (estimate +15.5)
     - +4.9 (estimate +5.3)
     - extracted

The last round's estimate and extraction agreed within 0.4 ps, and its result stood above the 8 ps and 3 ps at which closing passes start, so none ran. The endpoint whose estimate missed by 16 to 25 ps in runs 29 and 30, ``u_spectral.d_sum[20]``, is not among the worst of run 32, and no round's estimate missed by more than 4.8 ps (the first round's fast-corner hold, at SRAM write data).

Sign-off of run 32
------------------

The whole ``signoff run`` ended::

   FAIL  rtl          4 of 6 items passed, 1535 s
           fail registers: 79 of 13805 registers' next states differ from the RTL: u_spectral.u_rb.u_bins.first_multiplicand[0], ...
           error macros: 7 of 764 macro inputs are undecided, with differences elsewhere: u_spectral.u_capture_bank1.u_macro/we_in, u_basis.u_basis_ram.u_macro/wd_in[241], ...
   SIGNOFF FAIL wear_evm (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The differing registers are the four operand registers of the RB unit's new bin datapath (19 bits each, and three more). The same netlist passes every bench run in the gate-level check (``gatesim``, 24 of 24), including the scenario runs whose 273 results are compared bit for bit with the model, and ``equiv`` passes. Why the comparison of the final netlist with the RTL reads these registers' next states as different was not traced before the run had to land; both items stand in ``signoff/pending``. Every other check passed: setup +15.5 ps at the slow corner, hold +4.9 ps at the fast corner in the functional mode and +0.05 ps in shift mode (``ref_valid`` into ``u_reference.input_valid``), IR drop 0.95%, clock slew 41.2 ps, coverage 99.2% of lines and 98.7% of branches, mutants 28 of 30 and 18 of 20.

The shift-mode hold of the reference input at the fast corner, +0.05 ps, is below the ECO's aim of 5 ps and its bound of 3 ps. The ECO's hold repair holds the core inputs from the register nearest the mean of all registers, as shift mode does; why sign-off reads this path nearly 5 ps below the aim was not traced.

Not done
--------

* The cause of the ``rtl`` check's differences (above). It was traced afterwards to the names of the RB unit's bank parity copies (``33_rtl_names.rst``).
* No fresh clone of the release commit was built, and the flow is not byte-repeatable, so a rebuild may differ by some picoseconds.
* ``signoff run --release`` was not run on run 32.

The project's own checks on run 32 all passed: the clock report (core clock 323.4 ps of insertion, 67.0 ps of skew within one view at the slow corner and 55.5 ps at the fast corner; lane trees 163.5 ps and 20.1 ps at worst), the pointer buses (178.5 ps and 44.7 ps at worst), the SLVT share (8.77% of 71,723 cells), the shift exception's proof (372 pins), the scan shift through all 16 chains (287 s) and the four-state check. The views check failed only on the GDS's four empty SRAM cells, as in every release, and ``make views-check-demo`` failed each check on its bad input.
