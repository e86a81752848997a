module reset_synchronizer (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // the pin is sampled like any asynchronous input; the domain then resets synchronously
  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= rst_n;
    sync <= meta;
  end

  assign reset = !sync;

endmodule
