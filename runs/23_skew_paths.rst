Runs 23 and 24: the paths that hold the core clock's skew
=========================================================

Runs 23 and 24 are the seventh attempt on the core clock tree's skew (176.1 ps at the slow corner on run 20c, against 80 ps). Run 23 padded run 20c's routed database again, with chains in front of single sinks as well as branches, and showed that a handful of registers whose paths rely on the tree's skew hold the figure. A what-if on run 20c's database named those paths, the RTL was changed at each, and run 24 took the changed RTL through the whole flow with the padding in both ECO rounds. Neither run is adopted: the flow, the RTL and the release stay at run 20c (commit ``b25d39f``). All runs were on 8 threads; the clock figures are ``scripts/clock_report.tcl`` and ``scripts/clock_sinks.tcl`` on each database with its extracted parasitics. No whole sign-off run was made on run 23 or run 24.

Run 23: sink chains on run 20c's routed database
------------------------------------------------

Run 21 padded branches only, and a branch stopped where the setup slack of any register below it ran out, so 553 sinks stayed between 215 and 290 ps. Run 23 (``flow/clock_pad.tcl`` of run 21 with two changes) also gives each sink of a held branch a chain of its own, as far as that sink's own launch slack allows, and keeps a guard of 3 ps (2 ps fast) below the latest sink. First round::

   clock pads: latest sinks at 322.1 and 244.0 ps, 348 branch chains, 1123 sink chains, 2829 buffers, 137 branches held by setup slack
   eco detailed route violations: 439

Second round::

   clock pads: latest sinks at 328.2 and 243.7 ps, 542 branch chains, 550 sink chains, 1173 buffers, 119 branches held by setup slack
   core_clk    setup slow wns_ps       6.5 tns_ps        0.0 failing_endpoints 0
   core_clk    hold  fast wns_ps      -6.4 tns_ps      -11.1 failing_endpoints 2
   eco detailed route violations: 889

The clock report on the final routes::

   core_clk    slow           367.8        216.6      151.2 FAIL
   core_clk    fast           273.7        148.2      125.5 FAIL

10,261 of 10,329 sinks now lie between 290 and 330 ps (mean of early and late arrival), against 9,772 in run 21 and 1,701 in run 20c, but the figure barely moved (152.8 ps in run 21): the skew is set by the one earliest and the one latest sink, and those stayed. The latest are again four of the basis generator's carry registers at 342.7 ps, behind a pad in front of a BUFx16f of the basis pipe tree. Pads that drive a buffer or a gate come out slower than pads that drive a flop (late arrivals at the slow corner over the run's 4,002 pads: 22.1 ps mean in front of a BUFx16f, 20.5 in front of an ICGx4, 16.9 in front of a flop), so a branch's chain needs a larger guard than a sink's. The 4,002 pads also left the router with 889 markers after the last round where runs 20c and 21 had none (375 ``Recheck``, 194 shorts, 162 end-of-line keep-out, 96 metal spacing, the rest cut and end-of-line spacing; where they lie was not traced), and pin access failed at a scan input once in the first round and twice in the last, each time mended by the ECO's retry.

What holds the skew: a what-if on run 20c
-----------------------------------------

``scripts/clock_whatif.tcl`` (``make clock-whatif``) asks which paths need the skew that the tree has. Every core sink whose early arrival lies more than the skew limit below the latest late arrival is moved up to that bound, as perfect pads would move it, and setup is timed at the slow corner. The moved clock is timed as an ideal clock with the arrivals on each register's and gate's clock pin, which loses the reconvergence credit of the propagated tree; each endpoint's slack is corrected by the difference between its propagated slack and its ideal slack at the actual arrivals (on run 20c the ideal clock put the worst endpoint at -17.3 ps where the propagated tree has +2.4 ps). On run 20c's final database::

   core_clk: 8709 of 10329 sinks moved up to 268.7 ps early (latest late arrival 348.7 ps, skew limit 80.0 ps)
   failing endpoints by startpoint register:
        5 u_spectral.u_rb.issue_odd_bank
       10 u_spectral.u_rb.step_index
        4 u_spectral.u_fft.upper_select

Only 19 endpoints fail, all in the spectral unit, from three groups of registers: the rb unit's bank parity into the twiddle difference (worst -38.6 ps), the rb unit's step index through the step table into the twiddle sum and difference and the data sum (-36.6 ps), and the transform's word select into the data difference (-25.5 ps). Every other path of the core clock meets setup with every sink within the limit. The paths, read from the timing report of run 20c at the slow corner:

