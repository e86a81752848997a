Wear-EVM interface
==================

Wear-EVM is seen from outside through four lane inputs, a reference input, a strobe, an egress port toward the DPD adaptation engine, a result port and a register ring. This document gives everything that is visible at those ports and in the registers, with the numbers that a testbench needs. The internal structure is in the Wear-EVM specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Used by
   * - ``core_clk``
     - 1,062.5 MHz (941.176 ps)
     - reference, strobe, egress and result ports, all processing
   * - ``lane_rclkN`` (N = 0 to 3)
     - 122.88 MHz (8,138.02 ps)
     - ``lane_dataN``
   * - ``ring_clk``
     - 125 MHz (8,000 ps)
     - ring ports

Lane and ring clocks are asynchronous to every other clock. The cadence of the egress stream holds the lane buffers' fill only when ``core_clk`` and the lane clocks derive from one reference, as they do in the radio. In shift mode one 100 MHz clock drives all six clock ports and ``scan_en`` is high.

Every clock domain has its own active-low reset pin. Each pin may be asserted at any time. It is synchronized in its own domain by two flip-flops and then acts synchronously, so the domain's clock must run while the pin is low. Each domain also watches the other domains' reset pins through synchronizers of its own.

.. list-table::
   :header-rows: 1

   * - Reset pin
     - Minimum low time
     - What it clears
   * - ``core_rst_n``
     - 36 ``core_clk`` cycles (33.9 ns)
     - every core register and the configuration, which returns to its reset values. The release is dropped, all four lane buffers are flushed on both sides, a capture, transform or batch in progress is abandoned, and the result port empties. The twiddle table is kept. A write answered while the reset is being synchronized may be cleared by it, so the host writes the configuration again after each core reset.
   * - ``lane_rst_nN``
     - 4 ``lane_rclkN`` cycles (32.6 ns)
     - lane N's block lock, multiblock alignment and write pointer. The core sees the reset within three core cycles and drops the release, which flushes all four buffers.
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles (32 ns)
     - the ring node only. The configuration stays in force. A packet that the node is passing may leave cut short, and no node takes a request from a packet of fewer than three words. A request in flight may be lost, or may have taken effect without a response. The host repeats a read, or a write to a plain register. Before it repeats a write to ``MATRIX_STATUS``, ``STATUS`` or ``REFUSED_COUNT``, or a capture command, it reads back what the write would have changed to see whether it landed: ``MATRIX_STATUS`` and ``STATE`` bit 8 for a ``MATRIX_STATUS`` write, ``STATUS`` or ``REFUSED_COUNT`` for a write to that register, and ``STATE`` bit 6 for a capture command.

The minimum lengths cover the far domains' observation of the reset. A core reset must be seen by every lane domain and by the ring domain through three flip-flop stages of their clocks (24.4 ns at the slowest), and a lane reset must outlast its own synchronizer and the lane's three-stage observation by the core. The pins may be released in any order and at any time relative to each other.

No port takes a transfer while the logic behind it is in reset. The synchronized reset is released two or three cycles of the domain's clock after the pin rises. Until then ``ref_valid``, ``mf_strobe``, ``res_ready``, ring words and lane blocks are ignored. The ring node in addition ignores a packet of which it missed any word: after its reset it waits for one cycle with ``ring_in_valid`` low before it takes a header.

From the second or third clock edge after a reset pin falls until the domain leaves reset, ``egr_valid`` and ``res_valid`` (core reset) or ``ring_out_valid`` (ring reset) are low.

Ports
-----

