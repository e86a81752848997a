module rb_unit
  import wear_evm_pkg::*;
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
  localparam logic [11:0] BLOCK_BINS = 12'd12;
  localparam logic [8:0]  LAST_RB = 9'd272;

  // operand sources
  typedef enum logic [2:0] {
    D_GAIN, D_CROSS, D_POWER_Y, D_POWER_X, D_ERROR
  } d_source_t;

  typedef enum logic [2:0] {
    W_POWER_X, W_POWER_X_ADJUSTED, W_ONE, W_SIGN, W_CROSS, W_ERROR
  } w_source_t;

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
    logic      negate;
    logic      double_term;
    logic      advance;
    logic      zero;
    init_t     init;
  } step_t;

  typedef struct packed {
    logic    negate;
    logic    double_term;
    logic    advance;
    logic    zero;
    init_t   init;
    logic    imag_part;
    emit_t   emit;
    logic    gram_last;
  } tag_t;

  function automatic step_t make_step(d_source_t d_source, logic d_conjugate, int d_chunk,
                                      w_source_t w_source, int w_chunk, logic negate,
                                      logic double_term, logic advance, logic zero, init_t init);
    step_t step;
    step.d_source = d_source;
    step.d_conjugate = d_conjugate;
    step.d_chunk = 2'(d_chunk);
    step.w_source = w_source;
    step.w_chunk = 2'(w_chunk);
    step.negate = negate;
    step.double_term = double_term;
    step.advance = advance;
    step.zero = zero;
    step.init = init;
    return step;
  endfunction

  // wide terms are summed column by column, 16 bits a column, low column
  // first; advance moves to the next column and emits the finished one

  // |Txy| x 2^16 for the gain numerator
  function automatic step_t gain_step(logic [4:0] index);
    case (index)
      5'd0:    return make_step(D_CROSS, 0, 0, W_SIGN, 0, 0, 0, 0, 1, INIT_ZERO);
      5'd1:    return make_step(D_CROSS, 0, 0, W_SIGN, 0, 0, 0, 1, 0, INIT_NONE);
      5'd2:    return make_step(D_CROSS, 0, 1, W_SIGN, 0, 0, 0, 1, 0, INIT_NONE);
      5'd3:    return make_step(D_CROSS, 0, 2, W_SIGN, 0, 0, 0, 1, 0, INIT_NONE);
      5'd4:    return make_step(D_CROSS, 0, 3, W_SIGN, 0, 0, 0, 1, 0, INIT_NONE);
      default: return make_step(D_CROSS, 0, 0, W_SIGN, 0, 0, 0, 1, 1, INIT_NONE);
    endcase
  endfunction

  // Syy x Sxx + Sxx - 1 - |Sxy|^2, so that its quotient by Sxx is the nonlinear error
  function automatic step_t gram_step(logic [4:0] index);
    case (index)
      5'd0:    return make_step(D_POWER_Y, 0, 0, W_POWER_X_ADJUSTED, 0, 0, 0, 0, 0, INIT_MINUS_ONE);
      5'd1:    return make_step(D_CROSS, 1, 0, W_CROSS, 0, 1, 0, 0, 0, INIT_NONE);
      5'd2:    return make_step(D_POWER_X, 0, 0, W_ONE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd3:    return make_step(D_POWER_Y, 0, 0, W_POWER_X_ADJUSTED, 1, 0, 0, 1, 0, INIT_NONE);
      5'd4:    return make_step(D_POWER_Y, 0, 1, W_POWER_X_ADJUSTED, 0, 0, 0, 0, 0, INIT_NONE);
      5'd5:    return make_step(D_CROSS, 1, 0, W_CROSS, 1, 1, 1, 0, 0, INIT_NONE);
      5'd6:    return make_step(D_POWER_X, 0, 1, W_ONE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd7:    return make_step(D_POWER_Y, 0, 0, W_POWER_X_ADJUSTED, 2, 0, 0, 1, 0, INIT_NONE);
      5'd8:    return make_step(D_POWER_Y, 0, 1, W_POWER_X_ADJUSTED, 1, 0, 0, 0, 0, INIT_NONE);
      5'd9:    return make_step(D_POWER_Y, 0, 2, W_POWER_X_ADJUSTED, 0, 0, 0, 0, 0, INIT_NONE);
      5'd10:   return make_step(D_CROSS, 1, 1, W_CROSS, 1, 1, 0, 0, 0, INIT_NONE);
      5'd11:   return make_step(D_CROSS, 1, 0, W_CROSS, 2, 1, 1, 0, 0, INIT_NONE);
      5'd12:   return make_step(D_POWER_X, 0, 2, W_ONE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd13:   return make_step(D_POWER_Y, 0, 1, W_POWER_X_ADJUSTED, 2, 0, 0, 1, 0, INIT_NONE);
      5'd14:   return make_step(D_POWER_Y, 0, 2, W_POWER_X_ADJUSTED, 1, 0, 0, 0, 0, INIT_NONE);
      5'd15:   return make_step(D_CROSS, 1, 1, W_CROSS, 2, 1, 1, 0, 0, INIT_NONE);
      5'd16:   return make_step(D_POWER_Y, 0, 2, W_POWER_X_ADJUSTED, 2, 0, 0, 1, 0, INIT_NONE);
      5'd17:   return make_step(D_CROSS, 1, 2, W_CROSS, 2, 1, 0, 0, 0, INIT_NONE);
      default: return make_step(D_CROSS, 0, 0, W_ONE, 0, 0, 0, 1, 1, INIT_NONE);
    endcase
  endfunction

  // Sxy - trunc(G Sxx / 2^16), one part at a time
  function automatic step_t error_step(logic [4:0] index);
    case (index)
      5'd0:    return make_step(D_GAIN, 0, 0, W_POWER_X, 0, 1, 0, 0, 0, INIT_ROUND);
      5'd1:    return make_step(D_GAIN, 0, 0, W_POWER_X, 1, 1, 0, 1, 0, INIT_NONE);
      5'd2:    return make_step(D_CROSS, 0, 0, W_ONE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd3:    return make_step(D_GAIN, 0, 0, W_POWER_X, 2, 1, 0, 1, 0, INIT_NONE);
      5'd4:    return make_step(D_CROSS, 0, 1, W_ONE, 0, 0, 0, 0, 0, INIT_NONE);
      5'd5:    return make_step(D_CROSS, 0, 2, W_ONE, 0, 0, 0, 1, 0, INIT_NONE);
      default: return make_step(D_CROSS, 0, 0, W_ONE, 0, 0, 0, 1, 1, INIT_NONE);
    endcase
  endfunction

  // |E|^2
  function automatic step_t square_step(logic [4:0] index);
    case (index)
      5'd0:    return make_step(D_ERROR, 1, 0, W_ERROR, 0, 0, 0, 0, 0, INIT_ZERO);
      5'd1:    return make_step(D_ERROR, 1, 0, W_ERROR, 1, 0, 1, 1, 0, INIT_NONE);
      5'd2:    return make_step(D_ERROR, 1, 1, W_ERROR, 1, 0, 0, 1, 0, INIT_NONE);
      5'd3:    return make_step(D_ERROR, 1, 0, W_ERROR, 2, 0, 1, 0, 0, INIT_NONE);
      5'd4:    return make_step(D_ERROR, 1, 1, W_ERROR, 2, 0, 1, 1, 0, INIT_NONE);
      5'd5:    return make_step(D_ERROR, 1, 2, W_ERROR, 2, 0, 0, 1, 0, INIT_NONE);
      default: return make_step(D_ERROR, 0, 0, W_ONE, 0, 0, 0, 1, 1, INIT_NONE);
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

  // sequencer of the shared multiplier and the divisions
  typedef enum logic [3:0] {
    IDLE, TAKE, SWEEP, DRAIN, GAIN_DIVIDE, GAIN_WAIT, WAIT_NONLINEAR, WAIT_LINEAR, FINISH
  } state_t;

  state_t     state;
  logic       second_pass;
  sweep_t     sweep;
  logic       sweep_imag;
  logic [4:0] step_index;
  logic [8:0] rb;
  logic [8:0] linear_rb;
  logic       linear_pending;
  logic [3:0] tag_valid;

  // bin fetch
  logic         fetch_active;
  logic         fetch_gain;
  logic [11:0]  fetch_bin;
  logic [11:0]  bins_left;
  bin_product_t fetch_product;
  logic         fetch_first;
  logic         bins_complete;
  logic         sums_ready;
  logic         take;

  // the gain and linear divisions share one divider
  logic        linear_start;
  logic        linear_gain;
  logic        linear_imag;
  logic        linear_busy;
  logic        linear_done;
  logic [31:0] linear_quotient;
  logic        linear_overflow;
  logic        linear_free;

  logic        nonlinear_due;
  logic        nonlinear_start;
  logic        nonlinear_started;
  logic        nonlinear_ready;
  logic        nonlinear_busy;
  logic        nonlinear_done;
  logic [31:0] nonlinear_quotient;
  logic        nonlinear_overflow;
  logic        nonlinear_free;

  // block sums and wide registers
  logic [49:0]        sum_xx;
  logic [41:0]        sum_yy;
  logic [49:0]        sum_cross_real;
  logic [49:0]        sum_cross_imag;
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
  logic  sweep_last;

  state_t     state_next;
  sweep_t     sweep_next;
  logic [4:0] step_index_next;

  function automatic step_t table_step(sweep_t at_sweep, logic [4:0] index);
    case (at_sweep)
      SWEEP_GAIN:  return gain_step(index);
      SWEEP_GRAM:  return gram_step(index);
      SWEEP_ERROR: return error_step(index);
      default:     return square_step(index);
    endcase
  endfunction

  always_ff @(posedge clk) begin
    step <= table_step(sweep_next, step_index_next);
  end

  assign issue = (state == SWEEP);
  assign sweep_last = (step_index == sweep_length(sweep) - 5'd1);
  assign take = (state == TAKE) && sums_ready;

  // The linear divider is free once its last result has left, because that result is read
  // from its quotient.
  assign linear_free = !linear_busy && !linear_start && !linear_pending && !result_valid;
  assign nonlinear_free = !nonlinear_busy && !nonlinear_start && !nonlinear_done && !nonlinear_ready;

  // Each block's sums are taken when the previous block's linear division starts, the last
  // use of the block registers. The Gram sweep follows at once, the error sweeps follow it
  // while the nonlinear division waits for its numerator, and the square sweep waits for that
  // division to take the numerator it overwrites.
  always_comb begin
    state_next = state;
    sweep_next = sweep;
    step_index_next = step_index;
    if (reset) begin
      state_next = IDLE;
      sweep_next = SWEEP_GAIN;
      step_index_next = '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state_next = TAKE;
          end
        end
        TAKE: begin
          if (sums_ready) begin
            state_next = SWEEP;
            sweep_next = SWEEP_GAIN;
            if (second_pass) begin
              sweep_next = SWEEP_GRAM;
            end
            step_index_next = '0;
          end
        end
        SWEEP: begin
          if (sweep_last) begin
            step_index_next = '0;
            case (sweep)
              SWEEP_GRAM: begin
                sweep_next = SWEEP_ERROR;
              end
              SWEEP_ERROR: begin
                if (sweep_imag) begin
                  state_next = DRAIN;
                end
              end
              default: begin
                state_next = DRAIN;
              end
            endcase
          end else begin
            step_index_next = step_index + 5'd1;
          end
        end
        DRAIN: begin
          if (tag_valid == '0) begin
            case (sweep)
              SWEEP_GAIN:  state_next = GAIN_DIVIDE;
              SWEEP_ERROR: state_next = WAIT_NONLINEAR;
              default:     state_next = WAIT_LINEAR;
            endcase
          end
        end
        GAIN_DIVIDE: begin
          if (linear_free) begin
            if (sweep_imag) begin
              state_next = GAIN_WAIT;
            end else begin
              state_next = SWEEP;
              step_index_next = '0;
            end
          end
        end
        GAIN_WAIT: begin
          if (linear_done) begin
            state_next = TAKE;
          end
        end
        WAIT_NONLINEAR: begin
          if (nonlinear_started) begin
            state_next = SWEEP;
            sweep_next = SWEEP_SQUARE;
            step_index_next = '0;
          end
        end
        WAIT_LINEAR: begin
          if (linear_free && rb == LAST_RB) begin
            state_next = FINISH;
          end else if (linear_free) begin
            state_next = TAKE;
          end
        end
        FINISH: begin
          if (linear_free && !nonlinear_busy && !nonlinear_ready) begin
            state_next = IDLE;
          end
        end
        default: state_next = IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    state <= state_next;
    sweep <= sweep_next;
    step_index <= step_index_next;
    if (reset) begin
      second_pass <= 1'b0;
      sweep_imag <= 1'b0;
      rb <= '0;
      linear_start <= 1'b0;
      linear_gain <= 1'b1;
      done <= 1'b0;
    end else begin
      linear_start <= 1'b0;
      done <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            second_pass <= 1'b0;
            rb <= '0;
          end
        end

        TAKE: begin
          if (sums_ready) begin
            sweep_imag <= 1'b0;
          end
        end

        SWEEP: begin
          if (sweep_last && sweep == SWEEP_ERROR && !sweep_imag) begin
            sweep_imag <= 1'b1;
          end
        end

        // the imaginary gain sweep runs while the real part divides
        GAIN_DIVIDE: begin
          if (linear_free) begin
            linear_start <= 1'b1;
            linear_gain <= 1'b1;
            linear_imag <= sweep_imag;
            sweep_imag <= 1'b1;
          end
        end

        GAIN_WAIT: begin
          if (linear_done) begin
            second_pass <= 1'b1;
          end
        end

        WAIT_NONLINEAR: begin
          if (nonlinear_started) begin
            sweep_imag <= 1'b0;
          end
        end

        WAIT_LINEAR: begin
          if (linear_free) begin
            linear_start <= 1'b1;
            linear_gain <= 1'b0;
            linear_rb <= rb;
            if (rb != LAST_RB) begin
              rb <= rb + 9'd1;
            end
          end
        end

        FINISH: begin
          if (linear_free && !nonlinear_busy && !nonlinear_ready) begin
            done <= 1'b1;
          end
        end

        default: begin
        end
      endcase
    end
  end

  // bin fetch
  // A bin is read in each cycle of its products, since a bank's read data do not hold. The
  // gain pass needs no yy, so its bins take three cycles and those of a block four.
  function automatic logic [11:0] bit_reverse(logic [11:0] value);
    logic [11:0] reversed;
    for (int bit_position = 0; bit_position < 12; bit_position++) begin
      reversed[bit_position] = value[11-bit_position];
    end
    return reversed;
  endfunction

  function automatic bin_product_t next_product(bin_product_t product, logic gain_pass);
    case (product)
      PRODUCT_XX: begin
        if (gain_pass) begin
          return PRODUCT_CROSS_REAL;
        end
        return PRODUCT_YY;
      end
      PRODUCT_YY:         return PRODUCT_CROSS_REAL;
      PRODUCT_CROSS_REAL: return PRODUCT_CROSS_IMAG;
      default:            return PRODUCT_XX;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_active <= 1'b0;
      sums_ready <= 1'b0;
    end else begin
      if (take) begin
        sums_ready <= 1'b0;
      end else if (bins_complete) begin
        sums_ready <= 1'b1;
      end

      // the next block's bins run into the sums once the block registers hold the last ones
      if (state == IDLE && start) begin
        fetch_active <= 1'b1;
        fetch_gain <= 1'b1;
        fetch_bin <= FIRST_BIN;
        bins_left <= GAIN_BINS;
        fetch_product <= PRODUCT_XX;
        fetch_first <= 1'b1;
      end else if (take && (!second_pass || rb != LAST_RB)) begin
        fetch_active <= 1'b1;
        fetch_gain <= 1'b0;
        if (!second_pass) begin
          fetch_bin <= FIRST_BIN;
        end
        bins_left <= BLOCK_BINS;
        fetch_product <= PRODUCT_XX;
        fetch_first <= 1'b1;
      end else if (fetch_active) begin
        fetch_product <= next_product(fetch_product, fetch_gain);
        if (fetch_product == PRODUCT_CROSS_IMAG) begin
          fetch_bin <= fetch_bin + 12'd1;
          bins_left <= bins_left - 12'd1;
          fetch_first <= 1'b0;
          if (bins_left == 12'd1) begin
            fetch_active <= 1'b0;
          end
        end
      end
    end
  end

  logic [11:0] fetch_location;
  assign fetch_location = bit_reverse(fetch_bin);
  assign bin_read = fetch_active;
  assign bin_odd_bank = ^fetch_bin;
  assign bin_address = fetch_location[11:1];

  // fetch tags follow the read to the read registers
  typedef struct packed {
    logic         valid;
    bin_product_t product;
    logic         first;
    logic         last;
  } bin_tag_t;

  bin_tag_t read_tag;
  bin_tag_t word_tag;
  logic     read_odd_bank;

  always_ff @(posedge clk) begin
    read_tag <= {fetch_active, fetch_product, fetch_first, bins_left == 12'd1};
    word_tag <= read_tag;
    read_odd_bank <= ^fetch_bin;
    if (reset) begin
      read_tag.valid <= 1'b0;
      word_tag.valid <= 1'b0;
    end
  end

  logic [38:0] bin_x_word;
  logic [38:0] bin_y_word;

  // The bank parity has a copy for each half of each word's select, loaded a cycle ahead, so
  // that no buffer tree stands between a register and the selects of its 19 bits. The keep
  // attribute stops synthesis from merging the copies. The copies are a packed vector, so that a
  // copy's bit number is its name in the RTL and in the netlist alike.
  logic [3:0] issue_odd_bank;

  for (genvar copy = 0; copy < 4; copy++) begin : bank_copy
    (* keep *)
    always_ff @(posedge clk) begin
      issue_odd_bank[copy] <= read_odd_bank;
    end
  end

  assign bin_x_word = {issue_odd_bank[0] ? reference_odd_word[38:20] : reference_even_word[38:20],
                       issue_odd_bank[1] ? reference_odd_word[19:0] : reference_even_word[19:0]};
  assign bin_y_word = {issue_odd_bank[2] ? feedback_odd_word[38:20] : feedback_even_word[38:20],
                       issue_odd_bank[3] ? feedback_odd_word[19:0] : feedback_even_word[19:0]};

  bin_accumulator u_bins (
    .clk            (clk),
    .reset          (reset),
    .valid          (word_tag.valid),
    .product        (word_tag.product),
    .first          (word_tag.first),
    .last           (word_tag.last),
    .x_real         (bin_x_word[38:20]),
    .x_imag         (bin_x_word[19:1]),
    .y_real         (bin_y_word[38:20]),
    .y_imag         (bin_y_word[19:1]),
    .complete       (bins_complete),
    .sum_xx         (sum_xx),
    .sum_yy         (sum_yy),
    .sum_cross_real (sum_cross_real),
    .sum_cross_imag (sum_cross_imag)
  );

  // block registers
  always_ff @(posedge clk) begin
    if (take) begin
      power_x <= sum_xx;
      power_y <= 48'(sum_yy);
      cross_real <= sum_cross_real;
      cross_imag <= sum_cross_imag;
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

  logic four_chunks;
  assign four_chunks = (sweep == SWEEP_GAIN);

  logic signed [19:0] source_real;
  logic signed [19:0] source_imag;

  always_comb begin
    case (step.d_source)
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

  logic signed [16:0] weight_real;
  logic signed [16:0] weight_imag;
  logic               sign_negative;

  assign sign_negative = sweep_imag ? cross_imag[49] : cross_real[49];

  always_comb begin
    case (step.w_source)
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
    issue_tag.gram_last = (sweep == SWEEP_GRAM) && sweep_last;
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

  always_ff @(posedge clk) begin
    if (tag_valid[3]) begin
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
  sequential_divider u_linear_divider (
    .clk           (clk),
    .reset         (reset),
    .start         (linear_start),
    .top_position  (linear_gain ? 6'd19 : 6'd50),
    .stop_position (linear_gain ? 6'd0 : result_shift),
    .numerator     (numerator),
    .divisor       (power_x_adjusted),
    .busy          (linear_busy),
    .done          (linear_done),
    .quotient      (linear_quotient),
    .overflow      (linear_overflow)
  );

  sequential_divider u_nonlinear_divider (
    .clk           (clk),
    .reset         (reset),
    .start         (nonlinear_start),
    .top_position  (6'd41),
    .stop_position (result_shift),
    .numerator     (numerator),
    .divisor       (power_x_adjusted),
    .busy          (nonlinear_busy),
    .done          (nonlinear_done),
    .quotient      (nonlinear_quotient),
    .overflow      (nonlinear_overflow)
  );

  // The nonlinear division starts when the Gram sweep's last column is in the numerator. Its
  // quotient moves to the result register once the block's linear division has started, which
  // is after the previous result has left, and it always finishes first, because it starts
  // earlier and has nine fewer quotient bits.
  always_ff @(posedge clk) begin
    if (reset) begin
      nonlinear_due <= 1'b0;
      nonlinear_start <= 1'b0;
      nonlinear_started <= 1'b0;
      nonlinear_ready <= 1'b0;
    end else begin
      nonlinear_start <= 1'b0;
      if (tag_valid[3] && accumulate.gram_last) begin
        nonlinear_due <= 1'b1;
      end else if (nonlinear_due && nonlinear_free) begin
        nonlinear_due <= 1'b0;
        nonlinear_start <= 1'b1;
        nonlinear_started <= 1'b1;
      end
      if (take) begin
        nonlinear_started <= 1'b0;
      end
      if (nonlinear_done) begin
        nonlinear_ready <= 1'b1;
      end else if (nonlinear_ready && linear_pending) begin
        nonlinear_ready <= 1'b0;
      end
    end
  end

  logic signed [19:0] gain_value;

  always_comb begin
    logic negative;
    negative = linear_imag ? cross_imag[49] : cross_real[49];
    if (linear_overflow) begin
      gain_value = negative ? -20'sd524288 : 20'sd524287;
    end else begin
      gain_value = negative ? -20'(linear_quotient[18:0]) : 20'(linear_quotient[18:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (linear_done && linear_gain) begin
      if (linear_imag) begin
        gain_imag <= gain_value;
      end else begin
        gain_real <= gain_value;
      end
    end
    if (nonlinear_ready && linear_pending) begin
      result_nonlinear <= nonlinear_overflow ? '1 : nonlinear_quotient;
    end
  end

  // result handshake
  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
      linear_pending <= 1'b0;
      event_result_saturated <= 1'b0;
    end else begin
      event_result_saturated <= (nonlinear_done && nonlinear_overflow)
                                || (linear_done && linear_overflow && linear_pending);
      if (linear_start) begin
        linear_pending <= !linear_gain;
      end
      if (linear_done && linear_pending) begin
        result_valid <= 1'b1;
        linear_pending <= 1'b0;
      end else if (result_ready) begin
        result_valid <= 1'b0;
      end
    end
  end

  assign result_rb = linear_rb;
  assign result_last = (linear_rb == LAST_RB);
  assign result_linear = linear_overflow ? '1 : linear_quotient;

endmodule
