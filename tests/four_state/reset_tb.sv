`timescale 1ns/1ps

module reset_tb;

  logic [3:0]  lane_clock = '0;
  logic        core_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        resets_n = 1'b0;
  logic        egr_valid;
  logic [31:0] egr_fb;
  logic [31:0] egr_ref;
  logic        res_valid;
  logic [8:0]  res_rb;
  logic [31:0] res_linear;
  logic [31:0] res_nonlinear;
  logic        res_last;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic [15:0] scan_out;
  integer      errors = 0;

  always #0.470588 core_clk = ~core_clk;
  always #4.0 ring_clk = ~ring_clk;
  always #4.06901 lane_clock[0] = ~lane_clock[0];
  always #4.07 lane_clock[1] = ~lane_clock[1];
  always #4.071 lane_clock[2] = ~lane_clock[2];
  always #4.072 lane_clock[3] = ~lane_clock[3];

  // every input is driven and quiet, so only the design's own state can be unknown
  wear_evm dut (
    .lane_rclk0 (lane_clock[0]), .lane_rclk1 (lane_clock[1]), .lane_rclk2 (lane_clock[2]), .lane_rclk3 (lane_clock[3]),
    .lane_rst_n0 (resets_n), .lane_rst_n1 (resets_n), .lane_rst_n2 (resets_n), .lane_rst_n3 (resets_n),
    .lane_data0 (66'd0), .lane_data1 (66'd0), .lane_data2 (66'd0), .lane_data3 (66'd0),
    .ref_valid (1'b0), .ref_data (32'd0), .ref_frame (1'b0), .ref_symbol (1'b0), .mf_strobe (1'b0),
    .egr_valid (egr_valid), .egr_fb (egr_fb), .egr_ref (egr_ref),
    .res_valid (res_valid), .res_ready (1'b1), .res_rb (res_rb), .res_linear (res_linear),
    .res_nonlinear (res_nonlinear), .res_last (res_last),
    .core_clk (core_clk), .core_rst_n (resets_n),
    .ring_clk (ring_clk), .ring_rst_n (resets_n), .ring_in_valid (1'b0), .ring_in_data (16'd0),
    .ring_out_valid (ring_out_valid), .ring_out_data (ring_out_data),
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  task automatic check(input string when);
    if ((^{egr_valid, res_valid, res_last, ring_out_valid, scan_out}) === 1'bx) begin
      $display("FAIL %s: control output unknown: egr_valid %b res_valid %b res_last %b ring_out_valid %b scan_out %h",
               when, egr_valid, res_valid, res_last, ring_out_valid, scan_out);
      errors = errors + 1;
    end
  endtask

  initial begin
    // the check's own bad input: resets left unknown, so nothing is ever reset
    if ($test$plusargs("unknown_reset"))
      resets_n = 1'bx;

    // resets held for longer than every minimum length
    #100;
    check("during reset");
    if (!$test$plusargs("unknown_reset"))
      resets_n = 1'b1;
    repeat (400) begin
      @(posedge core_clk);
      #0.1 check("after reset");
    end
    if (errors == 0)
      $display("four-state reset check: 1 passed, 0 failed");
    else
      $display("four-state reset check: 0 passed, 1 failed (%0d cycles with unknown outputs)", errors);
    $finish;
  end

endmodule