All inputs are driven by ``BUFx4_ASAP7_75t_R`` and every output carries 10 fF. Input and output delays count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Clock
     - Timing
     - Function
   * - ``lane_rclkN``
     - in
     - west
     -
     -
     - recovered clock of lane N, one block a cycle
   * - ``lane_rst_nN``
     - in
     - west
     -
     - asynchronous
     - reset of lane N
   * - ``lane_dataN[65:0]``
     - in
     - west
     - ``lane_rclkN``
     - input 3.6 ns, 0.3 ns minimum
     - one 64b/66b block: sync header in bits 65:64, payload in 63:0
   * - ``ref_valid``
     - in
     - west
     - ``core_clk``
     - input 470 ps
     - reference sample valid
   * - ``ref_data[31:0]``
     - in
     - west
     - ``core_clk``
     - input 470 ps
     - reference sample, I in 31:16 and Q in 15:0, two's complement
   * - ``ref_frame``
     - in
     - west
     - ``core_clk``
     - input 470 ps
     - marks the reference sample that starts a multiframe (qualified by ``ref_valid``)
   * - ``ref_symbol``
     - in
     - west
     - ``core_clk``
     - input 470 ps
     - marks the first reference sample of an OFDM symbol, cyclic prefix included (qualified by ``ref_valid``)
   * - ``mf_strobe``
     - in
     - west
     - ``core_clk``
     - input 500 ps
     - SYSREF-derived multiframe strobe, one cycle high
   * - ``egr_valid``
     - out
     - east
     - ``core_clk``
     - output 380 ps
     - aligned sample pair valid
   * - ``egr_fb[31:0]``
     - out
     - east
     - ``core_clk``
     - output 380 ps
     - aligned feedback sample, I in 31:16 and Q in 15:0
   * - ``egr_ref[31:0]``
     - out
     - east
     - ``core_clk``
     - output 380 ps
     - reference sample paired with ``egr_fb``
   * - ``res_valid``
     - out
     - east
     - ``core_clk``
     - output 420 ps
     - result valid
   * - ``res_ready``
     - in
     - east
     - ``core_clk``
     - input 420 ps
     - result accepted when high with ``res_valid``
   * - ``res_rb[8:0]``
     - out
     - east
     - ``core_clk``
     - output 420 ps
     - resource block number, 0 to 272
   * - ``res_linear[31:0]``
     - out
     - east
     - ``core_clk``
     - output 420 ps
     - linear error power of the resource block
   * - ``res_nonlinear[31:0]``
     - out
     - east
     - ``core_clk``
     - output 420 ps
     - nonlinear error power of the resource block
   * - ``res_last``
     - out
     - east
     - ``core_clk``
     - output 420 ps
     - high with resource block 272
   * - ``core_clk``, ``core_rst_n``
     - in
     - north
     -
     -
     - core clock and reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - north
     -
     -
     - ring clock and reset
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - north
     - ``ring_clk``
     - input 4.0 ns
     - ring words from the previous node
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - north
     - ``ring_clk``
     - output 4.0 ns
     - ring words to the next node
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - south
     - shift clock
     - input 3.0 ns in shift mode, ``scan_in`` 420 ps at ``core_clk`` in ``func``
     - scan enable and chain inputs, 0 in functional mode
   * - ``scan_out[15:0]``
     - out
     - south
     - shift clock
     - output 3.0 ns in shift mode, 380 ps at ``core_clk`` in ``func``
     - chain outputs, tied low in the RTL and connected when the chains are stitched

Lane inputs
-----------

Each lane carries one 64b/66b block on every rising edge of its clock. The payload holds two consecutive feedback samples. Lane N carries samples 2N and 2N+1 of every group of eight, so one block time of all four lanes gives eight samples (983.04 MSPS in all).

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - 65:64
     - sync header: 01 a data block, 10 a data block that ends a multiblock, 00 and 11 invalid
   * - 63:48
     - I of sample 2N
   * - 47:32
     - Q of sample 2N
   * - 31:16
     - I of sample 2N+1
   * - 15:0
     - Q of sample 2N+1

A multiblock is 32 blocks (256 samples over the four lanes). Its last block carries header 10 and every other block header 01. The payload is used whatever the header.

