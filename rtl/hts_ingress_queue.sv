// ============================================================================
// hts_ingress_queue.sv
// Eight-entry request queue with issue flags
// ============================================================================

module hts_ingress_queue
  import hts_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  // Entry stage
  input  logic                         in_valid,
  input  logic [TAG_W-1:0]             in_tag,
  input  logic [SET_W-1:0]             in_set,
  input  logic [OPCODE_W-1:0]          in_opcode,
  input  logic [AGENT_W-1:0]           in_agent,
  input  logic [PORT_W-1:0]            in_port,
  input  logic [SLOT_W-1:0]            in_slot,
  input  logic [GROUPS-1:0]            in_needed,
  input  logic [1:0]                   in_pipe_hazard,
  input  logic [DEFERRED_DEPTH-1:0]    in_deferred,
  input  logic [INVALIDATE_DEPTH-1:0]  in_pending,

  // Issue
  input  logic [GROUPS-1:0]            accessible,
  input  logic                         can_reserve,
  input  logic [2:0]                   reserve_index,
  output logic                         candidate,
  input  logic                         issue,
  output logic [TAG_W-1:0]             issue_tag,
  output logic [SET_W-1:0]             issue_set,
  output logic [OPCODE_W-1:0]          issue_opcode,
  output logic [AGENT_W-1:0]           issue_agent,
  output logic [PORT_W-1:0]            issue_port,
  output logic [SLOT_W-1:0]            issue_slot,
  output logic                         issue_allocating,

  // Flag refresh from the merge stage
  input  logic                         merge_valid,
  input  logic [SET_W-1:0]             merge_set,
  input  logic [GROUPS-1:0]            merge_occupancy,
  input  logic                         merge_evict,
  input  logic [DEFERRED_DEPTH-1:0]    deferred_released,

  // Flag refresh from the invalidate queue
  input  logic                         push_valid,
  input  logic [TAG_W-1:0]             push_tag,
  input  logic [SET_W-1:0]             push_set,
  input  logic [3:0]                   push_index,
  input  logic                         done_valid,
  input  logic [3:0]                   done_index,

  // Status
  output logic [GROUPS-1:0]            needed_groups,
  output logic                         empty
);

  localparam int DEPTH = INGRESS_DEPTH;

  // Entry payload
  logic [DEPTH-1:0]                        valid;
  logic [DEPTH-1:0][TAG_W-1:0]             entry_tag;
  logic [DEPTH-1:0][SET_W-1:0]             entry_set;
  logic [DEPTH-1:0][OPCODE_W-1:0]          entry_opcode;
  logic [DEPTH-1:0][AGENT_W-1:0]           entry_agent;
  logic [DEPTH-1:0][PORT_W-1:0]            entry_port;
  logic [DEPTH-1:0][SLOT_W-1:0]            entry_slot;
  logic [DEPTH-1:0]                        allocating;

  // Entry flags
  logic [DEPTH-1:0][DEPTH-1:0]             older;
  logic [DEPTH-1:0][DEPTH-1:0]             depends;
  logic [DEPTH-1:0][GROUPS-1:0]            needed;
  logic [DEPTH-1:0][1:0]                   hazard;
  logic [DEPTH-1:0][DEFERRED_DEPTH-1:0]    deferred;
  logic [DEPTH-1:0][INVALIDATE_DEPTH-1:0]  pending;

  logic [DEPTH-1:0]                        eligible;
  logic [DEPTH-1:0]                        selected;
  logic [DEPTH-1:0]                        leaving;
  logic [DEPTH-1:0]                        same_set;
  logic [DEPTH-1:0]                        free_onehot;
  logic [DEPTH-1:0]                        write_onehot;
  logic [DEPTH-1:0]                        merge_same_set;
  logic [DEPTH-1:0]                        push_same_line;
  logic [DEFERRED_DEPTH-1:0]               reserve_onehot;
  logic [INVALIDATE_DEPTH-1:0]             push_onehot;
  logic [INVALIDATE_DEPTH-1:0]             done_onehot;
  logic                                    same_set_leaving;
  logic                                    in_allocating;

  function automatic logic [DEPTH-1:0] first_one(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return bits & ~(prefix << 1);
  endfunction

  // Eligibility from stored flags only
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      eligible[i] = valid[i] & ~|depends[i] & (hazard[i] == 2'd0) & ~|deferred[i]
                  & ~|pending[i] & &(~needed[i] | accessible)
                  & (~allocating[i] | can_reserve);
    end
  end

  // Oldest eligible entry
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      selected[i] = eligible[i] & ~|(older[i] & eligible);
    end
  end

  assign candidate = |eligible;
  assign leaving   = selected & {DEPTH{issue}};

  always_comb begin
    issue_tag        = '0;
    issue_set        = '0;
    issue_opcode     = '0;
    issue_agent      = '0;
    issue_port       = '0;
    issue_slot       = '0;
    issue_allocating = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_tag        = issue_tag        | ({TAG_W{selected[i]}}    & entry_tag[i]);
      issue_set        = issue_set        | ({SET_W{selected[i]}}    & entry_set[i]);
      issue_opcode     = issue_opcode     | ({OPCODE_W{selected[i]}} & entry_opcode[i]);
      issue_agent      = issue_agent      | ({AGENT_W{selected[i]}}  & entry_agent[i]);
      issue_port       = issue_port       | ({PORT_W{selected[i]}}   & entry_port[i]);
      issue_slot       = issue_slot       | ({SLOT_W{selected[i]}}   & entry_slot[i]);
      issue_allocating = issue_allocating | (selected[i] & allocating[i]);
    end
  end

  // Entry-stage compares
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      same_set[i]       = valid[i] & (entry_set[i] == in_set);
      merge_same_set[i] = merge_valid & (entry_set[i] == merge_set);
      push_same_line[i] = push_valid & (entry_set[i] == push_set) & (entry_tag[i] == push_tag);
    end
  end

  assign same_set_leaving = |(same_set & leaving);
  assign in_allocating    = (in_opcode == OP_READ_SHARED) | (in_opcode == OP_READ_UNIQUE);
  assign reserve_onehot   = DEFERRED_DEPTH'(1) << reserve_index;
  assign push_onehot      = INVALIDATE_DEPTH'(1) << push_index;
  assign done_onehot      = {INVALIDATE_DEPTH{done_valid}} & (INVALIDATE_DEPTH'(1) << done_index);

  // The lane credit keeps a free entry whenever a request arrives
  assign free_onehot  = first_one(~valid);
  assign write_onehot = free_onehot & {DEPTH{in_valid}};

  // Valid bits and flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid    <= '0;
      older    <= '0;
      depends  <= '0;
      needed   <= '0;
      hazard   <= '0;
      deferred <= '0;
      pending  <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (write_onehot[i]) begin
          valid[i]    <= 1'b1;
          older[i]    <= valid & ~leaving;
          depends[i]  <= same_set & ~leaving;
          needed[i]   <= in_needed;
          hazard[i]   <= same_set_leaving ? 2'd3 : in_pipe_hazard;
          deferred[i] <= in_deferred
                       | ({DEFERRED_DEPTH{same_set_leaving & issue_allocating}} & reserve_onehot);
          pending[i]  <= in_pending;
        end else begin
          if (leaving[i]) begin
            valid[i] <= 1'b0;
          end

          older[i]   <= older[i] & ~leaving;
          depends[i] <= depends[i] & ~leaving;

          if (merge_same_set[i]) begin
            needed[i] <= merge_occupancy;
          end

          // Same-set issue holds three cycles; an eviction adds one for its back-invalidation mark
          if (|(depends[i] & leaving)) begin
            hazard[i] <= 2'd3;
          end else if (merge_same_set[i] && merge_evict) begin
            hazard[i] <= 2'd1;
          end else if (hazard[i] != 2'd0) begin
            hazard[i] <= hazard[i] - 2'd1;
          end

          deferred[i] <= (deferred[i] & ~deferred_released)
                       | ({DEFERRED_DEPTH{|(depends[i] & leaving) & issue_allocating}}
                          & reserve_onehot);

          pending[i] <= (pending[i] & ~done_onehot)
                      | ({INVALIDATE_DEPTH{push_same_line[i]}} & push_onehot);
        end
      end
    end
  end

  // Entry payload
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (write_onehot[i]) begin
        entry_tag[i]    <= in_tag;
        entry_set[i]    <= in_set;
        entry_opcode[i] <= in_opcode;
        entry_agent[i]  <= in_agent;
        entry_port[i]   <= in_port;
        entry_slot[i]   <= in_slot;
        allocating[i]   <= in_allocating;
      end
    end
  end

  // Groups that queued requests need awake
  always_comb begin
    needed_groups = '0;
    for (int i = 0; i < DEPTH; i++) begin
      needed_groups = needed_groups | ({GROUPS{valid[i]}} & needed[i]);
    end
  end

  assign empty = ~|valid;

endmodule
