Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, by working concrete cases through it. A second review of the plan and the requirements added cases S1 to S4. Every case below held for the plan as it was reviewed, and the fix stands in the specification and the interface document. The test column names the testbench run (``+test=NAME``) or the flow run that covers the case.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes wrote from their first marker until the first strobe. At two blocks of skew and a strobe 12 blocks after the latest marker, the earliest lane held 15 words for 8 entries, so it overflowed or wrapped and joined samples 64 apart without a flag.
     - serious
     - A common arm, writes from the first multiblock boundary after it, a release delay after the strobe, and a release only when every fill lies in 2 to 6. A refusal is counted and the buffers are flushed. Fills are readable and the window is stated against the multiblock boundaries.
     - ``skew``
   * - R2
     - After a reset of one domain alone the other lanes kept writing or restarted on any block, so the next release joined lanes from different blocks with no status.
     - serious
     - Every release drop flushes all four buffers on both sides and restarts from a common arm.
     - ``resets``
   * - R3
     - A reset moved a Gray pointer from 5 to 0 in one cycle, so the far synchronizer could capture a value that was never sent.
     - serious
     - Each side ignores the far pointer from the first synchronized sign of the far reset until a restart handshake with both pointers at zero. The reset lengths are derived from that handshake.
     - ``resets`` (lane reset swept over every cycle of a pointer transfer)
   * - R4
     - A 110-word matrix takes at least 3.5 us to read over the ring, while a batch count of 1 swapped every 0.95 to 3.4 us, so a readout mixed two matrices. The newly active bank still held old sums.
     - serious
     - A ready bit set by the swap and cleared by the host, the next swap held while it is set, and the first batch after a swap writing instead of adding.
     - ``collisions``, ``workload``
   * - R5
     - Linear error measured against unity gain reported a perfect linear amplifier with a 90 degree loop phase 3 dB above the signal.
     - serious
     - A first pass estimates the symbol's complex gain G, and the linear error is taken against G.
     - ``linear``
   * - R6
     - 19-bit bins give sums near 2\ :sup:`41`, so 32-bit results overflowed for a tone at -6 dBFS, and an empty resource block divided by zero.
     - moderate
     - A programmed right shift with saturation and a sticky bit, and linear 0 with nonlinear Syy when Sxx is 0.
     - ``collisions`` (plays the full-scale tone scenario)
   * - R7
     - Writes follow ``ref_valid`` and reads the cadence, so their distance moves by one or two. A 64-entry buffer paired about one sample in 13 with a reference 64 samples off at an offset of 63.
     - moderate
     - 72 entries, the bound derived in the specification, and a sticky distance bit.
     - ``reference``
   * - R8
     - With registers in the ring domain and a copy in the core, a core reset alone returned the core's offset to 0 while readback still showed the programmed value.
     - moderate
     - One copy in the core domain, written and read over the handshake.
     - ``ring``
   * - R9
     - The twiddle SRAM in a 25 um capture channel with 2 um halos left 0.28 um of rows over 88 um.
     - moderate
     - The twiddle SRAM moved to the east side of the correlation region with its pins facing west, and one more register stage on its read.
     - first floorplan and placement, with the congestion map
   * - R10
     - Counting the output delay from an ideal clock, the ``res_`` outputs missed by about 30 ps at 350 ps of insertion.
     - moderate, not adopted as stated
     - Port budgets count from the mean clock arrival at the port registers, so the insertion cancels. Port registers on both edges are clocked within 30 ps of the mean, outputs are driven through a buffer, and the stage budget is stated as about 720 ps local and 630 ps across the tree.
     - sign-off timing and the insertion and skew script
   * - R11
     - The unit table summed to 44,700, not 47,000, scan flops put the cell area near 8,300 um\ :sup:`2`, and the sizing rule could choose one column.
     - minor
     - Sums corrected, the count taken as placed cells without taps, fill and decap, the core width restated, and the floorplan sized for the column count of the first synthesis.
     - first synthesis and placement
   * - R12
     - A strobe after release restarted the cadence and dropped a sample each multiframe. The fixed cadence needed the clocks to share a reference. The basis SRAM's output and the butterfly's latency had unstated rules.
     - minor
     - Later strobes only check the phase, the shared reference is stated and over- and underflow reported, the basis read data go straight to the columns, and the butterfly's latency is odd.
     - ``reference``, ``workload``
   * - S1
     - The capture had no symbol time base. With a 288-sample prefix a 4,096-sample window lies inside one symbol from only 289 of 4,384 start positions, so about 93% of captures mixed two symbols.
     - serious
     - A ``ref_symbol`` input marks each symbol's first reference sample. The mark travels through the reference delay with its sample, and the capture offset counts from the first mark after the command.
     - ``workload``
   * - S2
     - The reference read pointer was taken from the write pointer in the release cycle, so after a new release 554 cycles later the same offset paired the streams one sample apart, which reads as about -15 dB of false linear error while the latency test still passes.
     - serious
     - A ``ref_frame`` input marks each reference multiframe. The pairing is computed from the multiframe phase of the newest sample and the offset, so it does not depend on the phase of ``ref_valid`` at the release.
     - ``reference``, ``resets``
   * - S3
     - A release drop in mid-capture or mid-batch let the capture and the batch continue after the gap, so 273 normal-looking results came from two unrelated pieces, and the RTL and the model could disagree.
     - serious
     - A drop aborts the capture and discards the partial batch, each with a sticky bit. Tap and decimator history are cleared, and work starts again only after the next release.
     - ``collisions``
   * - S4
     - The ring had only valid and data, so a response could meet a passing packet, and a write during a core reset was lost without a sign.
     - moderate
     - Every request is answered, writes included, with an error response while the core is in reset. One request may be outstanding on the whole ring, and a passing packet waits in a four-word buffer while a response leaves.
     - ``ring``
   * - T1
     - Found by the testbench, not by a review. A ring reset that cut a twiddle write held by a transform left the register file waiting for the transform, so the next request went unanswered for up to 4,060 ring cycles against the 16 that the interface allows.
     - moderate
     - The held write is dropped when the ring withdraws its request, and the host repeats it. This change to the interface has had no independent review.
     - ``linear``