A lane reaches block lock after 32 consecutive valid headers and loses it after 4 consecutive invalid headers. Once locked, it takes the first header 10 as the end of a multiblock and is then aligned. The 32 headers are counted from the block after the last invalid header or alignment error, and the first 10 is looked for from the block after the one that completes them. From then on it expects header 10 on exactly every 32nd block. A 10 anywhere else, or a 01 where the 10 is expected, is an alignment error. An invalid header where the 10 is expected counts only toward the loss of lock. An alignment error or a loss of lock sets the lane back to searching for lock, which drops the release.

Release and egress
------------------

The lanes are deskewed by elastic buffers of eight blocks each and released together.

Arm
   After a reset or a release drop, and once the restart handshake of the buffers has ended, the block waits until ``CONTROL.ENABLE`` is 1 and all four lanes are aligned. The next ``mf_strobe`` then starts two counters: the arm delay (``ARM_DELAY``) and the release delay (``RELEASE_DELAY``), both in core cycles. When the arm delay expires, all four lanes are armed together. Each armed lane starts writing at its first multiblock boundary after it sees the arm, so the first block of a multiblock lands in entry 0 of every buffer. Arming reaches a lane through a synchronizer with an uncertainty of one lane clock, so ``ARM_DELAY`` must place the arm at least two lane clocks away from every lane's multiblock boundary.

Release point
   The release point is the core cycle in which the strobe that armed the lanes is seen at the pin plus ``RELEASE_DELAY`` cycles. At the release point each lane's fill is read from its synchronized write pointer. If every fill lies between 2 and 6 words and the reference phase is known (see Reference pairing), the lanes are released. Otherwise the release is refused: ``REFUSED_COUNT`` is incremented, ``STATUS.RELEASE_REFUSED`` is set, the buffers are flushed, and the block waits for the next strobe to arm again. A fill that reaches 8 between the arm and the release point sets ``STATUS.LANE_OVERFLOW``, and the release point refuses. The fills read at the last release point, refused or not, are in ``LANE_FILL``. A block is written into its lane's buffer one lane clock after the edge that presents it at the pin.

Window
   A lane's write appears in the core's fill three core cycles after the lane clock edge that writes it, at most. With lane N's first write (entry 0) at time T_N, the fill at the release point R lies between 2 and 6 when R lies between T_N plus one block time plus three core cycles and T_N plus six block times. For all lanes the release point must therefore fall after the latest lane's first write by at least one block time and three core cycles, and before the earliest lane's first write plus six block times. At a lane-to-lane skew of two blocks the window is three block times less three core cycles, about 23 core cycles, wide. The integrator places the release point in its middle with ``RELEASE_DELAY``.

Latency
   The first aligned sample leaves at the egress pins exactly five core cycles after the release point. Counting the cycle that contains the strobe at the pin as cycle 0, the first ``egr_valid`` is high in cycle ``RELEASE_DELAY`` + 5. This holds for every lane skew up to two blocks and after every reset.

Cadence
   After release the egress cadence is fixed. A phase accumulator adds ``CADENCE_STEP`` (49,152) modulo ``CADENCE_MODULUS`` (53,125) in every core cycle, and each wrap is one egress sample. Numbering the cycle of the first ``egr_valid`` as cycle 0, sample n leaves in cycle ceil(n x ``CADENCE_MODULUS`` / ``CADENCE_STEP``). With the reset values the pattern starts 1, 0, 1, 1, 1. Feedback samples leave in lane order: sample s of each group of eight comes from lane s / 2, upper half first. The first sample is sample 0 of entry 0, that is the first sample of a multiblock. ``CADENCE_STEP`` must be below ``CADENCE_MODULUS``, and while the lanes are released ``CADENCE_MODULUS`` may only be raised. A write to either register while the lanes are released switches the accumulator from the old step and modulus to the new pair in one cycle, three cycles after the handshake delivers it.

