// Reset synchroniser that asserts and releases on the local clock.
module csp_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic rst_n_sync;

  csp_sync #(.WIDTH(1), .STAGES(2)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Test mode bypasses the chain so that the tester drives the reset directly.
  assign rst_n_out = test_mode ? rst_n_in : rst_n_sync;

endmodule
