// ============================================================================
// hts_reset_tree.sv
// Reset synchronizer with registered reset copies
// ============================================================================

module hts_reset_tree #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_pin,
  input  logic              test_mode,
  output logic              rst_n_sync,
  output logic [COPIES-1:0] rst_n
);

  logic [COPIES-1:0] rst_n_q;

  hts_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n_pin  (rst_n_pin),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  // Registered copies for loads that take the reset one edge later
  always_ff @(posedge clk) begin
    rst_n_q <= {COPIES{rst_n_sync}};
  end

  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    hts_reset_mux u_bypass (
      .test_mode      (test_mode),
      .rst_n_pin      (rst_n_pin),
      .rst_n_internal (rst_n_q[copy]),
      .rst_n_out      (rst_n[copy])
    );
  end

endmodule
