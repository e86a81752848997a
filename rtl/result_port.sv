module result_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [8:0]  result_rb,
  input  logic [31:0] result_linear,
  input  logic [31:0] result_nonlinear,
  input  logic        result_last,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [8:0]  res_rb,
  output logic [31:0] res_linear,
  output logic [31:0] res_nonlinear,
  output logic        res_last
);

  // The upstream ready comes from a register, so res_ready only steers the output
  // registers and never reaches the spectral unit in the same cycle.
  logic        skid_valid;
  logic [8:0]  skid_rb;
  logic [31:0] skid_linear;
  logic [31:0] skid_nonlinear;
  logic        skid_last;
  logic        accept;
  logic        output_free;

  assign result_ready = !skid_valid;
  assign accept = result_valid && result_ready;
  assign output_free = res_ready || !res_valid;

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      res_valid <= skid_valid || accept;
      skid_valid <= 1'b0;
    end else if (accept) begin
      skid_valid <= 1'b1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (reset) begin
      res_last <= 1'b0;
    end else if (output_free && skid_valid) begin
      res_last <= skid_last;
    end else if (output_free && accept) begin
      res_last <= result_last;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free && skid_valid) begin
      res_rb <= skid_rb;
      res_linear <= skid_linear;
      res_nonlinear <= skid_nonlinear;
    end else if (output_free && accept) begin
      res_rb <= result_rb;
      res_linear <= result_linear;
      res_nonlinear <= result_nonlinear;
    end
  end

  // skid register, filled only while the output is stalled
  always_ff @(posedge clk) begin
    if (!output_free && accept) begin
      skid_rb <= result_rb;
      skid_linear <= result_linear;
      skid_nonlinear <= result_nonlinear;
      skid_last <= result_last;
    end
  end

endmodule