Later strobes
   A strobe after the release restarts nothing. At each later strobe's release point the number of samples that the cadence has released since the release point (counted where the samples are read from the buffers, four or five samples ahead of the pins) is compared with a multiple of 256. A difference of more than two samples sets ``STATUS.STROBE_PHASE``. The strobe period must therefore be a whole number of multiblocks. Each strobe in flight has its own release point, so strobes may come closer together than ``RELEASE_DELAY``. Up to four may wait for their release points at once, as strobes on the grid do at a ``RELEASE_DELAY`` above three multiblocks. A strobe that comes while four wait is less than a multiblock after another, and it sets ``STATUS.STROBE_PHASE`` in the cycle after it is seen.

Release drop
   A core reset, a lane reset, a loss of lock or alignment on any lane, a buffer overflow after the release (a lane's fill, as the core sees it, reaches 8), a buffer underflow (a word is due while a lane's fill is 0), a refused release, or ``CONTROL.ENABLE`` written to 0 drops the release. ``egr_valid`` goes low at once and stays low until the next release. ``STATUS.RELEASE_DROPPED`` is set for every drop after a release, and the cause has its own bit where there is one. A lane's own reset does not set ``STATUS.LOCK_LOST``. All four buffers are flushed on both sides by the restart handshake. Every lane then waits for a new arm. A drop of a release that had been made abandons the batch and capture in progress (see below).

Restart handshake
   A side in reset would send a pointer that jumps to zero. Each side therefore ignores the other side's pointer from the first synchronized sign of the other side's reset. The core then asserts a flush to all four lanes, each lane sets its write pointer to zero, stops writing and acknowledges, and when all four acknowledgements and zero write pointers are seen the core withdraws the flush and waits for the acknowledgements to fall. Only then can a strobe arm the lanes. The handshake ends at most about 11 lane cycles and 6 core cycles after the drop or after the last reset pin rises.

Reference pairing
   Reference samples are written into a 72-entry delay buffer on every ``ref_valid`` and read on every egress sample. Each reference sample has a multiframe phase, 0 for a sample marked by ``ref_frame`` and one more (modulo 256) for each following sample. Feedback sample 0 after a release is the first sample of a multiframe, and it is paired with the reference sample whose phase is 256 - ``REF_OFFSET`` (modulo 256), that is ``REF_OFFSET`` samples before a multiframe start. Feedback sample n is paired with the reference sample n places after that one. At the release point the newest reference sample written must be between 0 and 64 samples after the paired one, otherwise ``STATUS.REF_WINDOW`` is set and the pairing is undefined. Because writes follow ``ref_valid`` and reads follow the cadence, the distance between them moves by up to two samples. A read of an entry not yet written, or a write over an entry not yet read, sets ``STATUS.REF_DISTANCE``.

   The phase is known only after a ``ref_frame`` has been written since the last core reset. Until then no sample has a defined phase, so a release point reached before the first marked sample is refused, and ``STATUS.REF_WINDOW`` is set together with ``STATUS.RELEASE_REFUSED``. The phase stays known through release drops and lane or ring resets.

Egress port
   ``egr_valid``, ``egr_fb`` and ``egr_ref`` change only at a core clock edge and have no back-pressure. When ``egr_valid`` is low, ``egr_fb`` and ``egr_ref`` hold their last values, except that they may change once as the core enters reset.

Correlation
-----------

While ``CONTROL.CORRELATE`` is 1 and the lanes are released, the block folds batches of 64 consecutive aligned samples into a correlation matrix. Batch q covers the samples numbered 4,096q to 4,096q + 63 after the release (samples are numbered from 0 at the first egress sample). The batch is skipped if ``CONTROL.CORRELATE`` is 0 at its first sample, or if the array is still folding an earlier batch then, which can happen only for batch 0 of a release made soon after a drop. ``BATCH_CYCLES`` is 64 x ceil(55 / ``MAC_COLUMNS``) + 5 x (54 mod ``MAC_COLUMNS``) + 8, which is 3,528 at one column. A release drop before a batch's last sample discards the batch and sets ``STATUS.BATCH_DISCARDED``.

