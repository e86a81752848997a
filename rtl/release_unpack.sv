module release_unpack
  import wear_evm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [LANES-1:0]        lane_rst_n,
  input  logic [LANES-1:0][3:0]   write_pointer_gray,
  input  logic [LANES-1:0][511:0] entries,
  input  logic [LANES-1:0]        lane_flush_ack,
  input  logic [LANES-1:0]        lane_locked,
  input  logic [LANES-1:0]        lane_aligned,
  input  logic [LANES-1:0]        lane_overflow,
  output logic [LANES-1:0][3:0]   read_pointer_gray,
  output logic                    lane_flush,
  output logic                    lane_arm,
  input  logic                    mf_strobe,
  input  logic                    enable,
  input  logic [9:0]              release_delay,
  input  logic [9:0]              arm_delay,
  input  logic [15:0]             cadence_step,
  input  logic [15:0]             cadence_modulus,
  input  logic                    phase_known,
  output logic                    release_start,
  output logic                    release_drop,
  output logic                    read_sample,
  output logic                    sample_valid,
  output logic [31:0]             sample_fb,
  output logic                    released,
  output logic [LANES-1:0]        lanes_aligned,
  output logic [15:0]             lane_fill,
  output logic                    event_overflow,
  output logic                    event_underflow,
  output logic                    event_refused,
  output logic                    event_unpaired,
  output logic                    event_strobe_phase,
  output logic                    event_lock_lost,
  output logic                    event_dropped
);

  typedef enum logic [2:0] {
    FLUSH,
    DRAIN,
    WAIT,
    ARMING,
    RELEASED
  } release_state_t;

  release_state_t state;

  // read count shared by the four lanes
  logic [3:0] read_count;
  logic [3:0] read_count_next;
  logic [3:0] read_gray_next;
  logic       load_word;

  assign read_count_next = read_count + 4'd1;
  assign read_gray_next = read_count_next ^ (read_count_next >> 1);

  // lane read sides
  logic [LANES-1:0]       lane_running;
  logic [LANES-1:0]       ack_seen;
  logic [LANES-1:0]       locked_seen;
  logic [LANES-1:0]       aligned_seen;
  logic [LANES-1:0]       overflow_seen;
  logic [LANES-1:0]       pointer_zero;
  logic [LANES-1:0]       fill_ok;
  logic [LANES-1:0]       fill_empty;
  logic [LANES-1:0]       lane_full;
  logic [LANES-1:0][3:0]  fill;
  logic [LANES-1:0][63:0] word;

  for (genvar lane = 0; lane < LANES; lane++) begin : lane_read
    logic [3:0] write_gray_seen;
    logic [3:0] write_count;

    synchronizer #(
      .WIDTH (4)
    ) u_write_pointer_sync (
      .clk      (clk),
      .reset    (reset),
      .async_in (write_pointer_gray[lane]),
      .sync_out (write_gray_seen)
    );

    synchronizer u_lane_reset_seen_sync (
      .clk      (clk),
      .reset    (reset),
      .async_in (lane_rst_n[lane]),
      .sync_out (lane_running[lane])
    );

    synchronizer u_flush_ack_sync (
      .clk      (clk),
      .reset    (reset),
      .async_in (lane_flush_ack[lane]),
      .sync_out (ack_seen[lane])
    );

    synchronizer u_locked_sync (
      .clk      (clk),
      .reset    (reset),
      .async_in (lane_locked[lane]),
      .sync_out (locked_seen[lane])
    );

    synchronizer u_aligned_sync (
      .clk      (clk),
      .reset    (reset),
      .async_in (lane_aligned[lane]),
      .sync_out (aligned_seen[lane])
    );

    synchronizer u_overflow_sync (
      .clk      (clk),
      .reset    (reset),
      .async_in (lane_overflow[lane]),
      .sync_out (overflow_seen[lane])
    );

    assign write_count[3] = write_gray_seen[3];
    assign write_count[2] = write_count[3] ^ write_gray_seen[2];
    assign write_count[1] = write_count[2] ^ write_gray_seen[1];
    assign write_count[0] = write_count[1] ^ write_gray_seen[0];

    assign pointer_zero[lane] = write_gray_seen == 4'd0;
    assign fill_ok[lane] = fill[lane] >= 4'd2 && fill[lane] <= 4'd6;
    assign fill_empty[lane] = fill[lane] == 4'd0;

    // eight unread words, so the lane's next block would be a ninth
    assign lane_full[lane] = fill[lane][3] || overflow_seen[lane];

    // the fill register is where the release point reads the lane
    always_ff @(posedge clk) begin
      fill[lane] <= write_count - read_count;
    end

    // the bus leaves straight from this register to keep its bits together
    always_ff @(posedge clk) begin
      if (reset || state == FLUSH) begin
        read_pointer_gray[lane] <= '0;
      end else if (load_word) begin
        read_pointer_gray[lane] <= read_gray_next;
      end
    end

    // entry select, one copy a lane to keep each slice's fanout local
    logic [7:0]  read_select;
    logic [63:0] entry_selected;

    always_ff @(posedge clk) begin
      if (reset || state == FLUSH) begin
        read_select <= 8'd1;
      end else if (load_word) begin
        read_select <= {read_select[6:0], read_select[7]};
      end
    end

    always_comb begin
      entry_selected = '0;
      for (int entry = 0; entry < 8; entry++) begin
        entry_selected = entry_selected | (entries[lane][64*entry +: 64] & {64{read_select[entry]}});
      end
    end

    // word register, stage 3
    always_ff @(posedge clk) begin
      if (load_word) begin
        word[lane] <= entry_selected;
      end
    end
  end

  assign lanes_aligned = aligned_seen;

  // strobe input register, stage 1
  logic strobe;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe <= 1'b0;
    end else begin
      strobe <= mf_strobe;
    end
  end

  // lane conditions
  logic any_lane_reset;
  logic all_aligned;
  logic flush_done;
  logic drain_done;

  assign any_lane_reset = !(&lane_running);
  assign all_aligned = &aligned_seen;
  assign flush_done = !any_lane_reset && (&ack_seen) && (&pointer_zero);
  assign drain_done = !any_lane_reset && !(|ack_seen);

  // strobe delays
  logic [9:0] delay_count;
  logic       release_match;
  logic       arm_match;
  logic       release_zero;
  logic       start;
  logic       arming;
  logic       decide;
  logic       arm_now;
  logic       abort;

  assign release_match = delay_count == release_delay;
  assign arm_match = delay_count == arm_delay;
  assign release_zero = release_delay == 10'd0;
  assign start = state == WAIT && strobe && enable && all_aligned && !any_lane_reset;
  assign arming = state == ARMING;
  assign decide = (start || arming) && release_match;
  assign arm_now = (start || arming) && arm_match;
  assign abort = arming && (any_lane_reset || !all_aligned || !enable);

  // cadence
  // The accumulator is held less (MODULUS - STEP), so a wrap is its sign. It is kept in three parts
  // with the carries between them held over to the next cycle, because a 17-bit carry chain does not
  // fit the period. Both possible next values are formed, and the sign selects one through and-or
  // gates so that synthesis does not merge the two adders behind a multiplexer.
  logic [15:0] step;
  logic [16:0] step_minus_modulus;
  logic [5:0]  phase_low;
  logic [5:0]  phase_middle;
  logic [4:0]  phase_high;
  logic        carry_low;
  logic        carry_middle;
  logic        wrap;
  logic [6:0]  step_low_sum;
  logic [6:0]  step_middle_sum;
  logic [4:0]  step_high_sum;
  logic [6:0]  back_low_sum;
  logic [6:0]  back_middle_sum;
  logic [4:0]  back_high_sum;
  logic [7:0]  sample_select;
  logic        word_due;
  logic        underflow;
  logic        drop;
  logic        refuse;
  logic        release_now;

  assign wrap = phase_high + {4'd0, carry_middle} + {4'd0, carry_low && (&phase_middle)} < 5'd16;

  assign step_low_sum = {1'b0, phase_low} + {1'b0, step[5:0]};
  assign step_middle_sum = {1'b0, phase_middle} + {1'b0, step[11:6]} + {6'd0, carry_low};
  assign step_high_sum = phase_high + {1'b0, step[15:12]} + {4'd0, carry_middle};

  assign back_low_sum = {1'b0, phase_low} + {1'b0, step_minus_modulus[5:0]};
  assign back_middle_sum = {1'b0, phase_middle} + {1'b0, step_minus_modulus[11:6]} + {6'd0, carry_low};
  assign back_high_sum = phase_high + step_minus_modulus[16:12] + {4'd0, carry_middle};

  assign word_due = read_sample && sample_select[7];
  assign load_word = release_start || word_due;
  assign underflow = word_due && (|fill_empty);
  assign drop = state == RELEASED && (any_lane_reset || !all_aligned || (|lane_full) || underflow || !enable);
  assign refuse = decide && !abort && !((&fill_ok) && phase_known);
  assign release_now = decide && !abort && (&fill_ok) && phase_known;

  // The difference is a configuration value, so it gets two cycles. Its upper bytes and the step
  // are registered beside the lower byte, so that a write of either register reaches both sums
  // in the same cycle.
  logic [15:0] step_taken;
  logic [7:0]  modulus_high_taken;
  logic [8:0]  step_low;
  logic [8:0]  step_high;

  assign step_high = {1'b0, step_taken[15:8]} + {1'b1, ~modulus_high_taken} + {8'd0, !step_low[8]};

  always_ff @(posedge clk) begin
    step_taken <= cadence_step;
    modulus_high_taken <= cadence_modulus[15:8];
    step_low <= {1'b0, cadence_step[7:0]} - {1'b0, cadence_modulus[7:0]};
    step <= step_taken;
    step_minus_modulus <= {step_high, step_low[7:0]};
  end

  always_ff @(posedge clk) begin
    if (release_now) begin
      phase_low <= '0;
      phase_middle <= '0;
      phase_high <= '0;
      carry_low <= 1'b0;
      carry_middle <= 1'b0;
    end else if (state == RELEASED) begin
      {carry_low, phase_low} <= ({7{wrap}} & back_low_sum) | ({7{!wrap}} & step_low_sum);
      {carry_middle, phase_middle} <= ({7{wrap}} & back_middle_sum) | ({7{!wrap}} & step_middle_sum);
      phase_high <= ({5{wrap}} & back_high_sum) | ({5{!wrap}} & step_high_sum);
    end
end

  // later strobes
  // A release point can lie more than three strobe periods after its strobe, so each strobe in
  // flight counts to its own release point. On the grid at most four are in flight. A strobe that
  // finds every slot busy is less than a multiblock after another, and sets STROBE_PHASE at once.
  localparam int CHECK_SLOTS = 4;

  logic                        later_strobe;
  logic                        later_counted;
  logic                        later_decide;
  logic                        slots_full;
  logic [CHECK_SLOTS-1:0]      slot_busy;
  logic [CHECK_SLOTS-1:0][9:0] slot_count;
  logic [CHECK_SLOTS-1:0]      slot_match;
  logic [CHECK_SLOTS-1:0]      slot_take;
  logic [1:0]                  phase_check;
  logic [7:0]                  sample_count;
  logic [7:0]                  sample_count_offset;

  assign later_strobe = state == RELEASED && strobe;
  assign later_counted = later_strobe && !release_zero;
  assign slots_full = &slot_busy;
  assign later_decide = state == RELEASED && ((later_strobe && release_zero) || (|slot_match));
  assign sample_count_offset = sample_count + 8'd2;

  // lowest free slot
  always_comb begin
    logic taken;
    taken = !later_counted;
    for (int slot = 0; slot < CHECK_SLOTS; slot++) begin
      slot_take[slot] = !taken && !slot_busy[slot];
      taken = taken || !slot_busy[slot];
    end
  end

  for (genvar slot = 0; slot < CHECK_SLOTS; slot++) begin : check_slot
    assign slot_match[slot] = slot_busy[slot] && slot_count[slot] == release_delay;

    always_ff @(posedge clk) begin
      if (reset || drop) begin
        slot_busy[slot] <= 1'b0;
      end else if (slot_take[slot]) begin
        slot_busy[slot] <= 1'b1;
      end else if (slot_match[slot]) begin
        slot_busy[slot] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_take[slot]) begin
        slot_count[slot] <= 10'd1;
      end else if (slot_busy[slot]) begin
        slot_count[slot] <= slot_count[slot] + 10'd1;
      end
    end
  end

  // release state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= FLUSH;
      lane_flush <= 1'b1;
      lane_arm <= 1'b0;
      delay_count <= '0;
      read_count <= '0;
    end else begin
      case (state)
        FLUSH: begin
          if (flush_done) begin
            state <= DRAIN;
            lane_flush <= 1'b0;
          end
        end
        DRAIN: begin
          if (any_lane_reset) begin
            state <= FLUSH;
            lane_flush <= 1'b1;
          end else if (drain_done) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (any_lane_reset) begin
            state <= FLUSH;
            lane_flush <= 1'b1;
          end else if (start) begin
            if (release_now) begin
              state <= RELEASED;
            end else if (refuse) begin
              state <= FLUSH;
              lane_flush <= 1'b1;
            end else begin
              state <= ARMING;
              delay_count <= 10'd1;
            end
            if (arm_now && !refuse) begin
              lane_arm <= 1'b1;
            end
          end
        end
        ARMING: begin
          if (abort || refuse) begin
            state <= FLUSH;
            lane_flush <= 1'b1;
            lane_arm <= 1'b0;
            delay_count <= '0;
          end else if (release_now) begin
            state <= RELEASED;
            delay_count <= '0;
          end else begin
            delay_count <= delay_count + 10'd1;
          end
          if (arm_now && !abort && !refuse) begin
            lane_arm <= 1'b1;
          end
        end
        RELEASED: begin
          if (drop) begin
            state <= FLUSH;
            lane_flush <= 1'b1;
            lane_arm <= 1'b0;
            delay_count <= '0;
          end
        end
        default: begin
          state <= FLUSH;
          lane_flush <= 1'b1;
          lane_arm <= 1'b0;
        end
      endcase
      if (state == FLUSH) begin
        read_count <= '0;
      end else if (load_word) begin
        read_count <= read_count_next;
      end
    end
  end

  assign released = state == RELEASED;

  // release register, stage 2, and the cadence valid at stage 3
  always_ff @(posedge clk) begin
    if (reset) begin
      release_start <= 1'b0;
      release_drop <= 1'b0;
      read_sample <= 1'b0;
      sample_valid <= 1'b0;
      sample_select <= 8'd1;
      sample_count <= '0;
      phase_check <= '0;
    end else begin
      release_start <= release_now;
      release_drop <= drop;
      read_sample <= state == RELEASED && !drop && wrap;
      sample_valid <= read_sample && !drop;
      phase_check <= {phase_check[0], later_decide && !drop};
      if (release_now) begin
        sample_select <= 8'd1;
        sample_count <= '0;
      end else if (read_sample) begin
        sample_select <= {sample_select[6:0], sample_select[7]};
        sample_count <= sample_count + 8'd1;
      end
    end
  end

  assign event_dropped = release_drop;

  // sample register, stage 4
  logic [LANES-1:0][31:0] sample_part;
  logic [31:0]            sample_selected;

  for (genvar lane = 0; lane < LANES; lane++) begin : sample_pick
    assign sample_part[lane] = (word[lane][63:32] & {32{sample_select[2*lane]}}) | (word[lane][31:0] & {32{sample_select[2*lane+1]}});
  end

  always_comb begin
    sample_selected = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      sample_selected = sample_selected | sample_part[lane];
    end
  end

  always_ff @(posedge clk) begin
    if (read_sample) begin
      sample_fb <= sample_selected;
    end
  end

  // release point record
  always_ff @(posedge clk) begin
    if (reset) begin
      lane_fill <= '0;
    end else if (decide && !abort) begin
      lane_fill <= fill;
    end
  end

  // events
  logic [LANES-1:0] overflow_previous;
  logic [LANES-1:0] locked_previous;
  logic [LANES-1:0] aligned_previous;
  logic [LANES-1:0] lane_lost;

  // a lane's own reset clears both levels only after the core has seen the reset
  assign lane_lost = ((locked_previous & ~locked_seen) | (aligned_previous & ~aligned_seen)) & lane_running;

  always_ff @(posedge clk) begin
    if (reset) begin
      overflow_previous <= '0;
      locked_previous <= '0;
      aligned_previous <= '0;
      event_overflow <= 1'b0;
      event_underflow <= 1'b0;
      event_refused <= 1'b0;
      event_unpaired <= 1'b0;
      event_strobe_phase <= 1'b0;
      event_lock_lost <= 1'b0;
    end else begin
      overflow_previous <= lane_full;
      locked_previous <= locked_seen;
      aligned_previous <= aligned_seen;
      event_overflow <= (state == ARMING || state == RELEASED) && (|(lane_full & ~overflow_previous));
      event_underflow <= state == RELEASED && underflow;
      event_refused <= refuse;
      event_unpaired <= decide && !abort && !phase_known;
      event_strobe_phase <= (phase_check[1] && state == RELEASED && sample_count_offset > 8'd4) || (later_counted && slots_full && !drop);
      event_lock_lost <= |lane_lost;
    end
  end

endmodule
