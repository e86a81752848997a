module egress_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        sample_valid,
  input  logic [31:0] sample_fb,
  input  logic [31:0] sample_ref,
  output logic        egr_valid,
  output logic [31:0] egr_fb,
  output logic [31:0] egr_ref
);

  // egress register, stage 5
  always_ff @(posedge clk) begin
    if (reset) begin
      egr_valid <= 1'b0;
    end else begin
      egr_valid <= sample_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid) begin
      egr_fb <= sample_fb;
      egr_ref <= sample_ref;
    end
  end

endmodule
