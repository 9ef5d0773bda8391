// ============================================================================
// hts_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module hts_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic synchronized;

  hts_sync_bit u_sync (
    .clk      (clk),
    .async_in (rst_n_pin),
    .sync_out (synchronized)
  );

  // In test mode the reset comes straight from the pin so that scan controls it
  hts_reset_mux u_bypass (
    .test_mode      (test_mode),
    .rst_n_pin      (rst_n_pin),
    .rst_n_internal (synchronized),
    .rst_n_out      (rst_n_sync)
  );

endmodule