- ``issue_odd_bank`` is one SDFHx1 (70.5 ps from clock to output) whose buffers take the select to the 78 bits of both bin words (a BUFx2 and a BUFx3 of fanout 33), then the weight multiplexer and the carry-select adder: 850 ps of data path.
- ``step_index[3]`` decodes the step table (XNOR, AND, OAI and a BUFx24 of fanout 32 before the operand multiplexers), about 225 ps before the operand select.
- ``upper_select[6]`` feeds the word pick and a 20-bit subtract that synthesis built as a ripple of ten majority gates, about 300 ps.

Run 24: the RTL changed at the three groups, through the whole flow
-------------------------------------------------------------------

The RTL changes, each function-preserving at every cycle:

- ``rtl/rb_unit.sv``: the step is a register, decoded from the sequencer's next values (``state_next``, ``sweep_next``, ``step_index_next``, ``bin_step_index_next``), which the sequencer's registers now also take; the bank parity has four copies, one for each half of each bin word's select, loaded from its next value and kept apart by the keep attribute.
- ``rtl/fft_engine.sv``: the data differences use the carry-select adder of the rb unit, which moves to the package (``wear_evm_pkg::select_sum``).

The testbench's twelve runs pass on the changed RTL (``signoff run --only lock,design,bench``: 20 of 20 items), and each change was seen to fail the bench once when broken: the step decoded from the current values instead of the next, one parity copy loaded from the register instead of its next value, and one data difference's carry-in cleared. After the run, on the same RTL, ``signoff run --only lock,design,bench,coverage,mutants`` passed (lines 99.1%, branches 98.8%, mutants 93.3% and 85.0% of control ones; survivors 0, 21, 96, 107 and 108, of which 96 and 108 lie in the changed rb unit: the wait state's condition for the step index's next value stuck at 0, where the index is already 0, and the idle state's start stuck at 1 for the issue bin, which nothing reads in that state; neither was proved equivalent), and ``signoff run --only equiv,rtl`` on run 24's synthesis and final database passed (the rtl check with 28 of 39,914 compare points on random cycles, so not a full proof).

The flow ran from synthesis with ``build/`` empty (commit of the changed RTL, 8 threads). Synthesis gave 61,005 cells (run 20: 60,409) and placement 60,192. Setup at the slow corner, against run 20c's flow at the same stages:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 20c
     - Run 24
   * - clock tree (ps)
     - -19.8 at 10 endpoints
     - -10.5 at 4
   * - global route (ps)
     - -16.9 at 9
     - -15.1 at 3
   * - detailed route, before the ECO (ps)
     - -20.6 at 10
     - +3.2

On run 24's routed database, before the ECO, the what-if moves 9,433 of 10,354 sinks and finds two endpoints that fail, both from one register: ``u_spectral.read_word[100]`` into ``d_real[16]`` (-45.0 ps corrected) and ``upper_delay[150]`` (-12.2 ps). That register is an SDFHx1 that drives 19.3 fF (142.6 ps from clock to output at the slow corner; on run 20c the same register had 97.3 ps of launch slack), a placement of this run that the ECO's sizing takes up. The three groups of run 20c are gone.

The tree builder, however, gave the spectral unit's main gate five levels below it (1,062 registers at 299 to 338.4 ps, mean of early and late at the slow corner) where run 20c had four (913 registers at 300.7 to 322.1 ps), so the tree's latest sink before the ECO stood 16 ps later than run 20c's, over the insertion limit with the late derate.

The ECO rounds of run 24 change the padding of run 23 in four ways (``flow/clock_pad.tcl``, commit ``fdb1e6c``):

- a ceiling of 320 ps at the slow corner, so that the padding aims below the insertion limit whatever the latest sink (run 23's second round padded up to a latest sink that its first round had moved up 6 ps);
- a guard of 6 ps (4 ps fast) for a branch's chain, from the pad delays above;
- a chain in front of a single sink only where its branch leaves it more than 26 ps below the padded arrival, the distance that the derates allow at 320 ps;
- a gate whose tree passes the ceiling drives its first buffer's net itself (the buffer is removed, and the extracted parasitics take the gate's pin in its place), and the setup margin of a pad is 10 ps (run 21: 20 ps), since the ECO's setup repair follows.

Three trials of the first round were stopped before routing: without the bypass, the latest sink stayed at 338.4 ps and 2,098 sinks got chains of their own (the window then counted from the branch's own latest sink); with the bypass, the latest sink came to 325.5 ps, with 2,096 such chains; with the bypass and the 64 BUFx16f buffers over the ceiling upsized to BUFx24, the latest sink went to 344.1 ps. First round as run (the bypass, the window counted from the ceiling, no upsizing)::

   clock bypass: u_spectral.u_clock_gate.u_icg drives clknet_0_u_spectral.gated_clk, whose tree reaches 338.4 ps
   clock pads: latest sinks at 325.5 and 246.5 ps, padded to 320.0 and 246.5 ps, 328 branch chains, 234 sink chains, 839 buffers, 39 branches held by setup slack
   eco detailed route violations: 0
   core_clk    setup slow wns_ps      19.4 tns_ps        0.0 failing_endpoints 0
   core_clk    hold  fast wns_ps       2.2 tns_ps        0.0 failing_endpoints 0

Second round::

   clock pads: latest sinks at 327.0 and 247.7 ps, padded to 320.0 and 247.7 ps, 275 branch chains, 146 sink chains, 436 buffers, 3 branches held by setup slack
   eco detailed route violations: 0
   core_clk    setup slow wns_ps      19.4 tns_ps        0.0 failing_endpoints 0
   core_clk    hold  slow wns_ps      19.4 tns_ps        0.0 failing_endpoints 0
   core_clk    hold  fast wns_ps       3.0 tns_ps        0.0 failing_endpoints 0

The clock report on the final routes::

   clock       corner   insertion_ps  earliest_ps    skew_ps
   core_clk    slow           354.1        255.0       99.1 FAIL
   core_clk    fast           268.4        177.1       91.4 FAIL

``scripts/clock_sinks.tcl`` on the same database::

   slow arrival, 10 ps bins: 270:2 280:312 290:2442 300:5687 310:1768 320:143
   10040 of 10354 sinks from 290 to 330 ps

The what-if on run 24's final database moves 1,928 sinks up to 274.1 ps early and finds no endpoint that fails: with this RTL, no path of the core clock needs the skew any more.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 20c
     - Run 21
     - Run 23
     - Run 24
   * - core_clk insertion, slow / fast (ps)
     - 348.7 / 263.6
     - 367.8 / 274.0
     - 367.8 / 273.7
     - 354.1 / 268.4
   * - core_clk skew, slow / fast (ps)
     - 176.1 / 144.1
     - 152.8 / 126.9
     - 151.2 / 125.5
     - 99.1 / 91.4
   * - sinks within 290 to 330 ps
     - 1,701 of 10,329
     - 9,772 of 10,329
     - 10,261 of 10,329
     - 10,040 of 10,354
   * - clock pads
     - 0
     - 1,139
     - 4,002
     - 1,275
   * - endpoints that need the skew (what-if, final database)
     - 19
     - not run
     - not run
     - 0
   * - setup slow / hold fast, ECO's view (ps)
     - +2.4 / +3.0 (sign-off)
     - +19.0 / +2.3
     - +6.5 / -6.4
     - +19.4 / +3.0
   * - router markers after the last round
     - 0
     - 0
     - 889
     - 0

What stays, and what comes next
-------------------------------

Run 24 is the best skew so far, but its insertion misses the limit, and it had no whole sign-off run, so the RTL and the ECO changes were taken out again (commit ``9c8d29f``); commit ``fdb1e6c`` keeps them. What holds the figure now is no longer timing but the tree:

- the latest sinks are the spectral unit's main gate's registers, five levels below the gate in this run's tree; bypassing the first level brought them from 338.4 to about 327 ps, still 4 ps over what the late derate allows under 350 ps. The clock stage's log and the placed databases show why: that gate's 1,062 registers stand from x = 72 to 235 um (run 20c: 913 registers from 75 to 138 um; the rb unit's share east of 110 um grew from 230 to 256 registers and the multiplier's from 55 to 157), so the tree builder clustered them into 66 leaves (run 20c: 47) and built one H-tree level more, with 174 um of wire to the average sink (run 20c: 83 um). The placement of that group, or a tap one rung higher up the trunk for its gate (onto the centre net, as the ladders of ``flow/cts.tcl`` move taps from column to side to feed), is the next step;
- 314 sinks stay below 290 ps, where the padded estimate of each round and the routes that follow differ by up to about 20 ps; a third round, or pads placed from the what-if's arrivals rather than branch by branch, would take them up.

Seen on the way: two of the project's report scripts run at once on one database collide, since each writes its extracted parasitics to the same file beside the database (``final.report.spef``); one of them stopped on a syntax error in that file, and was run again alone.
