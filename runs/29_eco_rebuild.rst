Runs 28 to 30: the ECO rebuilt from its own checkout
====================================================

Release 1.1 names commit ``2c55bb3``, but its signed-off database came from run 27, which kept run 26's stages up to the ECO's last round and ran a last fix stage on that round's output. Run 28 is ``make signoff`` in a fresh clone of ``2c55bb3`` with ``build/`` empty on another machine. Run 29 tried the changed ECO stages on run 26's routed database, and run 30 is the fresh-clone ``make signoff`` of release 1.2. Runs 29 and 30 ran on 8 threads on the machine of runs 26 and 27.

Run 28
------

Every stage ran through the ECO's last round, and the clock stage gave 158 gates and 24 copies, as in run 26. The last round swapped the pins of one cell and estimated +15.5 ps of setup, but its database read -7.2 ps at ``u_spectral.d_sum[20]`` on extracted parasitics (run 26: -6.0 ps at the same endpoint) and -5.6 ps of hold at the fast corner with the core inputs held as shift mode holds them. The last fix stage then stopped after 20 sizing moves::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_spectral.read_word[81]$_DFF_P_/QN' and net '_011395_' ... found route to 1 pins, expected 2
   flow/eco_fix.tcl failed with status 1

``make signoff`` stopped there after 170 minutes, with no GDS, views or sign-off run. The same inputs read -6.0 ps on one machine and -7.2 ps on the other, so the flow repeats between machines only to about a picosecond, while run 22 repeated run 20c byte for byte on one machine at 8 threads.

The RSZ-0074 stop
-----------------

The stop was reproduced on run 26's database of the ECO's last round, the input of run 27's last stage. With the database read back, its extracted parasitics loaded and the incremental route started as the stage does, a maximum delay of 300 ps through ``place4799/A`` and ``repair_timing -setup -sequence unbuffer`` stop with the same message on the same net::

   [INFO RSZ-0100] Repair move sequence: UnbufferMove
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_spectral.read_word\[81\]$_DFF_P_/QN' and net '_011395_' at grid (181545, 17385): found route to 1 pins, expected 2

Net ``_011395_`` joins the QN of ``read_word[81]`` to the SI of ``read_word[82]`` and to ``place4799/A``, a buffer on the path into ``d_sum[20]``. Its pins and their places were the same in run 26's databases from the route stage to the last fix stage's output, so neither the scan mending, a pin swap nor a size change left its routes short there. On a routed design ``repair_timing`` takes the routed parasitics as its source, and buffer removal then builds the driver's tree from the global router's routes, which the router rebuilds from the guides stored in the database when the database is read back. The stored guides of ``_011395_`` hold M1 only in the gcell below the QN pin's centre and none at the SI pin; why the tree built from them misses a load was not traced further. A ``global_route`` before the move printed nothing on the routed database, and the stop stayed. With the stored guides cleared first (``grt::clear_route_guides``), ``global_route`` routed no net (``Routed nets: 0``) while the router still held routes for the design, presumably taken from the routed wires, and the same move ran (9 threshold-voltage swaps, 1 pin swap). Clearing the guides was not taken into the flow, because the nets that the ECO takes up around a changed cell would then reach the detailed router without guides. The ECO now removes no buffer on the routed database (``-skip_buffer_removal``), as it already inserts none.

The ECO stages
--------------

The stages were changed where run 26 and run 28 lost their slack:

* A cell's state is its place, master, orientation and the net on each pin. Run 26's last round swapped the pins of one cell on its worst path, which left place, master and orientation as they were, so its nets kept their wires and the path came out 22 ps below the estimate. Every net of a cell whose state changed, and of its abutting neighbours, is now routed again.
* The core inputs are held from the register nearest the mean of all registers in the rounds' own hold repair, as the scan inputs were already, and the last fix stage (``flow/eco_fix.tcl``) is removed. The code that it repeated (legalizing the changed cells, taking up and routing their nets) is in ``flow/eco_common.tcl``, which both rounds source.
* Extraction runs in a session of its own on a written copy (``flow/extract.tcl``), because ``extract_parasitics`` drops the router's patches from the database in memory.
* Each round prints the worst setup at the slow corner and hold at both corners as its repair estimates them and as its extraction reads them, and where they differ by more than 2 ps, the worst endpoints and those that moved most, with the number of their nets that were routed again.
* The last round repeats sizing and hold repair on its own extraction, up to three times, until 8 ps of setup and 3 ps of hold stand (its aims of 10 ps and 5 ps less 2 ps).

Run 29
------

Run 29 ran the ECO stages on run 26's routed database (the input of run 26's first ECO round): the first round as of commit ``df7c262``, whose rounds differ from ``fb8bbab``'s only in the comparison's listing and in the closing passes, which the first round does not run, and the last round as of ``fb8bbab``. Each round printed its estimate against its extraction:

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Setup slow, estimate / extracted (ps)
     - Hold fast, estimate / extracted (ps)
   * - first round
     - 127 (482 nets routed again)
     - 18.4 / 2.6
     - 2.1 / -0.6
   * - last round
     - 71 (186 nets)
     - 16.2 / -5.7
     - 5.3 / 5.3
   * - last round, first closing pass
     - 23 (126 nets)
     - 10.5 / 6.4
     - 5.3 / 5.3
   * - last round, second closing pass
     - 5 (37 nets)
     - 10.9 / 10.0
     - 5.3 / 5.3