The basis values of sample n are formed from the paired reference x(n) and feedback y(n). With xr and xi the top 12 bits of the reference's I and Q (an arithmetic shift right by 4), and all shifts arithmetic and rounding toward minus infinity:

* m2 = (xr\ :sup:`2` + xi\ :sup:`2`) >> 11, m4 = (m2 x m2) >> 11;
* the order-1 term is (xr, xi), the order-3 term sat12((xr x m2) >> 11, (xi x m2) >> 11), and the order-5 term sat12((xr x m4) >> 11, (xi x m4) >> 11), where sat12 clamps to -2,048 and 2,047;
* the ten values are v0 to v2 the orders 1, 3 and 5 of sample n, v3 to v5 those of sample n - 1, v6 to v8 those of sample n - 2, and v9 the feedback (yr, yi) with yr and yi the top 12 bits of the feedback's I and Q.

Samples before the release count as zero for the taps of samples n - 1 and n - 2.

A batch gives 55 terms. Terms 0 to 44 are sum conj(vi) vj over the batch for 0 <= i <= j <= 8, numbered row by row ((0,0), (0,1) ... (0,8), (1,1) ... (8,8)). Terms 45 to 53 are sum conj(vi) v9 for i = 0 to 8, and term 54 is sum conj(v9) v9. conj(a) b is (ar br + ai bi) + j(ar bi - ai br), computed exactly.

The matrix store has two banks of 128 words of 64 bits. Term t is held as a two's complement sum in word 2t (real) and word 2t + 1 (imaginary). Words 110 to 127 are never written. The active bank accumulates every batch. After ``BATCH_COUNT`` batches since the last swap, at the end of a batch, the banks swap if ``MATRIX_STATUS.READY`` is 0, and ``MATRIX_STATUS.READY`` is then set. While it is 1, the array goes on accumulating into the active bank and the swap waits for the first batch end after the host clears it. The first batch after a core reset or a swap writes its sums instead of adding them. A release drop does not change the count of batches since the last swap. The idle bank is readable through the matrix window, and since a swap needs ``MATRIX_STATUS.READY`` cleared by the host, a readout between setting and clearing it never spans a swap. ``BATCH_CYCLES`` gives the core cycles of the last batch from its first basis read to its last matrix write.

Capture, transform and results
------------------------------

Writing 1 to ``CONTROL.CAPTURE`` is a capture command. It is ignored, and sets ``STATUS.COMMAND_IGNORED``, while a capture, transform or result readout is in progress.

Both aligned streams are decimated by 8 in three halfband stages. The decimators restart at each release with zero history. Counting aligned samples from 0 at the release, decimated sample k is produced when input sample 8k + 7 arrives. After a command the capture waits for the first aligned reference sample marked by ``ref_symbol``. If that is input sample m, the capture takes decimated samples k0 to k0 + 4,095 of both streams with k0 = floor(m / 8) + ``CAPTURE_OFFSET``. ``CAPTURE_OFFSET`` is taken when the marked sample arrives. Decimated sample k is formed from aligned samples 8k - 75 to 8k + 7 and is centred on sample 8k - 34. ``CAPTURE_OFFSET`` must place the inputs of every captured sample inside the marked symbol, cyclic prefix included. A symbol is 4,096 decimated samples plus a 288-sample cyclic prefix, so it covers aligned samples m to m + 35,071. The capture takes inputs 8k0 - 75 to 8k0 + 32,767, which is 32,843 samples and more than the 32,768 of a symbol without its prefix. For every value of m mod 8 the rule holds when ``CAPTURE_OFFSET`` is from 11 to 288. A release drop while the capture waits or runs aborts it and sets ``STATUS.CAPTURE_ABORTED``, and a new command is then needed. A command while the lanes are not released waits for the next release, and a refusal or drop cause before that release does not abort it.

