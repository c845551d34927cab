// Reset synchronizer for one clock domain
module sfg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // These two flops have no reset of their own and stay out of the scan
  // chains, so both edges of the raw pin reach the domain only at a clock edge.
  logic meta;
  logic settled;

  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    settled <= meta;
  end

  // Scan bypass
  assign rst_n_out = test_mode ? rst_n_in : settled;

endmodule
