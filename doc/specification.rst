Wear-EVM specification
======================

Wear-EVM measures how far a power amplifier's output departs from the ideal waveform, for a digital predistortion loop. It takes the observation receiver's feedback over four 64b/66b lanes, aligns it with the reference stream tapped after crest reduction, and produces three results: the aligned sample pair for the DPD adaptation engine, the correlation sums of a memory-polynomial model, and linear and nonlinear error power for each of the 273 resource blocks of a 4,096-point OFDM symbol. The block is one flat level, ``wear_evm``, on ASAP7. Everything that is seen at the ports and in the registers is specified in the Wear-EVM interface document, which this document does not repeat.

Data flow
---------

Samples flow from west to east. The lane write sides run on their own recovered clocks, the ring node on ``ring_clk``, and everything else on ``core_clk``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Function
     - Memories
     - Cells (measured)
   * - Lane ingress (x4)
     - ``lane_slice[N].u_ingress``
     - block lock, multiblock alignment, write side of an 8-entry buffer, Gray write pointer
     - flops, 8 x 64 bits a lane
     - 5,620
   * - Release and unpack
     - ``u_release``
     - read sides, restart handshake, arm, release decision, cadence, word and sample registers
     - flops
     - 3,905
   * - Reference delay
     - ``u_reference``
     - multiframe phase, 72-entry delay, pairing at release
     - flops, 72 x 34 bits
     - 5,368
   * - Egress port
     - ``u_egress``
     - stage 5 registers at the east edge
     -
     - 274
   * - Basis generator
     - ``u_basis``
     - orders 1, 3, 5 at taps 0, 1, 2, batch writes
     - basis SRAM 64 x 256
     - 7,658
   * - Correlation array
     - ``u_array``
     - ``MAC_COLUMNS`` complex multiply-accumulate columns, matrix store
     - two matrix SRAMs 128 x 64
     - 6,263 at one column
   * - Decimators (x2)
     - ``u_decimator_fb``, ``u_decimator_ref``
     - three halfband stages, 983.04 to 122.88 MSPS
     - flops
     - 13,346
   * - Spectral unit
     - ``u_spectral``
     - capture, in-place transform, two-pass RB unit
     - four capture SRAMs 2048 x 39, twiddle SRAM 256 x 128
     - 19,147
   * - Result port
     - ``u_result``
     - two-entry skid buffer
     -
     - 655
   * - Register ring
     - ``u_ring``, ``u_registers``
     - ring node, configuration and status, SRAM windows
     -
     - 2,647
   * - Top level
     - ``wear_evm``
     - core reset synchronizer, feed-through buffers
     -
     - 22
   * - Sum
     -
     -
     -
     - 64,905

The counts are from a hierarchical synthesis of the same RTL with the flow's settings at ``MAC_COLUMNS`` = 1, in which each unit of the table is kept as one module. They add to 64,905 cells against 60,409 in the flow's flat netlist (8 of them SRAM macros). Flat synthesis merges logic across the unit boundaries, mostly inverters at the unit ports, so the rows are about 7% high on average and the flat and placed counts are the totals to plan with.

The first estimate of about 50,000 placed cells was low. The size plan is now about 65,500 placed cells at one column, the smallest setting of ``MAC_COLUMNS`` (package ``wear_evm_pkg``, 1 to 4). Run 32 places 65,507 standard cells, not counting macros and tap, fill and decap cells, about 5,300 more than the same stage of run 31 before the RB unit had its bin datapath and second divider. The spectral unit and the decimators are the two largest contributors. The spectral unit contains the butterfly's exact 20 x 17 complex multiplier and the RB unit with its bin datapath and two sequential dividers. Nearly all of each decimator is its three halfband stages, whose delay lines and accumulators of 22 to 30 bits are held in about 1,500 flops a decimator. By the same measure a further correlation column would add about 5,100 cells.

