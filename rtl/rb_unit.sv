module rb_unit
  import wear_evm_pkg::select_sum;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  output logic               done,
  input  logic [5:0]         result_shift,

  // bin reads from both captures
  output logic               bin_read,
  output logic               bin_odd_bank,
  output logic [10:0]        bin_address,
  input  logic [38:0]        feedback_even_word,
  input  logic [38:0]        feedback_odd_word,
  input  logic [38:0]        reference_even_word,
  input  logic [38:0]        reference_odd_word,

  // shared multiplier
  output logic signed [19:0] d_real,
  output logic signed [19:0] d_imag,
  output logic signed [20:0] d_sum,
  output logic signed [16:0] w_real,
  output logic signed [17:0] w_difference,
  output logic signed [17:0] w_sum,
  input  logic signed [37:0] product_real,
  input  logic signed [37:0] product_imag,

  // results
  output logic               result_valid,
  input  logic               result_ready,
  output logic [8:0]         result_rb,
  output logic [31:0]        result_linear,
  output logic [31:0]        result_nonlinear,
  output logic               result_last,
  output logic               event_result_saturated
);

  // first occupied bin, -1638 modulo 4096
  localparam logic [11:0] FIRST_BIN = 12'd2458;
  localparam logic [11:0] GAIN_BINS = 12'd3276;
  localparam logic [8:0]  LAST_RB = 9'd272;

  // operand sources
  typedef enum logic [2:0] {
    D_BIN_X, D_BIN_Y, D_GAIN, D_CROSS, D_POWER_Y, D_POWER_X, D_ERROR
  } d_source_t;

  typedef enum logic [2:0] {
    W_BIN_X, W_BIN_Y, W_POWER_X, W_POWER_X_ADJUSTED, W_ONE, W_SIGN, W_CROSS, W_ERROR
  } w_source_t;

  typedef enum logic [2:0] {
    TARGET_NONE, TARGET_XX, TARGET_YY, TARGET_XY, TARGET_WIDE
  } target_t;

  typedef enum logic [1:0] {
    INIT_NONE, INIT_ZERO, INIT_MINUS_ONE, INIT_ROUND
  } init_t;

  typedef enum logic [1:0] {
    EMIT_NUMERATOR, EMIT_ERROR_REAL, EMIT_ERROR_IMAG
  } emit_t;

  typedef struct packed {
    d_source_t d_source;
    logic      d_conjugate;
    logic [1:0] d_chunk;
    w_source_t w_source;
    logic [1:0] w_chunk;
    target_t   target;
    logic      high;
    logic      negate;
    logic      double_term;
    logic      advance;
    logic      zero;
    init_t     init;
  } step_t;

  typedef struct packed {
    target_t target;
    logic    high;
    logic    negate;
    logic    double_term;
    logic    advance;
    logic    zero;
    init_t   init;
    logic    imag_part;
    emit_t   emit;
  } tag_t;

  function automatic step_t make_step(d_source_t d_source, logic d_conjugate, int d_chunk,
                                      w_source_t w_source, int w_chunk, target_t target,
                                      logic high, logic negate, logic double_term,
                                      logic advance, logic zero, init_t init);
    step_t step;
    step.d_source = d_source;
    step.d_conjugate = d_conjugate;
    step.d_chunk = 2'(d_chunk);
    step.w_source = w_source;
    step.w_chunk = 2'(w_chunk);
    step.target = target;
    step.high = high;
    step.negate = negate;
    step.double_term = double_term;
    step.advance = advance;
    step.zero = zero;
    step.init = init;
    return step;
  endfunction

  // wide terms are summed column by column, 16 bits a column, low column
  // first; advance moves to the next column and emits the finished one
  function automatic step_t bin_step(logic [2:0] index);
    case (index)
      3'd0:    return make_step(D_BIN_X, 1, 0, W_BIN_X, 0, TARGET_XX, 0, 0, 0, 0, 0, INIT_NONE);
      3'd1:    return make_step(D_BIN_X, 1, 0, W_BIN_X, 1, TARGET_XX, 1, 0, 0, 0, 0, INIT_NONE);
      3'd2:    return make_step(D_BIN_X, 1, 0, W_BIN_Y, 0, TARGET_XY, 0, 0, 0, 0, 0, INIT_NONE);
      3'd3:    return make_step(D_BIN_X, 1, 0, W_BIN_Y, 1, TARGET_XY, 1, 0, 0, 0, 0, INIT_NONE);
      3'd4:    return make_step(D_BIN_Y, 1, 0, W_BIN_Y, 0, TARGET_YY, 0, 0, 0, 0, 0, INIT_NONE);
      default: return make_step(D_BIN_Y, 1, 0, W_BIN_Y, 1, TARGET_YY, 1, 0, 0, 0, 0, INIT_NONE);
    endcase
  endfunction

  // |Txy| x 2^16 for the gain numerator
  function automatic step_t gain_step(logic [4:0] index);
    case (index)
      5'd0:    return make_step(D_CROSS, 0, 0, W_SIGN, 0, TARGET_WIDE, 0, 0, 0, 0, 1, INIT_ZERO);
      5'd1:    return make_step(D_CROSS, 0, 0, W_SIGN, 0, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      5'd2:    return make_step(D_CROSS, 0, 1, W_SIGN, 0, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      5'd3:    return make_step(D_CROSS, 0, 2, W_SIGN, 0, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      5'd4:    return make_step(D_CROSS, 0, 3, W_SIGN, 0, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      default: return make_step(D_CROSS, 0, 0, W_SIGN, 0, TARGET_WIDE, 0, 0, 0, 1, 1, INIT_NONE);
    endcase
  endfunction

  // Syy x Sxx + Sxx - 1 - |Sxy|^2, so that its quotient by Sxx is the nonlinear error
  function automatic step_t gram_step(logic [4:0] index);
    case (index)
      5'd0:    return make_step(D_POWER_Y, 0, 0, W_POWER_X_ADJUSTED, 0, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_MINUS_ONE);
      5'd1:    return make_step(D_CROSS, 1, 0, W_CROSS, 0, TARGET_WIDE, 0, 1, 0, 0, 0, INIT_NONE);
      5'd2:    return make_step(D_POWER_X, 0, 0, W_ONE, 0, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd3:    return make_step(D_POWER_Y, 0, 0, W_POWER_X_ADJUSTED, 1, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      5'd4:    return make_step(D_POWER_Y, 0, 1, W_POWER_X_ADJUSTED, 0, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd5:    return make_step(D_CROSS, 1, 0, W_CROSS, 1, TARGET_WIDE, 0, 1, 1, 0, 0, INIT_NONE);
      5'd6:    return make_step(D_POWER_X, 0, 1, W_ONE, 0, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd7:    return make_step(D_POWER_Y, 0, 0, W_POWER_X_ADJUSTED, 2, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      5'd8:    return make_step(D_POWER_Y, 0, 1, W_POWER_X_ADJUSTED, 1, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd9:    return make_step(D_POWER_Y, 0, 2, W_POWER_X_ADJUSTED, 0, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd10:   return make_step(D_CROSS, 1, 1, W_CROSS, 1, TARGET_WIDE, 0, 1, 0, 0, 0, INIT_NONE);
      5'd11:   return make_step(D_CROSS, 1, 0, W_CROSS, 2, TARGET_WIDE, 0, 1, 1, 0, 0, INIT_NONE);
      5'd12:   return make_step(D_POWER_X, 0, 2, W_ONE, 0, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd13:   return make_step(D_POWER_Y, 0, 1, W_POWER_X_ADJUSTED, 2, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      5'd14:   return make_step(D_POWER_Y, 0, 2, W_POWER_X_ADJUSTED, 1, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd15:   return make_step(D_CROSS, 1, 1, W_CROSS, 2, TARGET_WIDE, 0, 1, 1, 0, 0, INIT_NONE);
      5'd16:   return make_step(D_POWER_Y, 0, 2, W_POWER_X_ADJUSTED, 2, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      5'd17:   return make_step(D_CROSS, 1, 2, W_CROSS, 2, TARGET_WIDE, 0, 1, 0, 0, 0, INIT_NONE);
      default: return make_step(D_CROSS, 0, 0, W_ONE, 0, TARGET_WIDE, 0, 0, 0, 1, 1, INIT_NONE);
    endcase
  endfunction

  // Sxy - trunc(G Sxx / 2^16), one part at a time
  function automatic step_t error_step(logic [4:0] index);
    case (index)
      5'd0:    return make_step(D_GAIN, 0, 0, W_POWER_X, 0, TARGET_WIDE, 0, 1, 0, 0, 0, INIT_ROUND);
      5'd1:    return make_step(D_GAIN, 0, 0, W_POWER_X, 1, TARGET_WIDE, 0, 1, 0, 1, 0, INIT_NONE);
      5'd2:    return make_step(D_CROSS, 0, 0, W_ONE, 0, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd3:    return make_step(D_GAIN, 0, 0, W_POWER_X, 2, TARGET_WIDE, 0, 1, 0, 1, 0, INIT_NONE);
      5'd4:    return make_step(D_CROSS, 0, 1, W_ONE, 0, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd5:    return make_step(D_CROSS, 0, 2, W_ONE, 0, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      default: return make_step(D_CROSS, 0, 0, W_ONE, 0, TARGET_WIDE, 0, 0, 0, 1, 1, INIT_NONE);
    endcase
  endfunction

  // |E|^2
  function automatic step_t square_step(logic [4:0] index);
    case (index)
      5'd0:    return make_step(D_ERROR, 1, 0, W_ERROR, 0, TARGET_WIDE, 0, 0, 0, 0, 0, INIT_ZERO);
      5'd1:    return make_step(D_ERROR, 1, 0, W_ERROR, 1, TARGET_WIDE, 0, 0, 1, 1, 0, INIT_NONE);
      5'd2:    return make_step(D_ERROR, 1, 1, W_ERROR, 1, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      5'd3:    return make_step(D_ERROR, 1, 0, W_ERROR, 2, TARGET_WIDE, 0, 0, 1, 0, 0, INIT_NONE);
      5'd4:    return make_step(D_ERROR, 1, 1, W_ERROR, 2, TARGET_WIDE, 0, 0, 1, 1, 0, INIT_NONE);
      5'd5:    return make_step(D_ERROR, 1, 2, W_ERROR, 2, TARGET_WIDE, 0, 0, 0, 1, 0, INIT_NONE);
      default: return make_step(D_ERROR, 0, 0, W_ONE, 0, TARGET_WIDE, 0, 0, 0, 1, 1, INIT_NONE);
    endcase
  endfunction

  typedef enum logic [1:0] {
    SWEEP_GAIN, SWEEP_GRAM, SWEEP_ERROR, SWEEP_SQUARE
  } sweep_t;

  function automatic logic [4:0] sweep_length(sweep_t sweep);
    case (sweep)
      SWEEP_GAIN:  return 5'd7;
      SWEEP_GRAM:  return 5'd20;
      SWEEP_ERROR: return 5'd7;
      default:     return 5'd8;
    endcase
  endfunction

  // sequencer
  typedef enum logic [3:0] {
    IDLE, PREFETCH, BINS, DRAIN, SWEEP, GAIN_DIVIDE, WAIT_DIVIDER, WAIT_RESULT, FINISH
  } state_t;

  typedef enum logic [2:0] {
    AFTER_GAIN_BINS, AFTER_GAIN_NUMERATOR, AFTER_BINS, AFTER_GRAM, AFTER_ERROR, AFTER_SQUARE
  } follow_t;

  state_t      state;
  follow_t     follow;
  logic        second_pass;
  sweep_t      sweep;
  logic        sweep_imag;
  logic [4:0]  step_index;
  logic [2:0]  bin_step_index;
  logic [11:0] bins_left;
  logic [11:0] fetch_bin;
  logic [11:0] issue_bin;
  // bank parity kept beside the bin, off the operand select path
  logic        issue_parity;
  logic [1:0]  prefetch_count;
  logic [8:0]  rb;
  logic [8:0]  linear_rb;
  logic        linear_pending;
  logic [3:0]  tag_valid;

  // divider
  logic        divider_start;
  logic [5:0]  divider_top;
  logic [5:0]  divider_stop;
  logic        divider_busy;
  logic        divider_done;
  logic [31:0] divider_quotient;
  logic        divider_overflow;

  typedef enum logic [1:0] {
    DIVIDE_GAIN, DIVIDE_NONLINEAR, DIVIDE_LINEAR
  } divide_t;

  divide_t divide_kind;

  // accumulators and wide registers
  logic signed [49:0] power_x;
  logic signed [47:0] power_y;
  logic signed [49:0] cross_real;
  logic signed [49:0] cross_imag;
  logic signed [39:0] wide;
  logic [95:0]        numerator;
  logic [47:0]        error_real;
  logic [47:0]        error_imag;
  logic signed [19:0] gain_real;
  logic signed [19:0] gain_imag;

  logic        power_x_zero;
  logic [49:0] power_x_adjusted;
  assign power_x_zero = (power_x == '0);
  assign power_x_adjusted = {power_x[49:1], power_x[0] | power_x_zero};

  // current step
  // The step is registered, decoded from the sequencer's next values, so that its table
  // stands a cycle ahead of the operand selects: decoded from the step index in the cycle of
  // use, the table and the operand selects behind it were the paths that held the core clock
  // tree's skew (run 23's record).
  logic  issue;
  step_t step;
  logic  ops_per_bin_last;
  logic  sweep_last;

  state_t     state_next;
  sweep_t     sweep_next;
  logic [4:0] step_index_next;
  logic [2:0] bin_step_index_next;
  logic       issue_parity_next;

  function automatic step_t table_step(state_t at_state, sweep_t at_sweep, logic [4:0] index,
                                       logic [2:0] bin_index);
    if (at_state == BINS) begin
      return bin_step(bin_index);
    end
    case (at_sweep)
      SWEEP_GAIN:  return gain_step(index);
      SWEEP_GRAM:  return gram_step(index);
      SWEEP_ERROR: return error_step(index);
      default:     return square_step(index);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    step <= table_step(state_next, sweep_next, step_index_next, bin_step_index_next);
  end

  assign issue = (state == BINS) || (state == SWEEP);
  assign ops_per_bin_last = second_pass ? (bin_step_index == 3'd5) : (bin_step_index == 3'd3);
  assign sweep_last = (step_index == sweep_length(sweep) - 5'd1);

  // the fetch address runs two steps ahead of the issue so that a bin's
  // words are registered before its first step
  logic fetch_advance;
  assign fetch_advance = (state == BINS)
                         && (second_pass ? (bin_step_index == 3'd3) : (bin_step_index == 3'd1));

  function automatic logic [11:0] bit_reverse(logic [11:0] value);
    logic [11:0] reversed;
    for (int bit_position = 0; bit_position < 12; bit_position++) begin
      reversed[bit_position] = value[11-bit_position];
    end
    return reversed;
  endfunction

  // next values of the registers that the step table and the bank selects read
  always_comb begin
    state_next = state;
    sweep_next = sweep;
    step_index_next = step_index;
    bin_step_index_next = bin_step_index;
    issue_parity_next = issue_parity;
    if (reset) begin
      state_next = IDLE;
      sweep_next = SWEEP_GAIN;
      step_index_next = '0;
      bin_step_index_next = '0;
      issue_parity_next = ^FIRST_BIN;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state_next = PREFETCH;
            issue_parity_next = ^FIRST_BIN;
          end
        end
        PREFETCH: begin
          if (prefetch_count == 2'd1) begin
            state_next = BINS;
            bin_step_index_next = '0;
          end
        end
        BINS: begin
          if (ops_per_bin_last) begin
            bin_step_index_next = '0;
            issue_parity_next = ^(issue_bin + 12'd1);
            if (bins_left == 12'd1) begin
              state_next = DRAIN;
            end
          end else begin
            bin_step_index_next = bin_step_index + 3'd1;
          end
        end
        SWEEP: begin
          if (sweep_last) begin
            step_index_next = '0;
            if (!(sweep == SWEEP_ERROR && !sweep_imag)) begin
              state_next = DRAIN;
            end
          end else begin
            step_index_next = step_index + 5'd1;
          end
        end
        DRAIN: begin
          if (tag_valid == '0) begin
            case (follow)
              AFTER_GAIN_BINS: begin
                state_next = SWEEP;
                sweep_next = SWEEP_GAIN;
                step_index_next = '0;
              end
              AFTER_GAIN_NUMERATOR: state_next = GAIN_DIVIDE;
              AFTER_BINS:           state_next = WAIT_DIVIDER;
              AFTER_GRAM:           state_next = WAIT_RESULT;
              AFTER_ERROR:          state_next = WAIT_DIVIDER;
              default: begin
                if (rb == LAST_RB) begin
                  state_next = FINISH;
                end else begin
                  state_next = PREFETCH;
                end
              end
            endcase
          end
        end
        GAIN_DIVIDE: begin
          if (divider_done) begin
            if (!sweep_imag) begin
              state_next = SWEEP;
              sweep_next = SWEEP_GAIN;
              step_index_next = '0;
            end else begin
              issue_parity_next = ^FIRST_BIN;
              state_next = PREFETCH;
            end
          end
        end
        WAIT_DIVIDER: begin
          if (!divider_busy && !divider_start) begin
            state_next = SWEEP;
            step_index_next = '0;
            if (follow == AFTER_BINS) begin
              sweep_next = SWEEP_GRAM;
            end else begin
              sweep_next = SWEEP_SQUARE;
            end
          end
        end
        WAIT_RESULT: begin
          if (!result_valid) begin
            state_next = SWEEP;
            sweep_next = SWEEP_ERROR;
            step_index_next = '0;
          end
        end
        FINISH: begin
          if (!divider_busy && !divider_start && !linear_pending && !result_valid) begin
            state_next = IDLE;
          end
        end
        default: state_next = IDLE;
      endcase
    end
  end

  logic [11:0] fetch_location;
  assign fetch_location = bit_reverse(fetch_bin);
  assign bin_read = (state == PREFETCH) || (state == BINS);
  assign bin_odd_bank = ^fetch_bin;
  assign bin_address = fetch_location[11:1];

  always_ff @(posedge clk) begin
    state <= state_next;
    sweep <= sweep_next;
    step_index <= step_index_next;
    bin_step_index <= bin_step_index_next;
    issue_parity <= issue_parity_next;
    if (reset) begin
      second_pass <= 1'b0;
      follow <= AFTER_GAIN_BINS;
      sweep_imag <= 1'b0;
      bins_left <= '0;
      fetch_bin <= FIRST_BIN;
      issue_bin <= FIRST_BIN;
      prefetch_count <= '0;
      rb <= '0;
      divider_start <= 1'b0;
      divide_kind <= DIVIDE_GAIN;
      done <= 1'b0;
    end else begin
      divider_start <= 1'b0;
      done <= 1'b0;

      if (fetch_advance) begin
        fetch_bin <= fetch_bin + 12'd1;
      end

      case (state)
        IDLE: begin
          if (start) begin
            second_pass <= 1'b0;
            fetch_bin <= FIRST_BIN;
            issue_bin <= FIRST_BIN;
            bins_left <= GAIN_BINS;
            prefetch_count <= '0;
            rb <= '0;
          end
        end

        PREFETCH: begin
          prefetch_count <= prefetch_count + 2'd1;
        end

        BINS: begin
          if (ops_per_bin_last) begin
            issue_bin <= issue_bin + 12'd1;
            bins_left <= bins_left - 12'd1;
            if (bins_left == 12'd1) begin
              if (second_pass) begin
                follow <= AFTER_BINS;
              end else begin
                follow <= AFTER_GAIN_BINS;
              end
            end
          end
        end

        SWEEP: begin
          if (sweep_last && sweep == SWEEP_ERROR && !sweep_imag) begin
            sweep_imag <= 1'b1;
          end
        end

        DRAIN: begin
          if (tag_valid == '0) begin
            case (follow)
              AFTER_GAIN_BINS: begin
                sweep_imag <= 1'b0;
                follow <= AFTER_GAIN_NUMERATOR;
              end
              AFTER_GAIN_NUMERATOR: begin
                divider_start <= 1'b1;
                divide_kind <= DIVIDE_GAIN;
              end
              // only the state moves on
              AFTER_BINS, AFTER_GRAM, AFTER_ERROR: begin
              end
              default: begin
                divider_start <= 1'b1;
                divide_kind <= DIVIDE_LINEAR;
                linear_rb <= rb;
                if (rb != LAST_RB) begin
                  rb <= rb + 9'd1;
                  bins_left <= 12'd12;
                  prefetch_count <= '0;
                end
              end
            endcase
          end
        end

        GAIN_DIVIDE: begin
          if (divider_done) begin
            if (!sweep_imag) begin
              sweep_imag <= 1'b1;
              follow <= AFTER_GAIN_NUMERATOR;
            end else begin
              second_pass <= 1'b1;
              fetch_bin <= FIRST_BIN;
              issue_bin <= FIRST_BIN;
              bins_left <= 12'd12;
              prefetch_count <= '0;
            end
          end
        end

        WAIT_DIVIDER: begin
          if (!divider_busy && !divider_start) begin
            sweep_imag <= 1'b0;
            if (follow == AFTER_BINS) begin
              follow <= AFTER_GRAM;
            end else begin
              follow <= AFTER_SQUARE;
            end
          end
        end

        WAIT_RESULT: begin
          if (!result_valid) begin
            divider_start <= 1'b1;
            divide_kind <= DIVIDE_NONLINEAR;
            sweep_imag <= 1'b0;
            follow <= AFTER_ERROR;
          end
        end

        FINISH: begin
          if (!divider_busy && !divider_start && !linear_pending && !result_valid) begin
            done <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // operand select
  function automatic logic signed [16:0] chunk(logic [49:0] value, logic [1:0] index, logic four_chunks);
    case (index)
      2'd0:    return {1'b0, value[15:0]};
      2'd1:    return {1'b0, value[31:16]};
      2'd2:    return {value[47] & ~four_chunks, value[47:32]};
      default: return {{15{value[49]}}, value[49:48]};
    endcase
  endfunction

  logic [38:0] bin_x_word;
  logic [38:0] bin_y_word;

  // The bank parity has a copy for each half of each word's select, loaded from its next
  // value, so that no buffer tree stands between a register and the selects of its 19 bits:
  // through one register and its buffers, the select to the twiddle difference was a path
  // that held the core clock tree's skew (run 23's record). The keep attribute stops
  // synthesis from merging the copies.
  logic issue_odd_bank [4];

  for (genvar copy = 0; copy < 4; copy++) begin : bank_copy
    (* keep *)
    always_ff @(posedge clk) begin
      issue_odd_bank[copy] <= issue_parity_next;
    end
  end

  assign bin_x_word = {issue_odd_bank[0] ? reference_odd_word[38:20] : reference_even_word[38:20],
                       issue_odd_bank[1] ? reference_odd_word[19:0] : reference_even_word[19:0]};
  assign bin_y_word = {issue_odd_bank[2] ? feedback_odd_word[38:20] : feedback_even_word[38:20],
                       issue_odd_bank[3] ? feedback_odd_word[19:0] : feedback_even_word[19:0]};

  logic four_chunks;
  assign four_chunks = (sweep == SWEEP_GAIN);

  logic signed [19:0] source_real;
  logic signed [19:0] source_imag;

  always_comb begin
    case (step.d_source)
      D_BIN_X: begin
        source_real = 20'(signed'(bin_x_word[38:20]));
        source_imag = 20'(signed'(bin_x_word[19:1]));
      end
      D_BIN_Y: begin
        source_real = 20'(signed'(bin_y_word[38:20]));
        source_imag = 20'(signed'(bin_y_word[19:1]));
      end
      D_GAIN: begin
        source_real = gain_real;
        source_imag = gain_imag;
      end
      D_CROSS: begin
        source_real = 20'(chunk(cross_real, step.d_chunk, four_chunks));
        source_imag = 20'(chunk(cross_imag, step.d_chunk, four_chunks));
      end
      D_POWER_Y: begin
        source_real = 20'(chunk(50'(power_y), step.d_chunk, 1'b0));
        source_imag = '0;
      end
      D_POWER_X: begin
        source_real = 20'(chunk(power_x_adjusted, step.d_chunk, 1'b0));
        source_imag = '0;
      end
      default: begin
        source_real = 20'(chunk(50'(signed'(error_real)), step.d_chunk, 1'b0));
        source_imag = 20'(chunk(50'(signed'(error_imag)), step.d_chunk, 1'b0));
      end
    endcase
  end

  assign d_real = source_real;
  assign d_imag = step.d_conjugate ? -source_imag : source_imag;

  // both sums are formed, so the decoded conjugate flag only picks one at the end
  logic [20:0] sum_plain;
  logic [20:0] sum_conjugate;

  assign sum_plain = 21'(select_sum(50'(source_real), 50'(source_imag), 1'b0));
  assign sum_conjugate = 21'(select_sum(50'(source_real), ~50'(source_imag), 1'b1));
  assign d_sum = ({21{!step.d_conjugate}} & sum_plain) | ({21{step.d_conjugate}} & sum_conjugate);

  function automatic logic signed [16:0] bin_chunk(logic [18:0] value, logic high);
    return high ? 17'(signed'(value[18:16])) : {1'b0, value[15:0]};
  endfunction

  logic signed [16:0] weight_real;
  logic signed [16:0] weight_imag;
  logic               sign_negative;

  assign sign_negative = sweep_imag ? cross_imag[49] : cross_real[49];

  always_comb begin
    case (step.w_source)
      W_BIN_X: begin
        weight_real = bin_chunk(bin_x_word[38:20], step.w_chunk[0]);
        weight_imag = bin_chunk(bin_x_word[19:1], step.w_chunk[0]);
      end
      W_BIN_Y: begin
        weight_real = bin_chunk(bin_y_word[38:20], step.w_chunk[0]);
        weight_imag = bin_chunk(bin_y_word[19:1], step.w_chunk[0]);
      end
      W_POWER_X: begin
        weight_real = chunk(power_x, step.w_chunk, 1'b0);
        weight_imag = '0;
      end
      W_POWER_X_ADJUSTED: begin
        weight_real = chunk(power_x_adjusted, step.w_chunk, 1'b0);
        weight_imag = '0;
      end
      W_ONE: begin
        weight_real = 17'sd1;
        weight_imag = '0;
      end
      W_SIGN: begin
        weight_real = sign_negative ? -17'sd1 : 17'sd1;
        weight_imag = '0;
      end
      W_CROSS: begin
        weight_real = chunk(cross_real, step.w_chunk, 1'b0);
        weight_imag = chunk(cross_imag, step.w_chunk, 1'b0);
      end
      default: begin
        weight_real = chunk(50'(signed'(error_real)), step.w_chunk, 1'b0);
        weight_imag = chunk(50'(signed'(error_imag)), step.w_chunk, 1'b0);
      end
    endcase
  end

  assign w_real = weight_real;
  assign w_difference = 18'(select_sum(50'(weight_imag), ~50'(weight_real), 1'b1));
  assign w_sum = 18'(select_sum(50'(weight_real), 50'(weight_imag), 1'b0));

  // step tags follow the operands through the multiplier
  logic  gain_negative;
  init_t issue_init;
  tag_t  issue_tag;
  tag_t  tag_pipe [4];

  assign gain_negative = sweep_imag ? gain_imag[19] : gain_real[19];

  always_comb begin
    issue_init = step.init;
    if (step.init == INIT_ROUND && gain_negative) begin
      issue_init = INIT_ZERO;
    end
    issue_tag.target = step.target;
    issue_tag.high = step.high;
    issue_tag.negate = step.negate;
    issue_tag.double_term = step.double_term;
    issue_tag.advance = step.advance;
    issue_tag.zero = step.zero;
    issue_tag.init = issue_init;
    issue_tag.imag_part = sweep_imag;
    if (sweep == SWEEP_ERROR) begin
      if (sweep_imag) begin
        issue_tag.emit = EMIT_ERROR_IMAG;
      end else begin
        issue_tag.emit = EMIT_ERROR_REAL;
      end
    end else begin
      issue_tag.emit = EMIT_NUMERATOR;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[2:0], issue};
    end
    tag_pipe[0] <= issue_tag;
    for (int stage = 1; stage < 4; stage++) begin
      tag_pipe[stage] <= tag_pipe[stage-1];
    end
  end

  // accumulate stage
  tag_t accumulate;
  assign accumulate = tag_pipe[3];

  logic signed [49:0] term_real;
  logic signed [49:0] term_imag;
  assign term_real = accumulate.high ? 50'(product_real) <<< 16 : 50'(product_real);
  assign term_imag = accumulate.high ? 50'(product_imag) <<< 16 : 50'(product_imag);

  logic signed [39:0] wide_term;
  logic signed [39:0] wide_base;
  logic signed [39:0] wide_next;

  always_comb begin
    wide_term = accumulate.imag_part ? 40'(product_imag) : 40'(product_real);
    if (accumulate.double_term) begin
      wide_term = wide_term <<< 1;
    end
    if (accumulate.zero) begin
      wide_term = '0;
    end
    case (accumulate.init)
      INIT_ZERO:      wide_base = '0;
      INIT_MINUS_ONE: wide_base = -40'sd1;
      INIT_ROUND:     wide_base = 40'sd65535;
      default:        wide_base = accumulate.advance ? wide >>> 16 : wide;
    endcase
    wide_next = 40'(select_sum(50'(wide_base), 50'(wide_term) ^ {50{accumulate.negate}},
                               accumulate.negate));
  end

  // power and cross real parts are never due in the same cycle and share one adder
  logic signed [49:0] shared_base;
  logic signed [49:0] shared_sum;

  always_comb begin
    case (accumulate.target)
      TARGET_XX: shared_base = power_x;
      TARGET_YY: shared_base = 50'(power_y);
      default:   shared_base = cross_real;
    endcase
    shared_sum = select_sum(shared_base, term_real, 1'b0);
  end

  always_ff @(posedge clk) begin
    if (state == PREFETCH) begin
      power_x <= '0;
      power_y <= '0;
      cross_real <= '0;
      cross_imag <= '0;
    end else if (tag_valid[3]) begin
      case (accumulate.target)
        TARGET_XX: begin
          power_x <= shared_sum;
        end
        TARGET_YY: begin
          power_y <= shared_sum[47:0];
        end
        TARGET_XY: begin
          cross_real <= shared_sum;
          cross_imag <= select_sum(cross_imag, term_imag, 1'b0);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[3] && accumulate.target == TARGET_WIDE) begin
      wide <= wide_next;
      if (accumulate.advance) begin
        case (accumulate.emit)
          EMIT_ERROR_REAL: error_real <= {wide[15:0], error_real[47:16]};
          EMIT_ERROR_IMAG: error_imag <= {wide[15:0], error_imag[47:16]};
          default:         numerator <= {wide[15:0], numerator[95:16]};
        endcase
      end
    end
  end

  // divisions
  always_comb begin
    case (divide_kind)
      DIVIDE_GAIN:      divider_top = 6'd19;
      DIVIDE_NONLINEAR: divider_top = 6'd41;
      default:          divider_top = 6'd50;
    endcase
    divider_stop = (divide_kind == DIVIDE_GAIN) ? 6'd0 : result_shift;
  end

  sequential_divider u_divider (
    .clk           (clk),
    .reset         (reset),
    .start         (divider_start),
    .top_position  (divider_top),
    .stop_position (divider_stop),
    .numerator     (numerator),
    .divisor       (power_x_adjusted),
    .busy          (divider_busy),
    .done          (divider_done),
    .quotient      (divider_quotient),
    .overflow      (divider_overflow)
  );

  logic signed [19:0] gain_value;

  always_comb begin
    logic negative;
    negative = sweep_imag ? cross_imag[49] : cross_real[49];
    if (divider_overflow) begin
      gain_value = negative ? -20'sd524288 : 20'sd524287;
    end else begin
      gain_value = negative ? -20'(divider_quotient[18:0]) : 20'(divider_quotient[18:0]);
    end
  end


  always_ff @(posedge clk) begin
    if (divider_done && divide_kind == DIVIDE_GAIN) begin
      if (sweep_imag) begin
        gain_imag <= gain_value;
      end else begin
        gain_real <= gain_value;
      end
    end
    if (divider_done && divide_kind == DIVIDE_NONLINEAR) begin
      result_nonlinear <= divider_overflow ? '1 : divider_quotient;
    end
  end

  // result handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      linear_pending <= 1'b0;
      event_result_saturated <= 1'b0;
    end else begin
      event_result_saturated <= divider_done && divider_overflow && (divide_kind != DIVIDE_GAIN);
      if (divider_start) begin
        linear_pending <= (divide_kind == DIVIDE_LINEAR);
      end
      if (divider_done && linear_pending) begin
        result_valid <= 1'b1;
        linear_pending <= 1'b0;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  assign result_rb = linear_rb;
  assign result_last = (linear_rb == LAST_RB);
  assign result_linear = divider_overflow ? '1 : divider_quotient;

endmodule