The two rounds missed their estimates at one endpoint, ``u_spectral.d_sum[20]``, which the last round's estimate did not even place within 30 ps of its worst and which its extraction read at -5.7 ps::

   eco_last setup slow estimate    16.2 ps  extracted    -5.7 ps  change  -21.9 ps
   eco_last: worst setup slow after extraction u_spectral.d_sum[20]$_DFF_P_/D: -5.7 ps, not within 30 ps in the estimate

The rounds repair after the clock steps and ``repair_design``, on extracted parasitics with every edited net estimated, and why this one path reads so much faster in that estimate was not traced. The first version of the closing passes (commit ``ddd0dd5``) repaired right after starting the incremental route, and its repair saw 16.2 ps where the extraction had just read -5.7 ps: starting the incremental route had put estimates back in place of the extracted parasitics, so the pass swapped one pin and left the endpoint as it was. The passes now read the extraction again after starting the route and size only, as run 27's last stage did. The first pass then found the endpoint, resized 26 cells (22 up, 4 to a faster threshold voltage) and came out 4.0 ps below its estimate, and the second pass resized 5 more and agreed with its extraction within 0.9 ps::

   eco_last_pass2 setup slow estimate    10.9 ps  extracted    10.0 ps  change   -0.9 ps
   eco_last_pass2: estimate and extraction agree within 2 ps (0.9 ps at most)
   eco_last final: setup 10.0 ps, hold 27.4 ps slow and 5.3 ps fast (aims 10.0 and 5.0 ps)

Every round and pass routed its nets with no violation. The comparison could not read the paths of a few endpoints of ``u_reference.input_data`` (inputs held from a register's clock pin) and says so in the log (``its path was not read (STA-2204)``).

Run 30
------

Run 30 is ``make signoff`` in a fresh clone of commit ``fb8bbab`` (release 1.2) with ``build/`` empty, end to end, with no stage kept from another run. Synthesis, the floorplan, placement and scan gave byte-identical results to run 26, and the clock stage again gave 158 gates and 24 copies, but its last legalization differed from run 26's by 0.2 um of wire length (``HPWL after 445445.9 u`` against ``445446.1 u``) on the same inputs and thread count, and every later stage differed with it. Run 22 had repeated run 20c to the byte on one machine at 8 threads; run 30 shows that this does not always hold there either, and the ECO's closing passes are what keep the final slack within a couple of picoseconds of their aims.

.. list-table::
   :header-rows: 1

   * - Round
     - Cells changed
     - Setup slow, estimate / extracted (ps)
     - Hold fast, estimate / extracted (ps)
   * - first round
     - 198 (712 nets routed again)
     - 22.8 / 5.4
     - 1.8 / -0.2
   * - last round
     - 73 (196 nets)
     - 17.5 / -7.7
     - 5.3 / 5.3
   * - last round, first closing pass
     - 32 (172 nets)
     - 10.1 / 9.8
     - 5.3 / 5.3

The first ECO round padded 9 clock branches and moved no port register, the last round added no pad. The last round again missed ``u_spectral.d_sum[20]`` in its estimate, and its first closing pass resized 35 cells (28 up, 7 to a faster threshold voltage) and met its extraction within 1.1 ps::

   eco_last_pass1: estimate and extraction agree within 2 ps (1.1 ps at most)
   eco_last final: setup 9.8 ps, hold 26.6 ps slow and 5.3 ps fast (aims 10.0 and 5.0 ps)

The whole ``signoff run`` ended ``SIGNOFF PASS wear_evm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``, with setup +9.8 ps (``u_spectral.read_word[61]`` into ``u_spectral.d_sum[20]``) and hold +5.3 ps at the fast corner in both modes. Every check of the project's own passed on the same database: the clock report (316.9 ps of insertion, 71.7 ps and 44.8 ps of skew within one view), the pointer spread (180.5 ps and 40.8 ps at worst), the SLVT share (9.96%), the shift exception's proof, the scan shift through all 16 chains and the four-state reset check. ``make views-check`` passed its LEF and netlist check, its Liberty checks and the model comparison at both corners, and failed its GDS check on the four empty SRAM cells, so ``make signoff`` ended with that error after 146 minutes. ``signoff run signoff/wear_evm.toml --release`` on the same build then ended ``SIGNOFF PASS wear_evm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults`` (its record compared, 33 of 33), and ``make views-check-demo`` failed each check on its bad input.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Setup, slow (ps)
     - Hold, fast, shift mode (ps)
     - Verdict
   * - 26
     - ``fab60e6``, fresh clone
     - -6.0
     - -5.7
     - SIGNOFF FAIL
   * - 27
     - ``1d58505``, run 26's stages kept
     - +8.8
     - +5.3
     - SIGNOFF PASS
   * - 28
     - ``2c55bb3``, fresh clone, another machine
     - -7.2 (ECO estimate)
     - -5.6 (ECO estimate)
     - none, stopped by RSZ-0074
   * - 30
     - ``fb8bbab``, fresh clone
     - +9.8
     - +5.3
     - SIGNOFF PASS, and with ``--release``

Not checked: run 30 was not repeated on another machine, so how far its 9.8 ps and 5.3 ps move there is known only from runs 26 and 28.
