module correlation_column (
  input  logic         clk,
  input  logic [239:0] basis_data,
  input  logic [9:0]   select_a,
  input  logic [9:0]   select_b,
  input  logic         first,
  output logic [30:0]  sum_real,
  output logic [30:0]  sum_imag
);

  // operand select ahead of the input register, one-hot
  logic [9:0][23:0] values;
  logic [23:0]      value_a;
  logic [23:0]      value_b;

  assign values = basis_data;

  always_comb begin
    value_a = '0;
    value_b = '0;
    for (int index = 0; index < 10; index++) begin
      value_a = value_a | (values[index] & {24{select_a[index]}});
      value_b = value_b | (values[index] & {24{select_b[index]}});
    end
  end

  logic [11:0] a_real;
  logic [11:0] a_imag;
  logic [11:0] b_real;
  logic [11:0] b_imag;
  logic        first_operand;

  always_ff @(posedge clk) begin
    a_real <= value_a[23:12];
    a_imag <= value_a[11:0];
    b_real <= value_b[23:12];
    b_imag <= value_b[11:0];
    first_operand <= first;
  end

  // conj(a) b in carry-save form, then resolved
  logic [24:0] real_sum;
  logic [24:0] real_carry;
  logic [24:0] imag_sum;
  logic [24:0] imag_carry;

  booth_multiplier #(
    .PRODUCTS (2),
    .A_WIDTH  (12),
    .B_WIDTH  (12),
    .WIDTH    (25)
  ) u_real (
    .multiplicand ({a_imag, a_real}),
    .multiplier   ({b_imag, b_real}),
    .negate       (2'b00),
    .sum          (real_sum),
    .carry        (real_carry)
  );

  booth_multiplier #(
    .PRODUCTS (2),
    .A_WIDTH  (12),
    .B_WIDTH  (12),
    .WIDTH    (25)
  ) u_imag (
    .multiplicand ({a_imag, a_real}),
    .multiplier   ({b_real, b_imag}),
    .negate       (2'b10),
    .sum          (imag_sum),
    .carry        (imag_carry)
  );

  logic [24:0] partial_real_sum;
  logic [24:0] partial_real_carry;
  logic [24:0] partial_imag_sum;
  logic [24:0] partial_imag_carry;
  logic        first_partial;

  always_ff @(posedge clk) begin
    partial_real_sum <= real_sum;
    partial_real_carry <= real_carry;
    partial_imag_sum <= imag_sum;
    partial_imag_carry <= imag_carry;
    first_partial <= first_operand;
  end

  logic signed [24:0] product_real;
  logic signed [24:0] product_imag;
  logic               first_product;

  always_ff @(posedge clk) begin
    product_real <= partial_real_sum + partial_real_carry;
    product_imag <= partial_imag_sum + partial_imag_carry;
    first_product <= first_partial;
  end

  // the first product of a term restarts the sums
  always_ff @(posedge clk) begin
    sum_real <= (first_product ? 31'd0 : sum_real) + 31'(product_real);
    sum_imag <= (first_product ? 31'd0 : sum_imag) + 31'(product_imag);
  end

endmodule
