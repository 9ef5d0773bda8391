// ============================================================================
// hts_lane_arbiter.sv
// Round-robin lane arbiter with lane credits and lane register
// ============================================================================

module hts_lane_arbiter
  import hts_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Port heads that target this lane
  input  logic [PORTS-1:0]                    request,
  input  logic [PORTS-1:0][LANE_LINE_W-1:0]   request_line,
  input  logic [PORTS-1:0][OPCODE_W-1:0]      request_opcode,
  input  logic [PORTS-1:0][AGENT_W-1:0]       request_agent,
  input  logic [PORTS-1:0][SLOT_W-1:0]        request_slot,
  output logic [PORTS-1:0]                    grant,

  // Credit from the bank ingress queue
  input  logic                                credit_return,

  // Lane register
  output logic                                lane_valid,
  output logic [LANE_LINE_W-1:0]              lane_line,
  output logic [OPCODE_W-1:0]                 lane_opcode,
  output logic [AGENT_W-1:0]                  lane_agent,
  output logic [PORT_W-1:0]                   lane_port,
  output logic [SLOT_W-1:0]                   lane_slot
);

  logic [CREDIT_W-1:0]    credit_count;
  logic [CREDIT_W-1:0]    credit_next;
  logic                   has_credit;
  logic [PORTS-1:0]       priority_mask;
  logic [PORTS-1:0]       eligible;
  logic [PORTS-1:0]       masked;
  logic [PORTS-1:0]       candidates;
  logic                   granted;

  logic [LANE_LINE_W-1:0] select_line;
  logic [OPCODE_W-1:0]    select_opcode;
  logic [AGENT_W-1:0]     select_agent;
  logic [PORT_W-1:0]      select_port;
  logic [SLOT_W-1:0]      select_slot;

  // One-hot grant: lowest requester above the last grant, else lowest overall
  assign eligible   = request & {PORTS{has_credit}};
  assign masked     = eligible & priority_mask;
  assign candidates = (|masked) ? masked : eligible;
  assign grant      = candidates & (~candidates + PORTS'(1));
  assign granted    = |eligible;

  // Lane select as an AND-OR of the one-hot grant
  always_comb begin
    select_line   = '0;
    select_opcode = '0;
    select_agent  = '0;
    select_port   = '0;
    select_slot   = '0;
    for (int p = 0; p < PORTS; p++) begin
      select_line   = select_line   | ({LANE_LINE_W{grant[p]}} & request_line[p]);
      select_opcode = select_opcode | ({OPCODE_W{grant[p]}} & request_opcode[p]);
      select_agent  = select_agent  | ({AGENT_W{grant[p]}} & request_agent[p]);
      select_port   = select_port   | ({PORT_W{grant[p]}} & PORT_W'(p));
      select_slot   = select_slot   | ({SLOT_W{grant[p]}} & request_slot[p]);
    end
  end

  // Credits: one per free ingress queue entry of the bank
  always_comb begin
    credit_next = credit_count;
    if (granted & ~credit_return) begin
      credit_next = credit_count - CREDIT_W'(1);
    end
    if (~granted & credit_return) begin
      credit_next = credit_count + CREDIT_W'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count  <= CREDIT_W'(INGRESS_DEPTH);
      has_credit    <= 1'b1;
      priority_mask <= '0;
    end else begin
      credit_count <= credit_next;
      has_credit   <= credit_next != '0;
      if (granted) begin
        priority_mask <= ~(grant | (grant - PORTS'(1)));
      end
    end
  end

  // Lane register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid  <= 1'b0;
      lane_line   <= '0;
      lane_opcode <= '0;
      lane_agent  <= '0;
      lane_port   <= '0;
      lane_slot   <= '0;
    end else begin
      lane_valid <= granted;
      if (granted) begin
        lane_line   <= select_line;
        lane_opcode <= select_opcode;
        lane_agent  <= select_agent;
        lane_port   <= select_port;
        lane_slot   <= select_slot;
      end
    end
  end

endmodule