The halfband stages use these coefficients. Each stage forms y[k] = sum h[t] x[2k + 1 - t] over its taps, shifts the sum right arithmetically, and clamps the result to 19 bits.

.. list-table::
   :header-rows: 1

   * - Stage
     - Coefficients
     - Shift
   * - 1 (16-bit input)
     - -1, 0, 9, 16, 9, 0, -1
     - 2
   * - 2
     - 3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3
     - 9
   * - 3
     - -5, 0, 29, 0, -103, 0, 335, 512, 335, 0, -103, 0, 29, 0, -5
     - 10

A decimated sample is therefore eight times the input in scale, with 19-bit I and Q. After the capture, a 4,096-point radix-2 decimation-in-frequency transform runs on both captures, with the reference as X and the feedback as Y. Stage s (0 to 11) pairs elements i and i + h, h = 2,048 >> s, for every i whose bit 11 - s is 0, and with k = (i mod h) x 2\ :sup:`s` forms:

* a' = ((ar + br) >> 1, (ai + bi) >> 1);
* d = a - b, p = d x w(k) as an exact complex product, b' = sat19(p >> 16) in each part.

w(k) is read from the twiddle table T, which the host loads: w(k) = T[k] for k < 1,024, and w(k) = (T[k - 1024] imaginary, minus T[k - 1024] real) for k from 1,024 to 2,047. The intended table is T[k] = (round(32,768 cos(2 pi k / 4,096)), round(-32,768 sin(2 pi k / 4,096))), clamped to 32,767. The transform leaves bin k at address bitrev12(k).

Resource block b (0 to 272) covers the 12 bins (-1,638 + 12b + t) modulo 4,096, t = 0 to 11. For each bin, xx = Xr\ :sup:`2` + Xi\ :sup:`2`, yy = Yr\ :sup:`2` + Yi\ :sup:`2` and xy = (Yr Xr + Yi Xi, Yi Xr - Yr Xi). A first pass sums xx and xy over all 3,276 bins into Txx and Txy and forms the complex gain G with Gr = trunc(Txy_r x 2\ :sup:`16` / Txx) and Gi likewise, truncated toward zero and clamped to 20 bits (-524,288 to 524,287), and G = 0 when Txx = 0. A second pass sums each resource block's bins into Sxx, Syy and Sxy and forms:

* P = trunc(G Sxx / 2\ :sup:`16`) in each part, E = Sxy - P;
* linear = floor((Er\ :sup:`2` + Ei\ :sup:`2`) / Sxx);
* nonlinear = Syy - floor((Sxy_r\ :sup:`2` + Sxy_i\ :sup:`2`) / Sxx).

When Sxx = 0, linear is 0 and nonlinear is Syy. Each result is shifted right by ``RESULT_SHIFT`` and clamped to 2\ :sup:`32` - 1, and a clamp sets ``STATUS.RESULT_SATURATED``.

Result port
   Results leave in order of b with ``res_valid``. A result is taken in a cycle with ``res_valid`` and ``res_ready`` both high. While ``res_valid`` is high and ``res_ready`` low the outputs hold, and the unit behind them stalls without limit. ``res_last`` marks resource block 272.

Register ring
-------------

The ring carries 16-bit words on ``ring_clk``. A packet is exactly three words on consecutive cycles with ``ring_in_valid`` high, and packets are separated by at least one cycle with ``ring_in_valid`` low.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Content
   * - 0
     - 15:12
     - hop count
   * - 0
     - 11:10
     - type: 0 read request, 1 write request, 2 response, 3 error response
   * - 0
     - 9:0
     - 0
   * - 1
     - 15:0
     - register address
   * - 2
     - 15:0
     - write data, read data in a response, 0 in a read request

