// ============================================================================
// hts_parity_recovery.sv
// Back-invalidations for a way freed on parity error
// ============================================================================

module hts_parity_recovery
  import hts_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Start from the merge stage
  input  logic              start,
  input  logic [TAG_W-1:0]  start_tag,
  input  logic [SET_W-1:0]  start_set,
  output logic              idle,
  output logic              hold_issue,

  // Push to the invalidate queue
  input  logic              permit,
  input  logic              push_blocked,
  output logic              push,
  output logic [TAG_W-1:0]  push_tag,
  output logic [SET_W-1:0]  push_set
);

  logic              active;
  logic              last_pushed;
  logic [TAG_W-1:0]  stored_tag;
  logic [4:0]        count;
  logic [TAG_W-1:0]  neighbour;

  // Message 0 is the stored address, message n flips tag bit n-1
  assign neighbour = (count == 5'd0) ? '0 : (TAG_W'(1) << (count - 5'd1));
  assign push_tag  = stored_tag ^ neighbour;

  assign push       = active & permit & ~push_blocked;
  assign idle       = ~active & ~last_pushed;
  assign hold_issue = active | last_pushed;

  // The last message needs one more cycle in the push stage before issue may resume
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      last_pushed <= 1'b0;
      count       <= '0;
    end else begin
      last_pushed <= push && count == 5'(TAG_W);
      if (start) begin
        active <= 1'b1;
        count  <= '0;
      end else if (push) begin
        count <= count + 5'd1;
        if (count == 5'(TAG_W)) begin
          active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      stored_tag <= start_tag;
      push_set   <= start_set;
    end
  end

endmodule
