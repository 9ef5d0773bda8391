// ============================================================================
// hts_invalidate_channel.sv
// Credit counter and send register of the channel
// ============================================================================

module hts_invalidate_channel
  import hts_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   active,

  // Queue head
  input  logic                   head_valid,
  input  logic [LINE_W-1:0]      head_line,
  input  logic [PRESENCE_W-1:0]  head_targets,
  output logic                   send,

  // Channel
  output logic                   inv_valid,
  output logic [LINE_W-1:0]      inv_line,
  output logic [PRESENCE_W-1:0]  inv_targets,
  input  logic                   inv_credit,
  output logic                   credit_overflow
);

  logic [CREDIT_W-1:0] credits;
  logic                credit_in;
  logic                saturated;
  logic                credit_taken;

  assign credit_in = inv_credit & active;
  assign saturated    = &credits;
  assign credit_taken = credit_in & ~saturated;
  assign send      = active & head_valid & (credits != '0);

  // Credit counter, saturating at 15
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits         <= '0;
      credit_overflow <= 1'b0;
    end else begin
      credits         <= credits + CREDIT_W'(credit_taken) - CREDIT_W'(send);
      credit_overflow <= credit_in & saturated;
    end
  end

  // Send register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_valid   <= 1'b0;
      inv_line    <= '0;
      inv_targets <= '0;
    end else begin
      inv_valid <= send;
      if (send) begin
        inv_line    <= head_line;
        inv_targets <= head_targets;
      end
    end
  end

endmodule
