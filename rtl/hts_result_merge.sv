// ============================================================================
// hts_result_merge.sv
// Bank results into port slots and port output registers
// ============================================================================

module hts_result_merge
  import hts_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst_n,

  // Bank results by lane
  input  logic [LANES-1:0]                           bank_valid,
  input  logic [LANES-1:0][PORT_W-1:0]               bank_port,
  input  logic [LANES-1:0][SLOT_W-1:0]               bank_slot,
  input  logic [LANES-1:0]                           bank_hit,
  input  logic [LANES-1:0][PRESENCE_W-1:0]           bank_presence,

  // Slots reserved at the ports
  input  logic [PORTS-1:0][SLOTS-1:0][REQ_TAG_W-1:0] slot_tag,
  output logic [PORTS-1:0][SLOTS-1:0]                slot_release,

  // Result ports
  output logic [PORTS-1:0]                           result_valid,
  output logic [PORTS-1:0][REQ_TAG_W-1:0]            result_tag,
  output logic [PORTS-1:0]                           result_hit,
  output logic [PORTS-1:0][PRESENCE_W-1:0]           result_presence
);

  localparam int TARGETS = PORTS * SLOTS;

  // Slot k of port p is target 16p+k; results are kept in bit planes over targets
  logic [LANES-1:0][TARGETS-1:0]             target;
  logic [TARGETS-1:0]                        write_enable;
  logic [TARGETS-1:0]                        write_hit;
  logic [PRESENCE_W-1:0][TARGETS-1:0]        write_presence;

  logic [TARGETS-1:0]                        filled;
  logic [TARGETS-1:0]                        stored_hit;
  logic [PRESENCE_W-1:0][TARGETS-1:0]        stored_presence;

  logic [PORTS-1:0][SLOTS-1:0]               port_filled;
  logic [PORTS-1:0][SLOTS-1:0]               allowed;
  logic [PORTS-1:0][SLOTS-1:0]               candidates;
  logic [PORTS-1:0][SLOTS-1:0]               above_pick;
  logic [PORTS-1:0]                          filled_above;
  logic [PORTS-1:0][SLOTS-1:0]               pick;
  logic [PORTS-1:0][REQ_TAG_W-1:0]           pick_tag;
  logic [PORTS-1:0]                          pick_hit;
  logic [PORTS-1:0][PRESENCE_W-1:0]          pick_presence;

  // Ones from the lowest set bit upwards
  function automatic logic [SLOTS-1:0] reach_up(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] reach;
    reach = bits;
    for (int step = 1; step < SLOTS; step = step * 2) begin
      reach = reach | (reach << step);
    end
    return reach;
  endfunction

  // Decode of {port, slot} per lane, the only logic behind the slice pins
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      target[l] = {{(TARGETS-1){1'b0}}, bank_valid[l]} << {bank_port[l], bank_slot[l]};
    end
  end

  // A slot is written by one lane at most
  always_comb begin
    write_enable   = '0;
    write_hit      = '0;
    write_presence = '0;
    for (int l = 0; l < LANES; l++) begin
      write_enable = write_enable | target[l];
      write_hit    = write_hit | (target[l] & {TARGETS{bank_hit[l]}});
      for (int j = 0; j < PRESENCE_W; j++) begin
        write_presence[j] = write_presence[j] | (target[l] & {TARGETS{bank_presence[l][j]}});
      end
    end
  end

  // Slot results (edge 8)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      filled <= (filled & ~slot_release) | write_enable;
    end
  end

  always_ff @(posedge clk) begin
    stored_hit <= (stored_hit & ~write_enable) | write_hit;
    for (int j = 0; j < PRESENCE_W; j++) begin
      stored_presence[j] <= (stored_presence[j] & ~write_enable) | write_presence[j];
    end
  end

  // Round-robin launch. While a filled slot is left above the last launch, only
  // the slots above it are allowed, and all of them once none is left. The
  // launch is then a lowest-first search behind a registered mask, and a filled
  // slot waits behind 15 launches of its port at most.
  assign port_filled = filled;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      candidates[p]   = port_filled[p] & allowed[p];
      above_pick[p]   = reach_up(candidates[p]) << 1;
      pick[p]         = candidates[p] & ~above_pick[p];
      filled_above[p] = |(port_filled[p] & above_pick[p]);
      pick_tag[p]     = '0;
      for (int i = 0; i < SLOTS; i++) begin
        pick_tag[p] = pick_tag[p] | ({REQ_TAG_W{pick[p][i]}} & slot_tag[p][i]);
      end
      pick_hit[p] = |(pick[p] & stored_hit[SLOTS*p+:SLOTS]);
      for (int j = 0; j < PRESENCE_W; j++) begin
        pick_presence[p][j] = |(pick[p] & stored_presence[j][SLOTS*p+:SLOTS]);
      end
    end
  end

  assign slot_release = pick;

  // Slots allowed for the next launch. The mask has no reset, because with
  // every slot empty in reset it opens fully at the next edge.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      allowed[p] <= filled_above[p] ? above_pick[p] : '1;
    end
  end

  // Port output registers (edge 9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid    <= '0;
      result_tag      <= '0;
      result_hit      <= '0;
      result_presence <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        result_valid[p] <= |port_filled[p];
        if (|port_filled[p]) begin
          result_tag[p]      <= pick_tag[p];
          result_hit[p]      <= pick_hit[p];
          result_presence[p] <= pick_presence[p];
        end
      end
    end
  end

endmodule
