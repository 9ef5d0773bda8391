// ============================================================================
// hts_invalidate_port.sv
// Back-invalidation channel registers at the top pins
// ============================================================================

module hts_invalidate_port
  import hts_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Slice side
  input  logic                  inv_valid,
  input  logic [LINE_W-1:0]     inv_line,
  input  logic [PRESENCE_W-1:0] inv_targets,
  input  logic                  inv_active,
  output logic                  inv_credit,
  output logic                  inv_done,

  // Channel pins
  output logic                  invalidate_valid,
  output logic [ADDR_W-1:0]     invalidate_addr,
  output logic [PRESENCE_W-1:0] invalidate_targets,
  output logic                  invalidate_active,
  input  logic                  invalidate_credit,
  input  logic                  invalidate_done
);

  logic [LINE_W-1:0] line_q;

  // Outgoing message
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      invalidate_valid   <= 1'b0;
      line_q             <= '0;
      invalidate_targets <= '0;
      invalidate_active  <= 1'b0;
    end else begin
      invalidate_valid  <= inv_valid;
      invalidate_active <= inv_active;
      if (inv_valid) begin
        line_q             <= inv_line;
        invalidate_targets <= inv_targets;
      end
    end
  end

  // Line address plus the slice index of this channel; the line offset is zero
  assign invalidate_addr = {line_q, 2'(CHANNEL), 6'b000000};

  // Credits count only while the receiver sees the channel active
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_credit <= 1'b0;
      inv_done   <= 1'b0;
    end else begin
      inv_credit <= invalidate_credit & invalidate_active;
      inv_done   <= invalidate_done;
    end
  end

endmodule
