module complex_multiplier (
  input  logic               clk,
  input  logic signed [19:0] d_real,
  input  logic signed [19:0] d_imag,
  input  logic signed [20:0] d_sum,
  input  logic signed [16:0] w_real,
  input  logic signed [17:0] w_difference,
  input  logic signed [17:0] w_sum,
  output logic signed [37:0] product_real,
  output logic signed [37:0] product_imag
);

  // three-multiplier form: d_sum = dr + di, w_difference = wi - wr, w_sum = wr + wi
  logic signed [37:0] common;
  logic signed [37:0] real_term;
  logic signed [37:0] imag_term;

  signed_multiplier #(.A_WIDTH(21), .B_WIDTH(17)) u_common (
    .clk     (clk),
    .a       (d_sum),
    .b       (w_real),
    .product (common)
  );

  signed_multiplier #(.A_WIDTH(20), .B_WIDTH(18)) u_imag_term (
    .clk     (clk),
    .a       (d_real),
    .b       (w_difference),
    .product (imag_term)
  );

  signed_multiplier #(.A_WIDTH(20), .B_WIDTH(18)) u_real_term (
    .clk     (clk),
    .a       (d_imag),
    .b       (w_sum),
    .product (real_term)
  );

  always_ff @(posedge clk) begin
    product_real <= common - real_term;
    product_imag <= common + imag_term;
  end

endmodule
