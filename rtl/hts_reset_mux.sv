// ============================================================================
// hts_reset_mux.sv
// Scan bypass select for a synchronized reset
// ============================================================================

module hts_reset_mux (
  input  logic test_mode,
  input  logic rst_n_pin,
  input  logic rst_n_internal,
  output logic rst_n_out
);

  logic test_mode_n;

  // Kit cells, not a behavioural mux: synthesis builds a glitch-free mux with
  // a consensus term that keeps the raw pin in every register's reset cone
  // even with test_mode held low
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_select (
    .A1 (test_mode),
    .A2 (rst_n_pin),
    .B1 (test_mode_n),
    .B2 (rst_n_internal),
    .Y  (rst_n_out)
  );

endmodule
