// ============================================================================
// hts_port_ingress.sv
// Lookup port input register, skid queue and result slots
// ============================================================================

module hts_port_ingress
  import hts_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           accept_enable,

  // Lookup port
  input  logic                           lookup_valid,
  output logic                           lookup_ready,
  // The line offset, address bits 5:0, is not used
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [ADDR_W-1:0]              lookup_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [OPCODE_W-1:0]            lookup_opcode,
  input  logic [AGENT_W-1:0]             lookup_agent,
  input  logic [REQ_TAG_W-1:0]           lookup_tag,

  // Head of the port to the crossbar
  output logic                           request_valid,
  output logic [2:0]                     request_lane,
  output logic [LANE_LINE_W-1:0]         request_line,
  output logic [OPCODE_W-1:0]            request_opcode,
  output logic [AGENT_W-1:0]             request_agent,
  output logic [SLOT_W-1:0]              request_slot,
  input  logic                           request_grant,

  // Accepted lookup, one cycle after the handshake
  output logic                           accepted,
  output logic [AGENT_W-1:0]             accepted_agent,
  output logic [5:0]                     accepted_region,

  // Result slots
  output logic [SLOTS-1:0]               slot_busy,
  output logic [SLOTS-1:0][REQ_TAG_W-1:0] slot_tag,
  input  logic [SLOTS-1:0]               slot_release
);

  typedef struct packed {
    logic [2:0]             lane;
    logic [LANE_LINE_W-1:0] line;
    logic [OPCODE_W-1:0]    opcode;
    logic [AGENT_W-1:0]     agent;
    logic [SLOT_W-1:0]      slot;
  } entry_t;

  logic                 accept;
  logic                 input_valid;
  entry_t               input_entry;
  logic [REQ_TAG_W-1:0] input_tag;

  logic [1:0]           skid_valid;
  entry_t               skid_entry [2];

  entry_t               head;
  logic                 pop;
  logic                 input_taken;
  logic                 input_pushed;
  logic                 kept_first;
  logic                 kept_second;
  logic                 ready_q;
  logic                 room_next;
  logic                 at_most_one;
  logic                 at_most_two;

  logic [SLOTS-1:0]     slot_free;
  logic [SLOTS-1:0]     free_lowest;
  logic [SLOT_W-1:0]    free_index;
  logic                 one_slot_free;
  logic                 two_slots_free;
  logic                 slot_next;

  // Handshake
  assign accept = lookup_valid & lookup_ready;

  // Free slot for the next acceptance
  assign slot_free      = ~slot_busy;
  assign free_lowest    = slot_free & (~slot_free + SLOTS'(1));
  assign one_slot_free  = |slot_free;
  assign two_slots_free = |(slot_free & (slot_free - SLOTS'(1)));

  always_comb begin
    free_index = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (free_lowest[i]) begin
        free_index = free_index | SLOT_W'(i);
      end
    end
  end

  // Input register, captured with nothing but the handshake in front
  always_ff @(posedge clk) begin
    if (accept) begin
      input_entry.lane   <= lookup_addr[BANK_BIT:SLICE_LSB];
      input_entry.line   <= {lookup_addr[ADDR_W-1:TAG_LSB], lookup_addr[TAG_LSB-1:SET_LSB]};
      input_entry.opcode <= lookup_opcode;
      input_entry.agent  <= lookup_agent;
      input_entry.slot   <= free_index;
      input_tag          <= lookup_tag;
    end
  end

  // Head select: the skid queue holds older requests than the input register
  assign head          = skid_valid[0] ? skid_entry[0] : input_entry;
  assign request_valid = skid_valid[0] | input_valid;

  assign request_lane   = head.lane;
  assign request_line   = head.line;
  assign request_opcode = head.opcode;
  assign request_agent  = head.agent;
  assign request_slot   = head.slot;

  // Queue movement
  assign pop          = request_grant & skid_valid[0];
  assign input_taken  = request_grant & ~skid_valid[0];
  assign kept_first   = pop ? skid_valid[1] : skid_valid[0];
  assign kept_second  = ~pop & skid_valid[1];
  assign input_pushed = input_valid & ~input_taken & ~kept_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid  <= 2'b00;
    end else begin
      input_valid   <= accept | (input_valid & ~input_taken & ~input_pushed);
      skid_valid[0] <= kept_first | input_pushed;
      skid_valid[1] <= kept_second | (input_pushed & kept_first);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_entry[0] <= skid_entry[1];
    end
    if (input_pushed & ~kept_first) begin
      skid_entry[0] <= input_entry;
    end
    if (input_pushed & kept_first) begin
      skid_entry[1] <= input_entry;
    end
  end

  // Ready for the next edge: after the acceptance at the coming edge a slot must
  // remain free, and the input register and skid queue must hold two requests
  // at most, so that the next one fits even if the head is not granted.
  assign at_most_one = ~skid_valid[1] & ~(skid_valid[0] & input_valid);
  assign at_most_two = ~(skid_valid[1] & input_valid);
  assign slot_next   = two_slots_free | (one_slot_free & ~accept);
  assign room_next   = at_most_one | (at_most_two & ~accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= accept_enable & room_next & slot_next;
    end
  end

  // Low in every cycle in which the port registers are held in reset
  assign lookup_ready = ready_q & rst_n;

  // Slot reservation at acceptance, release at the result launch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      slot_busy <= (slot_busy & ~slot_release) | ({SLOTS{accept}} & free_lowest);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
    end else begin
      accepted <= accept;
    end
  end

  // Tag written into the slot from the input register to keep the tag pins light
  always_ff @(posedge clk) begin
    if (accepted) begin
      slot_tag[input_entry.slot] <= input_tag;
    end
  end

  assign accepted_agent  = input_entry.agent;
  // Region is address bits 31:26
  assign accepted_region = input_entry.line[31-SET_LSB:26-SET_LSB];

endmodule
