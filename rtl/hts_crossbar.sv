// ============================================================================
// hts_crossbar.sv
// Lane decode and arbitration from eight ports to eight lanes
// ============================================================================

module hts_crossbar
  import hts_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Port heads
  input  logic [PORTS-1:0]                    request_valid,
  input  logic [PORTS-1:0][2:0]               request_lane,
  input  logic [PORTS-1:0][LANE_LINE_W-1:0]   request_line,
  input  logic [PORTS-1:0][OPCODE_W-1:0]      request_opcode,
  input  logic [PORTS-1:0][AGENT_W-1:0]       request_agent,
  input  logic [PORTS-1:0][SLOT_W-1:0]        request_slot,
  output logic [PORTS-1:0]                    request_grant,

  // Lanes, lane l = slice l[1:0], bank l[2]
  input  logic [LANES-1:0]                    lane_credit,
  output logic [LANES-1:0]                    lane_valid,
  output logic [LANES-1:0][LANE_LINE_W-1:0]   lane_line,
  output logic [LANES-1:0][OPCODE_W-1:0]      lane_opcode,
  output logic [LANES-1:0][AGENT_W-1:0]       lane_agent,
  output logic [LANES-1:0][PORT_W-1:0]        lane_port,
  output logic [LANES-1:0][SLOT_W-1:0]        lane_slot
);

  logic [LANES-1:0]              credit_q;
  logic [LANES-1:0][PORTS-1:0]   lane_request;
  logic [LANES-1:0][PORTS-1:0]   lane_grant;

  // Credit pulses arrive from the far partitions and are registered first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= lane_credit;
    end
  end

  // Lane decode
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      for (int p = 0; p < PORTS; p++) begin
        lane_request[l][p] = request_valid[p] & (request_lane[p] == 3'(l));
      end
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    hts_lane_arbiter u_arbiter (
      .clk            (clk),
      .rst_n          (rst_n),
      .request        (lane_request[l]),
      .request_line   (request_line),
      .request_opcode (request_opcode),
      .request_agent  (request_agent),
      .request_slot   (request_slot),
      .grant          (lane_grant[l]),
      .credit_return  (credit_q[l]),
      .lane_valid     (lane_valid[l]),
      .lane_line      (lane_line[l]),
      .lane_opcode    (lane_opcode[l]),
      .lane_agent     (lane_agent[l]),
      .lane_port      (lane_port[l]),
      .lane_slot      (lane_slot[l])
    );
  end

  // A port has one head, so at most one lane grants it
  always_comb begin
    request_grant = '0;
    for (int l = 0; l < LANES; l++) begin
      request_grant = request_grant | lane_grant[l];
    end
  end

endmodule