Every node passes a word on one ``ring_clk`` cycle after it receives it. A request with hop count 1 is taken by the node, and a request with a larger count is passed on with the count less one. Responses, and requests with hop count 0, are passed on unchanged. The host sends hop count 1 for the first node of the chain, 2 for the second, and so on.

The node answers every request it takes with one response packet of hop count 0: type 2 with the register's value after the access (the read data, or the register's content after the write), or type 3 with data 0 when the core is in reset. A write takes effect in the core before its response leaves. Only one request may be outstanding on the whole ring: the host sends the next request only after the response to the last one has come back. The node's response leaves only in a cycle in which it is not passing a packet. A packet that arrives while a response leaves waits in a four-word buffer and is passed on in order after it.

A response leaves within 16 ring cycles of the request's last word, except for a write to part 7 of the twiddle window while a transform runs, whose response waits until the transform ends.

Registers
---------

All registers are 16 bits wide and live in the core domain, in one copy. A ring write reaches them by a request-acknowledge handshake, and a ring read returns the core's own value. Bits outside a register's field read 0 and ignore writes. Unmapped addresses read 0 and ignore writes, with a response of type 2. Sticky bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - ``ID``
     - read
     - 0x5745
     - block identifier
   * - 0x0001
     - ``CONTROL``
     - read, write
     - 0
     - bit 0 ``ENABLE``: releases may start. Bit 1 ``CORRELATE``: batches are taken. Bit 2 ``CAPTURE``: write 1 for a capture command, reads 0
   * - 0x0002
     - ``RELEASE_DELAY``
     - read, write
     - 0
     - bits 9:0, core cycles from the strobe to the release point
   * - 0x0003
     - ``ARM_DELAY``
     - read, write
     - 0
     - bits 9:0, core cycles from the strobe to the arm
   * - 0x0004
     - ``REF_OFFSET``
     - read, write
     - 0
     - bits 5:0, whole-sample offset of the reference
   * - 0x0005
     - ``CADENCE_STEP``
     - read, write
     - 49,152
     - accumulator step
   * - 0x0006
     - ``CADENCE_MODULUS``
     - read, write
     - 53,125
     - accumulator modulus
   * - 0x0007
     - ``CAPTURE_OFFSET``
     - read, write
     - 0
     - bits 12:0, decimated samples from the symbol mark to the capture
   * - 0x0008
     - ``RESULT_SHIFT``
     - read, write
     - 0
     - bits 5:0, right shift of both results. A write during a transform or result readout takes effect from a result that is not defined
   * - 0x0009
     - ``BATCH_COUNT``
     - read, write
     - 1
     - bits 7:0, batches between swaps (0 acts as 1)
   * - 0x000A
     - ``MATRIX_STATUS``
     - read, write 1 to clear
     - 0
     - bit 0 ``READY``: a swap has made the idle bank readable
   * - 0x000B
     - ``STATUS``
     - read, write 1 to clear
     - 0
     - sticky event bits, see below
   * - 0x000C
     - ``STATE``
     - read
     - 0
     - bit 0 released, bits 4:1 lanes 0 to 3 aligned, bit 5 array busy, bit 6 capture waiting or running, bit 7 transform or results in progress, bit 8 active matrix bank
   * - 0x000D
     - ``REFUSED_COUNT``
     - read, write clears
     - 0
     - refused releases, stops at 65,535
   * - 0x000E
     - ``LANE_FILL``
     - read
     - 0
     - fills at the last release point: lane 0 in bits 3:0 up to lane 3 in bits 15:12
   * - 0x000F
     - ``BATCH_CYCLES``
     - read
     - 0
     - core cycles of the last batch
   * - 0x0010
     - ``BUILD``
     - read
     - ``MAC_COLUMNS``
     - bits 2:0, number of correlation columns
   * - 0x1000 to 0x17FF
     - twiddle window
     - write
     -
     - address bits 10:3 select the word, bits 2:0 the part
   * - 0x2000 to 0x21FF
     - matrix window
     - read
     -
     - address bits 8:2 select the word of the idle bank, bits 1:0 the part

