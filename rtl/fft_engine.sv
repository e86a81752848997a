module fft_engine
  import wear_evm_pkg::select_sum;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  output logic               done,

  // twiddle memory
  output logic               twiddle_read,
  output logic [7:0]         twiddle_address,
  input  logic [127:0]       twiddle_read_data,

  // capture banks, even and odd word addresses of the butterfly pair
  output logic               read_feedback,
  output logic               read_reference,
  output logic [10:0]        read_even_address,
  output logic [10:0]        read_odd_address,
  output logic               write_feedback,
  output logic               write_reference,
  output logic [10:0]        write_even_address,
  output logic [10:0]        write_odd_address,
  output logic               write_swap,
  input  logic [38:0]        feedback_even_word,
  input  logic [38:0]        feedback_odd_word,
  input  logic [38:0]        reference_even_word,
  input  logic [38:0]        reference_odd_word,

  // multiplier operands and products
  output logic signed [19:0] d_real,
  output logic signed [19:0] d_imag,
  output logic signed [20:0] d_sum,
  output logic               w_load,
  output logic signed [16:0] w_real,
  output logic signed [17:0] w_difference,
  output logic signed [17:0] w_sum,
  input  logic signed [37:0] product_real,
  input  logic signed [37:0] product_imag,

  // results of the write stage, upper element first
  output logic [37:0]        upper_result,
  output logic [37:0]        lower_result
);

  // stage timing: twiddle read at 2j, feedback read at 2j+1, reference read
  // at 2j+2, write-backs seven cycles after their reads
  localparam int STAGE_CYCLES = 4104;
  localparam int WRITE_LATENCY = 7;

  logic        running;
  logic [3:0]  stage;
  logic [12:0] cycle;
  logic [10:0] read_index;
  logic [10:0] write_index;

  logic last_cycle;
  assign last_cycle = (cycle == 13'(STAGE_CYCLES - 1));

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      stage <= '0;
      cycle <= '0;
    end else if (start) begin
      running <= 1'b1;
      stage <= '0;
      cycle <= '0;
    end else if (running) begin
      if (last_cycle) begin
        cycle <= '0;
        stage <= stage + 4'd1;
        if (stage == 4'd11) begin
          running <= 1'b0;
        end
      end else begin
        cycle <= cycle + 13'd1;
      end
    end
  end

  assign done = running && last_cycle && (stage == 4'd11);

  // access slots
  logic twiddle_slot;
  assign twiddle_slot = running && !cycle[0] && (cycle <= 13'd4094);
  assign read_feedback = running && cycle[0] && (cycle <= 13'd4095);
  assign read_reference = running && !cycle[0] && (cycle >= 13'd2) && (cycle <= 13'd4096);
  assign write_feedback = running && !cycle[0] && (cycle >= 13'(1 + WRITE_LATENCY))
                          && (cycle <= 13'(4095 + WRITE_LATENCY));
  assign write_reference = running && cycle[0] && (cycle >= 13'(2 + WRITE_LATENCY))
                           && (cycle <= 13'(4096 + WRITE_LATENCY));

  always_ff @(posedge clk) begin
    if (start || last_cycle) begin
      read_index <= '0;
      write_index <= '0;
    end else begin
      if (read_reference) begin
        read_index <= read_index + 11'd1;
      end
      if (write_reference) begin
        write_index <= write_index + 11'd1;
      end
    end
  end

  // element pair of a butterfly: a zero is inserted at bit 11 - stage
  function automatic logic [11:0] upper_element(logic [10:0] index, logic [3:0] level);
    logic [11:0] element;
    for (int bit_position = 0; bit_position < 12; bit_position++) begin
      if (bit_position < 11 - int'(level)) begin
        element[bit_position] = index[bit_position];
      end else if (bit_position == 11 - int'(level)) begin
        element[bit_position] = 1'b0;
      end else begin
        element[bit_position] = index[bit_position-1];
      end
    end
    return element;
  endfunction

  logic [11:0] read_upper;
  logic [11:0] read_lower;
  logic        read_swap;
  logic [11:0] write_upper;
  logic [11:0] write_lower;

  assign read_upper = upper_element(read_index, stage);
  assign read_lower = read_upper | (12'd2048 >> stage);
  assign read_swap = ^read_index;
  assign read_even_address = read_swap ? read_lower[11:1] : read_upper[11:1];
  assign read_odd_address = read_swap ? read_upper[11:1] : read_lower[11:1];

  assign write_upper = upper_element(write_index, stage);
  assign write_lower = write_upper | (12'd2048 >> stage);
  assign write_swap = ^write_index;
  assign write_even_address = write_swap ? write_lower[11:1] : write_upper[11:1];
  assign write_odd_address = write_swap ? write_upper[11:1] : write_lower[11:1];

  // twiddle index k = (j mod h) * 2^stage
  logic [10:0] twiddle_index;
  assign twiddle_index = cycle[11:1] << stage;
  assign twiddle_read = twiddle_slot;
  assign twiddle_address = twiddle_index[9:2];

  logic [2:0] twiddle_valid;
  logic [1:0] twiddle_entry [2];
  logic       twiddle_rotate [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      twiddle_valid <= '0;
    end else begin
      twiddle_valid <= {twiddle_valid[1:0], twiddle_slot};
    end
    twiddle_entry[0] <= twiddle_index[1:0];
    twiddle_entry[1] <= twiddle_entry[0];
    twiddle_rotate[0] <= twiddle_index[10];
    twiddle_rotate[1] <= twiddle_rotate[0];
  end

  // twiddle word register beside the macro, then the entry select stage
  logic [127:0]       twiddle_word;
  logic signed [16:0] twiddle_real;
  logic signed [16:0] twiddle_imag;

  always_ff @(posedge clk) begin
    twiddle_word <= twiddle_read_data;
  end

  always_ff @(posedge clk) begin
    if (twiddle_valid[1]) begin
      logic signed [15:0] table_real;
      logic signed [15:0] table_imag;
      table_real = twiddle_word[32*twiddle_entry[1]+16 +: 16];
      table_imag = twiddle_word[32*twiddle_entry[1] +: 16];
      if (twiddle_rotate[1]) begin
        twiddle_real <= 17'(table_imag);
        twiddle_imag <= -17'(table_real);
      end else begin
        twiddle_real <= 17'(table_real);
        twiddle_imag <= 17'(table_imag);
      end
    end
  end

  assign w_load = twiddle_valid[2];
  assign w_real = twiddle_real;
  assign w_difference = 18'(twiddle_imag) - 18'(twiddle_real);
  assign w_sum = 18'(twiddle_real) + 18'(twiddle_imag);

  // operand stage, two cycles after the read
  logic [1:0] swap_delay;

  always_ff @(posedge clk) begin
    swap_delay <= {swap_delay[0], read_swap};
  end

  // The word selects are decoded a cycle ahead from the next parity of the cycle count, to keep
  // the count and the swap off the adders. The real and imaginary parts have a copy each, and the
  // keep attribute stops synthesis from merging the two.
  logic next_feedback;
  logic [3:0] upper_select [2];
  logic [3:0] lower_select [2];

  assign next_feedback = !(reset || start) && (running ? !cycle[0] : cycle[0]);

  for (genvar part = 0; part < 2; part++) begin : select_copy
    (* keep *)
    always_ff @(posedge clk) begin
      upper_select[part] <= {next_feedback && swap_delay[0], next_feedback && !swap_delay[0],
                             !next_feedback && swap_delay[0], !next_feedback && !swap_delay[0]};
      lower_select[part] <= {next_feedback && !swap_delay[0], next_feedback && swap_delay[0],
                             !next_feedback && !swap_delay[0], !next_feedback && swap_delay[0]};
    end
  end

  // word order of the selects: feedback odd, feedback even, reference odd, reference even
  function automatic logic [18:0] pick(logic [3:0] select, logic [18:0] feedback_odd,
                                       logic [18:0] feedback_even, logic [18:0] reference_odd,
                                       logic [18:0] reference_even);
    return ({19{select[3]}} & feedback_odd) | ({19{select[2]}} & feedback_even)
         | ({19{select[1]}} & reference_odd) | ({19{select[0]}} & reference_even);
  endfunction

  logic signed [18:0] upper_real;
  logic signed [18:0] upper_imag;
  logic signed [18:0] lower_real;
  logic signed [18:0] lower_imag;

  assign upper_real = pick(upper_select[0], feedback_odd_word[38:20], feedback_even_word[38:20],
                           reference_odd_word[38:20], reference_even_word[38:20]);
  assign upper_imag = pick(upper_select[1], feedback_odd_word[19:1], feedback_even_word[19:1],
                           reference_odd_word[19:1], reference_even_word[19:1]);
  assign lower_real = pick(lower_select[0], feedback_odd_word[38:20], feedback_even_word[38:20],
                           reference_odd_word[38:20], reference_even_word[38:20]);
  assign lower_imag = pick(lower_select[1], feedback_odd_word[19:1], feedback_even_word[19:1],
                           reference_odd_word[19:1], reference_even_word[19:1]);

  logic signed [19:0] sum_real;
  logic signed [19:0] sum_imag;

  assign sum_real = 20'(upper_real) + 20'(lower_real);
  assign sum_imag = 20'(upper_imag) + 20'(lower_imag);
  // The differences feed the multiplier's operand registers straight from the word selects,
  // so they take the carry-select adder: as a ripple subtract the select of the upper word to
  // d_real was a path that held the core clock tree's skew (run 23's record).
  assign d_real = 20'(select_sum(50'(upper_real), ~50'(lower_real), 1'b1));
  assign d_imag = 20'(select_sum(50'(upper_imag), ~50'(lower_imag), 1'b1));

  // d_sum: four rows to two, the lower parts inverted with their +2 in the free carry places,
  // then a carry-select add. The and-or pick stops synthesis from folding the two upper adders
  // back into one.
  logic [20:0] rows_first_sum;
  logic [20:0] rows_first_carry;
  logic [20:0] rows_sum;
  logic [20:0] rows_carry;
  logic [20:0] row_upper_real;
  logic [20:0] row_upper_imag;
  logic [20:0] row_lower_real;
  logic [20:0] row_lower_imag;

  assign row_upper_real = 21'(upper_real);
  assign row_upper_imag = 21'(upper_imag);
  assign row_lower_real = ~21'(lower_real);
  assign row_lower_imag = ~21'(lower_imag);
  assign rows_first_sum = row_upper_real ^ row_upper_imag ^ row_lower_real;
  assign rows_first_carry = {(row_upper_real[19:0] & row_upper_imag[19:0])
                             | (row_upper_real[19:0] & row_lower_real[19:0])
                             | (row_upper_imag[19:0] & row_lower_real[19:0]), 1'b1};
  assign rows_sum = rows_first_sum ^ rows_first_carry ^ row_lower_imag;
  assign rows_carry = {(rows_first_sum[19:0] & rows_first_carry[19:0])
                       | (rows_first_sum[19:0] & row_lower_imag[19:0])
                       | (rows_first_carry[19:0] & row_lower_imag[19:0]), 1'b1};

  logic [11:0] sum_low;
  logic [9:0]  sum_high_plain;
  logic [9:0]  sum_high_carried;

  // a - ~b is a + b + 1 in one adder
  assign sum_low = {1'b0, rows_sum[10:0]} + {1'b0, rows_carry[10:0]};
  assign sum_high_plain = rows_sum[20:11] + rows_carry[20:11];
  assign sum_high_carried = rows_sum[20:11] - ~rows_carry[20:11];
  assign d_sum = {({10{!sum_low[11]}} & sum_high_plain) | ({10{sum_low[11]}} & sum_high_carried),
                  sum_low[10:0]};

  // upper result waits for the product
  logic [37:0] upper_delay [4];

  always_ff @(posedge clk) begin
    upper_delay[0] <= {sum_real[19:1], sum_imag[19:1]};
    for (int step = 1; step < 4; step++) begin
      upper_delay[step] <= upper_delay[step-1];
    end
  end

  // lower result: product scaled by 2^-16 and clamped to 19 bits
  function automatic logic [18:0] scale_product(logic signed [37:0] product);
    logic signed [21:0] scaled;
    scaled = product[37:16];
    if (scaled > 22'sd262143) begin
      return 19'h3ffff;
    end else if (scaled < -22'sd262144) begin
      return 19'h40000;
    end else begin
      return scaled[18:0];
    end
  endfunction

  assign upper_result = upper_delay[3];
  assign lower_result = {scale_product(product_real), scale_product(product_imag)};

endmodule