.. list-table:: Standard cells of run 17 by stage
   :header-rows: 1

   * - Stage
     - Cells
     - Change
   * - Synthesis (flat)
     - 60,401
     -
   * - Global placement
     - 60,545
     - 4,178 synthesis buffers removed, 3,841 repair buffers, 480 port buffers and the scan-enable buffer inserted
   * - Detailed placement
     - 60,552
     - 7 repair buffers
   * - Scan stitching
     - 60,573
     - 16 scan-in buffers and 5 lockup latches

Scan stitching and the clock tree follow placement, so the placed count contains only the repair and port buffers. The clock tree and hold repair of run 17 were not counted.

Lane ingress
------------

Each lane slice registers its 66-bit block at the west edge on ``lane_rclkN``. Block lock and alignment follow the rules of the interface document. The write side holds a 4-bit binary write count and its Gray code in a register that drives the write-pointer bus to the core directly, so all four bits leave one register and arrive together. The buffer is eight 64-bit registers in the lane domain. The core reads them through a multiplexer whose select is its own read count, and reads an entry only when the synchronized write pointer shows it written. The entry is then at least two core cycles old, so its bits are stable when they are sampled.

The lane watches the core's reset pin through a synchronizer of its own and the core's flush and arm levels through two more. While the core is in reset or the flush is high the lane holds its write count at zero and does not write. While the arm is high and the lane is aligned, it waits for the next block with header 10 and writes the block after it into entry 0, then one entry a block.

Overflow is detected in the core. The core's view of a lane's fill is at most three core cycles old, while the lane's copy of the read pointer lags by up to four words, so a lane-side test at a fill of 8 would flag releases made at a fill of 6. The core therefore drops the release when a lane's fill reaches 8, a block before any entry can be overwritten. The lane stops writing, and raises its overflow level until the next flush, only when its own fill reaches 12, which is the bound of that lag.

