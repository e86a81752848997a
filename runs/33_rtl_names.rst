Run 33: names of the bank parity copies, shift-mode input hold and sram clock pads
==================================================================================

Run 32's sign-off failed one check, ``rtl``, which read the four operand registers of the RB unit's bin datapath (76 bits, with 3 registers beside them) as having next states that differ from the RTL. Run 33 lays the block out again from synthesis with the cause mended, on 8 threads in the working checkout, with ``build/`` holding run 32's stages, which the content keys then replaced from synthesis on.

Cause of the rtl failure
------------------------

The RB unit holds four copies of the bank parity, one for each half of each bin word's select, and the keep attribute stops synthesis from merging them. They were declared as an unpacked array of single bits, ``logic issue_odd_bank [4]``. Synthesis flattens that array into a vector whose bit 3 is element 0, and names each flop by its bit, so the flop that drives the select of the reference word's upper half, element 0, was named ``issue_odd_bank[3]``. The sign-off command's reading of the RTL names each element by its index. It pairs registers by name and compares next states from equal start states, so each copy was paired with another copy's select, and every operand register whose select came from a copy read as different. In the RTL as read by the check, the operand register ``first_multiplicand[0]`` takes ``issue_odd_bank[0]``, ``[2]`` and ``[3]``, and in run 32's netlist the same selects came from flops named ``[3]``, ``[1]`` and ``[0]``.

The copies are now a packed vector, ``logic [3:0] issue_odd_bank``, whose bit numbers are the same in both readings. The logic is unchanged. In run 33's synthesized netlist the operand registers take the copies named ``[0]``, ``[2]`` and ``[3]``, as the RTL does.

Shift-mode hold at the core inputs
----------------------------------

Run 32 kept 0.05 ps of hold at the fast corner in shift mode on ``ref_valid`` after the ECO had repaired hold to 5 ps. Shift mode times the inputs from the mean clock arrival over every register, and the ECO models that with a second minimum input delay taken from the register nearest that mean, which in run 32 was 4.0 ps from it. Where that register arrives after the mean, the ECO judged a later input than sign-off does. The minimum delay is now taken that distance early, so that it is never later than the mean at any corner.

SRAM clock pads in the last ECO round
-------------------------------------

The first start of run 33 (commit ``3ce5c07``) reached the last ECO round and was stopped there. That round padded the clock of 198 early sinks, two of them the clock pins of the feedback capture SRAMs, and its estimate then read -208.9 ps of hold at the fast corner at their inputs (``u_spectral.u_capture_bank0.u_macro/wd_in[22]``). Its hold repair added buffers in 300 iterations and ended at -112.9 ps, and the extraction after its routes read -69.1 ps of hold and -27.8 ps of setup::

   clock pads: latest sinks at 308.5 and 232.0 ps, padded to 268.5 and 197.0 ps, 0 branch chains, 198 sink chains, 198 buffers, 0 branches held by setup slack
   eco_last hold fast  estimate  -175.0 ps  extracted   -69.1 ps  change +105.9 ps

The pad's delay figures (18 ps slow, 12 ps fast) were measured in front of a flop's clock pin. An SRAM's clock pin is a different load, so a sink chain no longer goes in front of one. Pads in front of a branch that leads to an SRAM are unchanged. The same ``make signoff`` was started again at commit ``f56e708`` and went on from the first ECO round, with every earlier stage kept by its content key.

Stages
------

Synthesis gave 66,624 cells, the floorplan check read 54.6% utilization at the fixed outline, and placement ended at -26.8 ps with 65,478 cells. Global route used 14.59% of the resources with no overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Parasitics
   * - clock stage
     - +3.1
     - +7.1
     - placement estimates
   * - global route, before repair
     - -50.0
     - -6.2
     - estimates
   * - global route
     - -1.1
     - +10.0
     - estimates
   * - detailed route (31.4 min, 0 markers)
     - +16.3
     - -3.2
     - extracted
   * - ECO first round (886 cells changed, 2,243 nets routed again, 0 markers)
     - +15.5 (estimate +16.3)
     - +1.5 (estimate +3.7)
     - extracted
   * - ECO last round (395 cells, 1,055 nets, 0 markers)
     - +15.7 (estimate +15.5)
     - +1.1 (estimate +5.1)
     - extracted
   * - its closing pass (6 cells, 31 nets, 0 markers)
     - +15.7 (estimate +15.7)
     - +5.0 (estimate +5.1)
     - extracted

Both rounds' fast-corner hold estimates missed one SRAM input, ``u_spectral.u_twiddle_ram.u_macro/wd_in[3]``, by 12.2 ps and 12.5 ps with neither of its data nets routed again. Its cause was not traced. The last round's result stood below the 3 ps at which closing passes start, and the first closing pass repaired it on its own extraction.

Sign-off of run 33
------------------

The whole ``signoff run`` inside ``make signoff`` passed every check but ``rtl``, and that one failed only on the pending list::

   FAIL  rtl          7 of 9 items passed, 1725 s
           fail pending/registers: nothing fails under the pending row wear_evm:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row wear_evm:rtl:macros: remove the row
           note: not a full proof: 29 of 42124 compare points rest on 20000 random cycles (u_spectral.u_capture_bank2.u_macro/addr_in[10], ...)
   SIGNOFF FAIL wear_evm (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The operand registers that run 32 read as differing are proved equal to the RTL. The 29 points that the proof leaves open, 19 registers and 10 SRAM inputs, rest on the random runs, which found no difference. The two rows were removed from ``signoff/pending`` (commit ``724d467``), and a second whole ``signoff run`` of the same build, with its own output folder, ended::

   PASS  rtl          7 of 7 items passed, 1831 s
   SIGNOFF PASS wear_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same build, also in its own output folder, then ended::

   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS wear_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 33
   * - setup, slow corner
     - +15.5 ps
     - +15.7 ps
   * - hold, fast corner, functional mode
     - +4.9 ps
     - +5.0 ps
   * - hold, fast corner, shift mode
     - +0.05 ps (``ref_valid``)
     - +5.0 ps
   * - core clock insertion, skew in view slow / fast
     - 323.4 ps, 67.0 / 55.5 ps
     - 332.9 ps, 70.4 / 55.0 ps
   * - clock-pin slew, typical corner
     - 41.2 ps
     - 54.5 ps
   * - cells after the ECO, SLVT share
     - 71,723, 8.77%
     - 72,226, 9.35%
   * - IR drop
     - 0.95%
     - 0.98%

The project's own checks on run 33 all passed: the clock report, the pointer buses (193.9 ps and 53.3 ps at worst), the SLVT share, the shift exception's proof (372 pins), the scan shift through all 16 chains (344 s) and the four-state check. The views check failed only on the GDS's four empty SRAM cells, and ``make views-check-demo``, run afterwards on the same views, failed each check on its bad input.

Not done
--------

* No fresh clone of the release commit was built, and the flow is not byte-repeatable, so a rebuild may differ by some picoseconds.
* The core clock's skew at the slow corner, 70.4 ps, misses the design aim of 65 ps by 5.4 ps (limit 80 ps). Its cause was not traced.
