// Reset synchronizer
module acl_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic synced;

  acl_sync u_sync (
    .clk (clk),
    .in  (reset_n_in),
    .out (synced)
  );

  // Pass the port straight through in test mode so scan controls the reset.
  assign reset_n_out = test_mode ? reset_n_in : synced;

endmodule