Review of the changes after the plan
------------------------------------

The changes made during implementation (the ``ref_frame`` and ``ref_symbol`` inputs and the pairing by multiframe phase, the capture start after a symbol mark, ``ARM_DELAY``, batches at fixed sample numbers, overflow judged at a fill of 8, the abort and discard on a release drop, the ring's answers and host rule) and the core clock structure that replaced the tree builder's were reviewed against the requirements by working cases through them. Latency, buffer depths, batch timing, the overflow rule, ``ARM_DELAY``, ring timing, throughput and the pointer buses under the new tree held. The cases below did not.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - A1
     - A core reset set the newest reference phase to 0xff, so the first sample after it counted as phase 0 whatever its true phase. With ``REF_OFFSET`` 40 and a true newest phase of 240, a release before the next ``ref_frame`` paired every sample 10 places off, with ``REF_WINDOW`` clear and a latency of five.
     - serious
     - The phase is known only once a ``ref_frame`` has been written since the core reset. A release point reached before that is refused like a fill refusal, with ``REF_WINDOW`` and ``RELEASE_REFUSED`` set. The RTL before the fix failed the run with 13 errors.
     - ``phase``
   * - A2
     - Taps of the tree builder were balanced in depth, not in delay. Ungated registers at one depth spread 105 ps at the fast corner by wire alone (run 13), and the port registers lie from about 150 um to about 330 um of wire from the north pin, so equal depth cannot place them in a 60 ps window.
     - serious
     - A designed trunk (root, centre, two sides, four columns, eight taps of registers and taps of clock gates) with the taps sized, and the taps of gates moved between column and side, to the median arrival of the register taps at the clock stage. Gates whose registers spread over several tap regions are copied, one copy a region, so that every gate hangs on a tap near its registers.
     - clock report at the clock stage and after global route, both corners
   * - A3
     - ``u_reference.buffer[20].stored[0]``, a scan chain's last flop and so a port register, stood 51.9 ps from the mean (run 14). It is clocked only through its entry's gate, which drives its 33 flops with no buffer that the balance step could move.
     - minor
     - Scan chains start and end on flops clocked from the tree or behind a gate with a leaf tree of its own; a chain that lies wholly behind the reference buffer's gates takes its end flops from another chain. Each chain also starts and ends on the flop of its first and last part nearest its scan pins.
     - sign-off port-register check
   * - A4
     - A capture of 4,096 decimated samples spans 32,843 inputs, more than the 32,768-sample symbol body, so the rule that every input lie after the cyclic prefix asked ``CAPTURE_OFFSET`` to be at least 298 and at most 288.
     - minor
     - Every input of every captured sample must lie inside one symbol, cyclic prefix included, which allows 11 to 288 for every phase of the mark.
     - ``earliest_capture``, ``latest_capture``
   * - A5
     - Every core register behind the decimators' halfband gates sat behind two gates in series, so the tree builder padded the ungated registers with eight root delay buffers and the latest sinks arrived near 500 ps (run 14).
     - serious
     - One gate per gated group: the halfband gates take the ungated core clock with the decimator's enable ANDed into theirs, so every register clocks in the same cycles.
     - every bench run; clock report at the clock stage

Review of the clock tree change for release 1.1
-----------------------------------------------

The changed plan (the clock measures, the gate copies and their grouping on taps, the ladder with one feed a column, the ECO's pads and their bounds, and the RTL change at the RB unit's step and bank parity and the transform's data differences) was reviewed from the requirements and the extract of the specification that holds them, by working cases through it. The aim's arithmetic (335 ps and 65 ps against the limits, the pads' reach at both corners, the port registers within 30 ps of the mean after padding) and the timing budget held. Case K2 was worked against the RTL afterwards and holds as the RTL is written; case K3 likewise. The cases below were raised.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The plan gave each SRAM clock pin a copy of the leaf buffer of its nearest register without saying that the register must share the SRAM's clock. A capture SRAM beside the RB unit's registers (spectral gate) but written by the decimators would lose its writes while the spectral unit is idle.
     - serious (plan text)
     - The clock stage takes the nearest register among the loads of the SRAM's own clock net, which is the gate or tree that synthesis gave it, and the specification now says so.
     - equivalence and the rtl check of the sign-off command on the final database; every bench run on the final netlist
   * - K2
     - A registered step, or a parity copy, that loads a decode of the sequencer's next value under a different enable or reset than the sequencer would hold the wrong step through a stall or carry an old step out of a reset.
     - serious (if so built)
     - None needed: the sequencer's next values already hold the reset and the hold (``state_next`` and the others default to the current value and go to their reset values under ``reset``), and the sequencer, the step and the four copies all load them on every edge of the same gated clock.
     - the twelve bench runs with stalls on ``res_ready`` and resets in mid-traffic; each change was seen to fail the bench once when broken (run 24's record)
   * - K3
     - Registers behind a closed clock gate would never see a synchronous reset, so a gated sequencer could leave reset in a random state.
     - serious (if so built)
     - None needed: every gate's enable contains its unit's synchronized reset (the spectral unit's ``gate_enable`` includes ``reset``), so every gated register sees reset edges.
     - ``make four-state`` (no control output unknown after reset); the bench's reset runs
   * - K4
     - Small shares that join the nearest copy may join one far away (a share of 9 registers 231 um from the only copy), and a copy that spans the core needs a deeper leaf tree, as in run 24.
     - serious
     - A share under 16 registers joins the nearest copy only within one column's pitch (70.8 um) of it, and otherwise gets a copy of its own; the clock stage logs each such copy. Shares are cut at 400 registers, so no copy needs four levels.
     - clock report at the clock stage and after global route, both corners (run 25)
   * - K5
     - The budget's claim that a gate's path has the register's length one rung ahead does not add up for deeper leaf trees, and a feed that drives many taps over a wide region is slower than a level.
     - minor
     - Gates are grouped on taps by the depth of their leaf trees, no copy has more than 400 registers, and each column has a feed of its own on the centre's net.
     - clock report at the clock stage (run 25: the latest sinks are register taps, not gates)
   * - K6
     - The H-tree's nominal buffer points fall on capture SRAMs or in their halos, so the legalized buffers move and the arms become unequal.
     - minor
     - None in the plan: the buffers are legalized before the taps are tuned, and tuning works on the measured arrivals.
     - clock report at the clock stage
   * - K7
     - The pads are bounded by setup slack only; padding a branch by 33 ps takes the same amount off the hold slack of paths that end below it.
     - minor
     - The ECO repairs hold after the pads with 5 ps in hand, and sign-off times hold in both modes at both corners.
     - whole ``signoff run``, timing group

Findings at releases 1.0 and 1.1
--------------------------------

Each release was read against the requirements as it landed (README, run records, pending list, integration notes, layout picture), and release 1.1 was also rebuilt by ``make signoff`` in a fresh clone of its commit on another machine (run 28). The findings below were carried by the release that followed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 10 35 15

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Skew was taken as the latest late arrival less the earliest early arrival, so the 5% OCV acted in opposite directions on the whole path of both sinks, common trunk included (release 1.0: 176.1 ps across views, 150.4 ps with the derates unset).
     - serious
     - Skew is the spread within one view at one corner (late arrivals slow, early arrivals fast); the cross-view figure is printed and not judged (specification, Floorplan).
     - clock report on runs 20c and 24 both ways, and on every release run since run 26
   * - B2
     - The spectral unit's main gate got five levels below it when nine distant registers joined its main share, and 1,275 ECO pads then built the balance.
     - serious
     - Small shares join the nearest copy only within a column pitch, shares are cut at 400 registers, gates are grouped on taps by leaf depth (cases K4 and K5).
     - clock report at the clock stage and after global route (run 25); 9 pads in run 26
   * - B3
     - The Liberty model read up to 30.6 ps less setup and 26.9 ps less clock-to-output than the routed block at the slow corner.
     - serious
     - A late and an early library at each corner, with the functional derates in the check and output arcs.
     - model comparison of ``make views-check`` at both corners, inside ``make signoff``
   * - B4
     - The README named release 1.0 by a tag that had not landed.
     - minor
     - Releases are named by commit, in the README and in the release table of ``runs/``.
     - the release table
   * - C1
     - The commit of release 1.1 did not rebuild its database. In a fresh clone on another machine the ECO's last round estimated +15.5 ps and read -7.2 ps at ``u_spectral.d_sum[20]`` on extracted parasitics, and the last fix stage stopped with RSZ-0074 on net ``_011395_``.
     - serious
     - Every net of a cell whose pin-to-net map changed is routed again, the ECO removes no buffer on a routed database, the core inputs' shift-mode hold is part of the rounds' hold repair, and the last round repairs again on its own extraction until 8 ps of setup and 3 ps of hold stand. A release's figures come only from a fresh-clone run of its commit.
     - the fresh-clone ``make signoff`` of release 1.2
   * - C2
     - The IR row called 48.9 mW of SRAM power the specification's, which gives 25 mW.
     - moderate
     - The README and the specification say that the sign-off command adds the specification's figures to each SRAM's own Liberty power, so the drop is pessimistic.
     - whole ``signoff run``, power and IR groups
   * - C3
     - ``egr_valid``'s late clock-to-output at the slow corner moved from 538.5 ps to 619.4 ps between releases without a stated cause.
     - minor
     - The cause (its register placed 134 um further west after the RTL change of release 1.1, with no delay buffer at the clock stage) and the figure of each release are in the integration notes' port timing.
     - model comparison of ``make views-check``
