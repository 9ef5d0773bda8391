// ============================================================================
// hts_deferred_store.sv
// Allocations waiting for a sleeping group to wake
// ============================================================================

module hts_deferred_store
  import hts_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Reservation at issue
  input  logic                       reserve,
  input  logic [SET_W-1:0]           reserve_set,
  output logic                       free_any,
  output logic [2:0]                 free_index,

  // Fill or release at merge
  input  logic                       fill,
  input  logic                       release_unused,
  input  logic [2:0]                 merge_index,
  input  logic [1:0]                 fill_group,
  input  logic [ENTRY_W-1:0]         fill_word,

  // Write issue
  input  logic [GROUPS-1:0]          accessible,
  input  logic                       write_go,
  output logic                       write_ready,
  output logic [SET_W-1:0]           write_set,
  output logic [1:0]                 write_group,
  output logic [ENTRY_W-1:0]         write_word,

  // Hazard flags for the ingress queue
  input  logic [SET_W-1:0]           compare_set,
  output logic [DEFERRED_DEPTH-1:0]  compare_match,
  output logic [DEFERRED_DEPTH-1:0]  released,

  // Status
  output logic [GROUPS-1:0]          pending_groups,
  output logic                       empty
);

  localparam int DEPTH = DEFERRED_DEPTH;

  logic [DEPTH-1:0]                reserved;
  logic [DEPTH-1:0]                filled;
  logic [DEPTH-1:0][SET_W-1:0]     entry_set;
  logic [DEPTH-1:0][1:0]           entry_group;
  logic [DEPTH-1:0][ENTRY_W-1:0]   entry_word;
  logic [DEPTH-1:0]                free_onehot;
  logic [DEPTH-1:0]                ready;
  logic [DEPTH-1:0]                ready_onehot;
  logic [DEPTH-1:0]                merge_onehot;

  function automatic logic [DEPTH-1:0] first_one(input logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return bits & ~(prefix << 1);
  endfunction

  function automatic logic [2:0] encode(input logic [DEPTH-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < DEPTH; i++) begin
      index = index | ({3{onehot[i]}} & 3'(i));
    end
    return index;
  endfunction

  // Free entry for the next reservation
  assign free_onehot = first_one(~reserved);
  assign free_any    = ~&reserved;
  assign free_index  = encode(free_onehot);

  // Oldest-index filled entry whose group is awake
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ready[i] = filled[i] & accessible[entry_group[i]];
    end
  end

  assign ready_onehot = first_one(ready);
  assign write_ready  = |ready;

  always_comb begin
    write_set   = '0;
    write_group = '0;
    write_word  = '0;
    for (int i = 0; i < DEPTH; i++) begin
      write_set   = write_set   | ({SET_W{ready_onehot[i]}}   & entry_set[i]);
      write_group = write_group | ({2{ready_onehot[i]}}       & entry_group[i]);
      write_word  = write_word  | ({ENTRY_W{ready_onehot[i]}} & entry_word[i]);
    end
  end

  // Entries leaving this cycle
  assign merge_onehot = DEPTH'(1) << merge_index;
  assign released     = ({DEPTH{release_unused}} & merge_onehot)
                      | ({DEPTH{write_go}} & ready_onehot);

  // Entry state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
      filled   <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (reserve && free_onehot[i]) begin
          reserved[i] <= 1'b1;
        end else if (released[i]) begin
          reserved[i] <= 1'b0;
        end

        if (fill && merge_onehot[i]) begin
          filled[i] <= 1'b1;
        end else if (write_go && ready_onehot[i]) begin
          filled[i] <= 1'b0;
        end
      end
    end
  end

  // Entry payload
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (reserve && free_onehot[i]) begin
        entry_set[i] <= reserve_set;
      end
      if (fill && merge_onehot[i]) begin
        entry_group[i] <= fill_group;
        entry_word[i]  <= fill_word;
      end
    end
  end

  // Sets held for the ingress queue
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      compare_match[i] = reserved[i] & ~released[i] & (entry_set[i] == compare_set);
    end
  end

  always_comb begin
    pending_groups = '0;
    for (int i = 0; i < DEPTH; i++) begin
      pending_groups[entry_group[i]] = pending_groups[entry_group[i]] | filled[i];
    end
  end

  assign empty = ~|reserved;

endmodule