The lane write side has four states. STOPPED is the reset state and is left only by a flush. A flush (or the core's reset seen low) zeroes the write count and leads to IDLE with the acknowledgement raised. IDLE goes to WAITING when the arm is seen and the lane is aligned, and WAITING to WRITING after a marker block in its expected place. WRITING returns to STOPPED when the arm falls, alignment is lost or the lane's own fill reaches 12. The read pointer is used only in WRITING, which can only be reached after a complete flush.

Release path
------------

The release path has exactly five core-clock register stages from the strobe pin to the egress pins. The deterministic-latency contract with the DPD engine fixes this number, so no stage may be added.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - High in cycle
     - Content
   * - 1
     - strobe input register
     - 1
     - ``mf_strobe`` sampled at the west edge
   * - 2
     - release register
     - 2 + D
     - release decision, buffer read address, cadence restart
   * - 3
     - word register
     - 3 + D
     - 256-bit word read from the four buffers (4 x 64 bits)
   * - 4
     - sample register
     - 4 + D
     - one of eight 32-bit feedback samples, and the paired reference sample
   * - 5
     - egress register
     - 5 + D
     - ``egr_*`` outputs at the east edge

Cycles are counted from the cycle in which the strobe is at the pin, and D is ``RELEASE_DELAY``. A delay counter started by stage 1 makes the release decision in cycle 1 + D. Stage 3 is loaded at the release and then whenever stage 4 takes the eighth sample of the current word. The 8-to-1 sample multiplexer between stages 3 and 4 is the deepest logic of the path. Stage 4 sits in the ingress band and stage 5 at the east edge, so the path from stage 4 to stage 5 is about 230 um of wire on M6 with repeaters and no logic.

Cadence
   The egress sample rate is 983.04 MSPS from a 1,062.5 MHz clock, a ratio of exactly 49,152 / 53,125. A phase accumulator of 16 bits adds the step every cycle and wraps at the modulus, and each wrap is one sample valid. It restarts at the modulus less the step, so the first sample is valid in the cycle after the release register, and sample n follows the first by ceil(n x 53,125 / 49,152) cycles. A multiblock of 32 blocks is 256 samples or 276.69 core cycles. Step and modulus reach the accumulator through one registered copy of both, since the difference of the two takes two cycles of its own, so a write of either changes the accumulator's step in one cycle.

Release window
   The buffer has eight entries. A lane's fill must lie between 2 and 6 words at the release point, which leaves two words of margin at each end for the synchronizer's delay and for the cadence, which reads its first word at the release. A lane's write appears in the core's fill after at most three core cycles (two synchronizer stages and the clock phase). At a skew of S blocks between the earliest and the latest lane, the fills at the release point differ by S, so the window in which every fill lies in range is 5 - S block times wide less the synchronizer delay. At the full skew of two blocks this is three block times less three core cycles, about 23 core cycles.

Arm
   Arming reaches each lane through a two-stage synchronizer, so a lane sees it one to two lane cycles after the core raises it. A lane whose multiblock boundary falls inside that uncertainty could start one multiblock later than the others. Its fill would then be far out of range and the release would be refused every time. ``ARM_DELAY`` moves the arm away from the boundaries. The integrator sets it from the lanes' known latency so that the arm reaches every lane at least two lane cycles before its boundary.

Restart handshake
   The core side runs a four-phase handshake after every core reset and release drop. It raises the flush, waits until all four lanes acknowledge and all four synchronized write pointers are zero, lowers the flush, and waits until all acknowledgements fall. The lanes are then idle with zero pointers and wait for the arm. A lane in reset cannot acknowledge, so the handshake completes only after the last reset ends.

   The core side has five states: FLUSH (the reset state, flush raised), DRAIN, WAIT, ARMING and RELEASED. FLUSH goes to DRAIN when no lane reset is seen and all acknowledgements are high with zero pointers, DRAIN to WAIT when all acknowledgements are low, and WAIT to ARMING at a strobe with ``ENABLE`` set and every lane aligned. ARMING raises the arm ``ARM_DELAY`` + 2 cycles after the strobe is at the pin and decides at the release point. A lane reset, a loss of alignment or ``ENABLE`` at 0 sends ARMING or RELEASED back to FLUSH, and in RELEASED so do a fill of 8 or more, a lane's overflow level and an underflow. After a drop, or after the last reset pin rises, the handshake takes at most about 11 lane cycles and 6 core cycles.

   A side in reset would send a pointer that jumps to zero, and a Gray synchronizer can capture any mixture of old and new bits across such a jump. Each side therefore ignores the other side's pointer from the first synchronized sign of the other side's reset. The core synchronizes each lane's reset pin with two core flops, which takes at most three core cycles (2.8 ns). The lane's own pointer can change no sooner than its own reset synchronizer releases, two lane cycles (16.3 ns) after the pin, so the core always sees the reset first. The lane sees a core reset through two lane flops, up to 24.4 ns, while the core's read pointer jumps within three core cycles. A lane may therefore see a mixed read pointer before it sees the reset. The read pointer serves only the lane's overflow detection, and the lane's overflow level is cleared by the handshake that the core runs after its reset, so the mixed value leaves no trace in the status.

Reset lengths
   A reset must reach every domain that watches it. A core reset is watched by four lane domains and the ring domain, each through a two-stage synchronizer that takes up to three cycles of its clock, or 24.4 ns at the lane clock. A core reset must therefore last at least three lane cycles, and with one core cycle of margin for the core's own synchronizer the specified minimum is 36 core cycles (33.9 ns). A lane reset must outlast its own synchronizer (three lane cycles) and is seen by the core within three core cycles, so four lane cycles (32.6 ns) suffice. A ring reset is watched by no other domain, so four ring cycles (32 ns) cover its own synchronizer and a cycle to clear the node.

Reference delay
---------------

The reference input registers sit at the west edge beside their pins. Each sample is written, with its symbol mark, into a 72-entry buffer in the cycle after it is sampled, and its multiframe phase is counted from ``ref_frame``. At the release, with p the phase of the newest sample written, the distance d = (p + ``REF_OFFSET``) mod 256 gives the paired sample, and the read pointer is set d entries behind the newest. Reads follow the cadence.

The depth covers d up to 64. Between the release and the first read two more samples can arrive, and because reads and writes run at the same mean rate but independent phases their distance moves by up to two samples. The largest distance is therefore 64 + 2 + 2 + 1 = 69 entries, within the 72 entries of the buffer, and the smallest is 1. The 64-sample window follows from the offsets 0 to 63 that the model's taps must cover and the one-sample uncertainty of the write phase at the release.

Basis generator and correlation array
-------------------------------------

The basis generator forms the basis values of every aligned sample, as the interface document defines them, and keeps the two previous samples' values for the taps. The squares, m4 and the order-3 and order-5 products each take two register stages, seven stages in all from the sample register to the basis word. Each value is 12-bit I and 12-bit Q.

.. list-table:: Basis word
   :header-rows: 1

   * - Bits
     - Content
   * - 24k + 23 to 24k + 12
     - I of value vk, k = 0 to 9
   * - 24k + 11 to 24k
     - Q of value vk
   * - 240 + j
     - even parity of bits 15j + 14 to 15j, j = 0 to 15

Batch q takes samples 4,096q to 4,096q + 63 after the release, one word a sample into addresses 0 to 63 of the basis SRAM. The fixed spacing makes the batches a function of the aligned stream alone, so the reference model can reproduce the matrix from the egress samples. It leaves at least 4,096 / 0.925 = 4,427 cycles for a batch, more than a single column needs.

The array then reads the batch once for each round of terms, one word a cycle. The SRAM's read data go straight to the input register of every column, so the word is registered in every column in the cycle after its read. Column c owns term c + r x ``MAC_COLUMNS`` in round r and forms conj(a) b with four 12 x 12 multipliers over two stages. Column c starts its rounds five cycles after column c - 1, so the sums reach the single-port matrix bank one column at a time through one 64-bit adder. At the end of the round it adds its two 31-bit sums to words 2t and 2t + 1 of the active matrix bank by read-modify-write. A batch takes ceil(55 / ``MAC_COLUMNS``) x 64 cycles plus the drain, which is 1,792 cycles plus the drain at two columns and 3,520 at one. The bound is 4,096 / ``MAC_COLUMNS`` cycles.

The sums of one batch fit in 31 bits (64 products of at most 2 x 2\ :sup:`22`). The matrix words are 64 bits, which allows 2\ :sup:`32` batches between swaps.

Decimators
----------

Each stream is decimated by 2 three times by halfband filters with the coefficients of the interface document. The coefficients are constants, so each tap is a sum of shifted copies of its input, and the zero taps of a halfband filter need no adder. Each stage computes only the outputs it keeps. The filters are symmetric with group delays of 3, 5 and 7 samples at their own input rates, so the cascade delays by 3 + 2 x 5 + 4 x 7 = 41 input samples. Together the three stages span 83 input samples with a DC gain of exactly 8: decimated sample k uses aligned samples 8k - 75 to 8k + 7. Their accumulators need 22, 29 and 30 bits. Each stage's output is clamped to 19 bits. The first stage's shift of 2 against a coefficient sum of 32 scales the input by 8, and the later stages keep that scale.

Spectral unit
-------------

Capture
   After a capture command the unit waits for the first aligned reference sample with the symbol mark and then stores 4,096 decimated samples of each stream, starting ``CAPTURE_OFFSET`` decimated samples after the one that contains the mark. A symbol at 122.88 MSPS lasts 4,096 samples plus a 288-sample cyclic prefix. Decimated sample n of a capture goes to bank parity(n) of its stream at address n[11:1], where parity is the XOR of all 12 address bits. Two addresses that differ in one bit have different parity, so the two operands of every radix-2 butterfly always lie in different banks. The feedback uses capture SRAMs 0 and 1 and the reference 2 and 3.

Transform
   One pipelined radix-2 decimation-in-frequency butterfly transforms both captures in place. In even engine cycles it reads both banks of the feedback capture and writes both banks of the reference capture, and in odd cycles the other way round. The butterfly's latency from read to write-back is odd, so every write-back falls in a cycle in which its own capture is not read, and each single-port bank does one access a cycle. Both captures use the same twiddle at the same step, so one twiddle read serves two butterflies. A stage takes 4,096 engine cycles for the 2 x 2,048 butterflies, and the pipeline drains between stages because the next stage reads what the last one wrote. The transform therefore takes 12 x (4,096 + drain) cycles, about 49,300.

   The twiddle SRAM holds the first quarter wave, 1,024 values packed four a word. Angles from 1,024 to 2,047 steps are formed by swapping the parts and negating one, as the interface document states. The twiddle address is known ahead of each butterfly, so its read is issued one cycle early and registered twice, because the twiddle SRAM stands at the east side of the correlation region and not in the capture channels.

   Each stage halves the values, so 12 stages scale the transform by 1/4,096 and the 19-bit words cannot overflow in the sums. The difference path is clamped after its product with the twiddle.

RB unit
   The RB unit reads the bins of both captures in bit-reversed address order and makes two passes. A bin datapath of two 19 x 20 multipliers forms one bin product a cycle (xx, yy, or one part of xy) and adds it to its sum, and a bin's words are read again in each cycle of its products. The first pass accumulates xx and xy over all 3,276 occupied bins, three cycles a bin, and forms the complex gain G by sequential division, about 9,900 core cycles in all. The gain removes the loop's gain and phase, so a rotated but linear channel reports a small linear error. The second pass accumulates Sxx, Syy and Sxy over the 12 bins of each resource block, four cycles a bin, while the shared multiplier and two sequential dividers finish the block before it: one divider forms the nonlinear quotient as soon as the block's Gram sum is complete, and the other, which also forms the gain, the linear quotient after the square sweep. A result then takes 55 core cycles at any shift, so the last of the 273 results leaves about 25,000 core cycles after the transform's end, within the time of a symbol (about 37,900 core cycles).

.. list-table:: Widths in the RB unit
   :header-rows: 1

   * - Quantity
     - Bits
   * - bin part
     - 19, signed
   * - xx, yy, one bin
     - 38, unsigned
   * - Sxx, Syy, one resource block
     - 42, unsigned
   * - Txx, all bins
     - 50, unsigned
   * - Txy parts
     - 51, signed
   * - G parts
     - 20, signed (clamped)
   * - E parts
     - 47, signed
   * - Er\ :sup:`2` + Ei\ :sup:`2`
     - 95, unsigned

Register ring and crossings
---------------------------

The ring node runs on ``ring_clk``. It passes words with one cycle of latency, takes requests whose hop count reaches zero, and answers every request it takes. The configuration and status registers live in the core domain in one copy, so a readback always shows the value that the core uses, and a reset of one domain cannot make two copies differ. A request crosses by a four-phase handshake. The ring side holds address, data and the write flag stable and raises its request level, the core synchronizes that level, performs the access, and raises its acknowledge with the read data held. The ring side synchronizes the acknowledge, sends the response, and lowers the request, and the core lowers the acknowledge. Held data and read data are qualified crossings, each selected by a synchronized level of the other side.

.. list-table:: Crossings
   :header-rows: 1

   * - From
     - To
     - Signals
     - Scheme
   * - each lane
     - core
     - write pointer (Gray, 4 bits)
     - two-flop synchronizer, bus bounded at 900 ps
   * - core
     - each lane
     - read pointer (Gray, 4 bits)
     - two-flop synchronizer, bus bounded at 900 ps
   * - each lane
     - core
     - buffer entries
     - qualified by the synchronized write pointer
   * - each lane
     - core
     - flush acknowledge, locked, aligned, overflow
     - two-flop synchronizers
   * - core
     - each lane
     - flush, arm
     - two-flop synchronizers
   * - ring
     - core
     - request, and the held write, address and data
     - synchronizer, and qualified
   * - core
     - ring
     - acknowledge, and the held read data
     - synchronizer, and qualified
   * - reset pins
     - every domain that watches them
     - ``core_rst_n``, ``lane_rst_nN``, ``ring_rst_n``
     - two-flop synchronizers

Every synchronizer is an instance of one wrapper, ``synchronizer``, with the stages ``meta`` and ``sync``. Reset pins go through ``reset_synchronizer``. In the constraints every crossing has ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, and no clock groups are used. The eight pointer buses are bounded at 900 ps to their first stage and must arrive within 200 ps of each other.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Sinks
   * - ``core_clk``
     - ``core_clk``, north, centred
     - 941.176 ps
     - all core logic, all SRAMs, read sides, synchronizers into the core
   * - ``lane_rclk0`` to ``lane_rclk3``
     - ``lane_rclkN``, west, beside lane N's data pins
     - 8,138.02 ps
     - lane N's block lock and write side, its synchronizers
   * - ``ring_clk``
     - ``ring_clk``, north
     - 8,000 ps
     - ring node
   * - ``scan_clk`` (shift mode)
     - all six clock ports
     - 10,000 ps
     - every register

Each domain's reset pin is sampled by a two-stage synchronizer and used synchronously, because ASAP7 scan flops have no asynchronous reset. In the functional mode ``func`` every clock is as listed and ``scan_en`` is 0. In the shift mode ``shift`` one clock at 100 MHz drives every clock root and ``scan_en`` is 1. Scan uses 16 chains, balanced and grouped by clock domain, with a lock-up latch wherever a chain passes from one tree to another. No chain ends on a synchronizer's first stage.

Clock gates (``clock_gate``, an ICG cell with its test enable on ``scan_en``) stop the basis generator, the array, the decimators and the spectral unit when they are idle. Each unit keeps a small ungated part that raises its gate's enable before work arrives.

Floorplan
---------

The four capture SRAMs (20.33 x 166.6 um) stand upright and set the height. The core is one macro height plus a channel of about 7 um at each end, about 181 um, and the die is about 190 um tall. The width follows from 53% utilization of the core by cells and macros. The macros cover 17,231 um\ :sup:`2`. The figures below are recomputed from the first synthesis and stated with the floorplan's run record.

From west to east the regions are the following:

#. Ingress band, about 40 um wide. Four lane slices stacked north to south in pin order, each with its clock pin at the middle of its data pins, its write side, its buffer, and the core-side read logic and synchronizers beside it. The reference delay and the strobe register sit at the south end beside their pins.
#. Correlation region. The basis SRAM with its pin edge facing the columns, the columns around it, the two matrix SRAMs near the north for the ring, the basis generator to the west and the decimators to the south. The twiddle SRAM stands at the east side of this region with its pins facing west.
#. Capture group. Two mirrored pairs, feedback banks then reference banks, each pair facing a channel of about 25 um between its two SRAMs, with the backs of the inner two SRAMs together. The butterfly, the bank address logic and the RB unit sit in the channels.
#. East band, about 15 um wide. Egress and result registers beside their pins, each output driven through a buffer.

SRAM pins are all on one edge (M4), and the SRAMs obstruct M1 to M4 only. Halos keep standard cells at least 2 um from every SRAM, and the tap rule (30 um) holds in every channel. The power grid has M1 and M2 rails, M5 and M6 straps, and M7 straps as the top supply layer and the block's supply pins. Each SRAM's M4 supply pins join the grid through M5 straps over it. Routing uses M1 to M7.

The core clock tree is a trunk from the north pin that reaches the west synchronizers, the SRAM clock pins and the east port registers within 350 ps of insertion delay and 80 ps of skew. Port registers on both edges are clocked within 30 ps of the tree's mean arrival, because the port budgets count from that mean. Each lane tree is local to its slice.

Both clock figures are taken on extracted parasitics over every sink of the clock, SRAM clock pins included. Insertion delay is the latest arrival at the slow corner with the late derate. Skew is the latest less the earliest arrival within one timing view at one corner: the late arrivals at the slow corner, and the early arrivals at the fast corner. The 5% OCV between two sinks is not counted in skew, because every setup and hold check applies it to the two clock paths and credits back the common part (common path pessimism removal). The figure that takes the latest late arrival against the earliest early arrival counts the derates on the common trunk as well, about 26 ps on run 20c's tree. ``scripts/clock_report.tcl`` prints it beside the skew and does not judge it.

Core clock tree
---------------

The trunk is an H-tree over the core, built by the clock stage (``flow/cts.tcl``) from the floorplan. A root buffer stands below the north pin and drives a centre buffer at the middle of the core, which drives one buffer for each half (west and east). Each half drives two column buffers, at 1/8, 3/8, 5/8 and 7/8 of the core width, and each column drives a north and a south tap. The trunk nets carry a non-default rule of twice the width and spacing on M5 to M7. Every register of the core clock hangs on the tap nearest to it, and the tap buffer stands at the centre of its registers. The tree builder makes only the leaf trees below the taps.

No register sits behind two clock gates in series. Each gate is copied for every tap region that holds at least 16 of its registers. A smaller share joins the nearest share that has a copy, so that no copy's registers stretch across the core (in run 24 nine spectral registers at the east edge joined a share 150 um to the west, and its leaf tree took a fifth level). Each copy stands at the centre of its registers and gets its own leaf tree. The gates of one tap region hang on taps of gates, twelve gate clock pins to a tap. The gates of one tap have leaf trees of one depth, parted by register count (up to 100, 101 to 400, and more, for two, three and four levels), because the tap is tuned as a whole. A gate and its leaf tree take the place of a tap buffer and its leaf tree, so a tap of gates starts on its column's net, one level ahead of the register taps, and moves to its half's net or to a feed buffer on the centre's net where its leaf trees are deeper. Tap and gate sizes are then tuned to the median arrival of the register taps. Each SRAM clock pin gets a copy of the leaf buffer of the nearest register on its own clock net (the gate or tree that synthesis gave it), beside the pin and at the registers' depth, and port registers more than 25 ps from the mean are moved to another leaf of their branch or given a delay buffer.

The budget below is for one register tap at the slow corner, as measured at the clock stage of run 17b with placement estimates of the wires (set at M5's resistance). The centre and half levels each drive 70 to 90 um of trunk, which costs about 50 ps a level.

.. list-table:: Core clock insertion at the slow corner, register tap
   :header-rows: 1

   * - Level
     - Cell
     - Delay (ps)
     - Arrival (ps)
   * - pin and root
     - BUFx24
     - 30 to 35
     - 35
   * - centre
     - BUFx24
     - 50 to 55
     - 90
   * - half
     - BUFx24
     - 45 to 65
     - 140
   * - column
     - BUFx24
     - 35
     - 175
   * - tap
     - BUFx2 to BUFx24, tuned
     - 28 to 35
     - 205
   * - leaf tree
     - BUFx16f, three levels
     - about 70
     - 275

A gate's path has the same length when it hangs one level ahead: the tap of gates and the gate (about 45 and 15 to 30 ps) stand for the column and tap buffers, and a leaf tree of two or three levels follows. A gate with a leaf tree of four levels is one level deeper and hangs one rung higher. The budget adds up to about 275 ps for the median register with placement estimates, and the routed tree arrives 20 to 30 ps later (run 24: register taps from 255 to 274 ps before the ECO, as the mean of early and late arrival).

The design aim is about 335 ps of insertion and 65 ps of skew at the slow corner, judged with the clock report at the clock stage and after global route at both corners before detailed routing starts. The late arrivals at the slow corner run about 1.07 times the mean of early and late arrival (run 25's clock stage: 341.4 ps late at the sink whose mean is 318.6 ps), so the aim is a latest sink near 313 ps and every sink within about 60 ps of it, as the mean of early and late arrival. Every tap more than 8 ps off the median costs hold buffers on the paths between it and its neighbours.

After detailed routing the ECO stage mends the early residue on the extracted routes. A branch whose latest sink lies more than 40 ps (35 ps at the fast corner) below the tree's latest sink gets a chain of BUFx2 pads in front of it, as many as fit below that bound, and a flop that stays more than 20 ps below it gets a chain of its own. An SRAM gets no chain of its own, because the pads' delays were measured in front of a flop's clock pin. A pad is put only where the setup slack of the paths that start below it keeps 10 ps after it, and no branch is raised past 320 ps at the slow corner. A gate whose leaf tree still reaches past 320 ps drives its first buffer's loads itself. Run 17b (clock stage 408.5 ps of insertion and 213.1 ps of skew with the cross-view measure) and runs 20c to 24 (run records) show why the balance is built at the clock stage and not by pads: pads that build it move thousands of sinks and leave the router with markers.

Timing budget
-------------

At the slow corner (0.63 V, 100 C) the core period of 941.2 ps loses 30 ps to setup uncertainty and about 47 ps to the 5% derate on data and clock, and clock-to-output and setup of a flop take about 100 ps. That leaves about 720 ps of logic and wire for a stage between neighbouring registers, and about 630 ps between registers at opposite ends of the tree. The SRAM models are typical-only and are derated by 10% on their delays and on their checks, so their 218 ps clock-to-output becomes about 240 ps and their 50 ps setup and hold become 55 ps, and every SRAM output is registered beside the macro. Multipliers of 12 x 12 and wider take two or three stages.

For static IR drop the SRAMs add 4 mW each (2048 x 39), 3 mW (256 x 128 and 64 x 256) and 1.5 mW each (128 x 64), 25 mW in all. The drop must stay within 3% of the supply on each rail. The sign-off command adds each of these figures to the power that the SRAM's own Liberty view gives at the workload's activity, about 3.0 mW an instance, so its drop analysis carries about 49 mW of SRAM power instead of 25 mW, and the drop that it reports is pessimistic. SLVT cells must stay within 28% of all cells.

RTL freeze
----------

The RTL is frozen at its state in commit ``baa37ef`` with ``MAC_COLUMNS`` at 1. At 53% utilization it gives a die of 291.87 x 189.81 um (core 282.80 x 180.63 um), with 9,838 um\ :sup:`2` of cells at scan size and 17,231 um\ :sup:`2` of macros. From freeze on, an RTL change needs a reason from a report, a review or a failing test, and the run record that gives the reason names it.

From run 17 the core clock tree is the designed trunk above, and the RTL has one clock gate per gated group (the halfband gates take the ungated clock) and the reference phase rule of review case A1.

After run 20c the RTL was changed at three register groups of the spectral unit, because the clock what-if (``make clock-whatif``) showed that with every core sink moved to within the skew limit of the latest, 19 endpoints of run 20c fail setup, all starting at these groups. Each change keeps the function cycle for cycle:

* The RB unit's step (operand selects and table entries of its two passes) is a register, loaded from a decode of the sequencer's next sweep and step index, where it was decoded from their current values in the same cycle as its use. The sequencer's registers load the same next values.
* The RB unit's bank parity (which of the two bin words is the odd bank) has four copies, one for each half of each bin word's select, each loaded from the parity's next value and kept apart in synthesis.
* The transform's data differences use the carry-select adder of the RB unit (``wear_evm_pkg::select_sum``), where synthesis had built a ripple of majority gates behind the word select.

With this RTL no path of the core clock needs the skew of the tree (run 24's record).