.. list-table:: ``STATUS`` bits
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 0
     - ``LANE_OVERFLOW``
     - a lane's fill, as the core sees it, reached 8
   * - 1
     - ``LANE_UNDERFLOW``
     - a word is due while a lane's fill is 0
   * - 2
     - ``RELEASE_REFUSED``
     - a fill lay outside 2 to 6, or the reference phase was unknown, at the release point
   * - 3
     - ``STROBE_PHASE``
     - a later strobe disagrees with the cadence by more than two samples
   * - 4
     - ``REF_DISTANCE``
     - the reference buffer was read empty or written over
   * - 5
     - ``REF_WINDOW``
     - the paired reference sample was not in the buffer at the release point, or no ``ref_frame`` had been seen since the core reset
   * - 6
     - ``LOCK_LOST``
     - a lane lost lock or alignment
   * - 7
     - ``RELEASE_DROPPED``
     - a release was dropped after it had been made
   * - 8
     - ``BATCH_DISCARDED``
     - a release drop cut a batch short
   * - 9
     - ``CAPTURE_ABORTED``
     - a release drop stopped a capture
   * - 10
     - ``COMMAND_IGNORED``
     - a capture command came while the spectral unit was busy
   * - 11
     - ``RESULT_SATURATED``
     - a result was clamped
   * - 12
     - ``BASIS_PARITY``
     - a basis word read back with a parity error
   * - 13
     - ``CAPTURE_PARITY``
     - a capture word read back with a parity error

Twiddle window
   A twiddle word is 128 bits and holds T[4w] to T[4w + 3], entry e in bits 32e + 31 to 32e with its real part in the upper 16 bits. A write to part p (0 to 6) stores bits 16p + 15 to 16p in a staging register. A write to part 7 writes the whole word, with the staged parts, into the twiddle SRAM. If a transform is running, that write and its response wait until the transform ends. Reads of the window return 0.

Matrix window
   A read of part p returns bits 16p + 15 to 16p of the addressed word of the idle bank. The core serves the read in a cycle in which the array does not use that bank. A read in the cycle of a swap may return either bank, and only a readout while ``MATRIX_STATUS.READY`` is 1 is defined.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ring write to a register while the core uses it
     - the new value takes effect in the cycle the handshake delivers it, except that ``CADENCE_STEP`` and ``CADENCE_MODULUS`` reach the accumulator three cycles later (Release and egress, Cadence). A write to ``RELEASE_DELAY`` or ``ARM_DELAY`` while the counters run changes the running comparison. A value that the count has passed is met when the 10-bit count comes round to it again, 1,024 cycles after passing it
   * - write to part 7 of the twiddle window during a transform
     - held until the transform ends, then written, then answered
   * - ring reset while a twiddle write is held
     - the write is dropped and never answered, and the next request is answered within the usual 16 ring cycles. The host repeats the write
   * - matrix readout and a swap
     - a swap never happens while ``MATRIX_STATUS.READY`` is 1, so a readout between its setting and clearing reads one bank
   * - capture command during a capture, transform or result readout
     - ignored, ``STATUS.COMMAND_IGNORED`` set
   * - release drop during a batch, before its last sample
     - batch discarded, ``STATUS.BATCH_DISCARDED`` set, no matrix change
   * - release drop after a batch's last sample
     - the batch completes normally
   * - release drop during a capture
     - capture aborted, ``STATUS.CAPTURE_ABORTED`` set
   * - release drop during a transform or result readout
     - the transform and results complete, since they use only stored data
   * - strobe while the lanes wait for the release point
     - ignored
   * - second request while one is outstanding at the node
     - the second request is passed over without a response, and the first completes. The host's rule of one outstanding request excludes this case
   * - ``res_ready`` low for any time
     - results wait; nothing is lost
   * - core reset during a ring request
     - error response once the node sees the reset
