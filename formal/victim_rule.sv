// ============================================================================
// victim_rule.sv
// Victim and allocation rule over all inputs
// ============================================================================

module victim_rule
  import hts_pkg::*;
#(
  // Presence bit 5 of way 0 read as set where the sorting network pairs it
  // with bit 4, as in the sign-off's mutant 5
  parameter bit MUTANT_5 = 1'b0
) (
  input  logic [WAYS-1:0]                 candidate,
  input  logic [WAYS-1:0][PRESENCE_W-1:0] presence
);

  logic [WAYS-1:0][PRESENCE_W-1:0] seen;
  logic [WAYS-1:0]                 victim;

  // The first compare-exchange of bits 4 and 5 gives (p4 | p5, p4 & p5).
  // With p5 stuck at 1 in its AND it gives (p4 | p5, p4), the pair that an
  // unchanged network makes from p5 replaced by p4 | p5.
  always_comb begin
    seen = presence;
    if (MUTANT_5) begin
      seen[0][5] = presence[0][4] | presence[0][5];
    end
  end

  hts_victim_select u_victim (
    .candidate (candidate),
    .presence  (seen),
    .victim    (victim)
  );

  function automatic int sharers(input logic [PRESENCE_W-1:0] bits);
    int count;
    count = 0;
    for (int agent = 0; agent < PRESENCE_W; agent++) begin
      count = count + int'(bits[agent]);
    end
    return count;
  endfunction

  logic [PRESENCE_W-1:0] chosen;

  always_comb begin
    chosen = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen = chosen | ({PRESENCE_W{victim[w]}} & presence[w]);
    end
  end

  // A candidate is a valid way, so it has a sharer. The selector relies on
  // that and never compares the count against zero.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      assume (!candidate[w] || presence[w] != '0);
    end
  end

  // One candidate with the fewest sharers, none without candidates
  always_comb begin
    if (candidate == '0) begin
      assert (victim == '0);
    end else begin
      assert (victim != '0 && (victim & (victim - 1'b1)) == '0);
      assert ((victim & ~candidate) == '0);
      for (int w = 0; w < WAYS; w++) begin
        if (candidate[w]) begin
          assert (sharers(chosen) <= sharers(presence[w]));
        end
      end
    end
  end

endmodule

module allocation_rule
  import hts_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    valid,
  input  logic [OPCODE_W-1:0]     opcode,
  input  logic [AGENT_W-1:0]      agent,
  input  logic [TAG_W-1:0]        tag,
  input  logic                    tag_parity,
  input  logic [PORT_W-1:0]       port,
  input  logic [SLOT_W-1:0]       slot,
  input  logic [GROUPS-1:0]       read_groups,
  input  logic [GROUPS*ROW_W-1:0] rows,
  input  logic [WAYS-1:0]         way_valid,
  input  logic [WAYS-1:0]         way_error,
  input  logic [WAYS-1:0]         way_tag_equal,
  input  logic                    recovery_idle
);

  logic [WAYS-1:0]         way_allocate;
  logic                    defer;
  logic [1:0]              defer_group;
  logic                    evict;
  logic [TAG_W-1:0]        evict_tag;
  logic [PRESENCE_W-1:0]   evict_targets;

  hts_lookup_merge u_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .valid              (valid),
    .opcode             (opcode),
    .agent              (agent),
    .tag                (tag),
    .tag_parity         (tag_parity),
    .port               (port),
    .slot               (slot),
    .read_groups        (read_groups),
    .rows               (rows),
    .way_valid          (way_valid),
    .way_error          (way_error),
    .way_tag_equal      (way_tag_equal),
    .recovery_idle      (recovery_idle),
    .write              (),
    .group_write        (),
    .way_allocate       (way_allocate),
    .way_clear          (),
    .way_update         (),
    .allocate_word      (),
    .agent_bit          (),
    .op_shared          (),
    .op_unique          (),
    .op_evict           (),
    .occupancy          (),
    .defer              (defer),
    .defer_group        (defer_group),
    .release_deferred   (),
    .release_invalidate (),
    .evict              (evict),
    .evict_tag          (evict_tag),
    .evict_targets      (evict_targets),
    .recovery_start     (),
    .recovery_tag       (),
    .result_valid       (),
    .result_port        (),
    .result_slot        (),
    .result_hit         (),
    .result_presence    (),
    .result_agent       (),
    .result_group       (),
    .parity_error       (),
    .eviction           (),
    .reserved_opcode    ()
  );

  function automatic int sharers(input logic [PRESENCE_W-1:0] bits);
    int count;
    count = 0;
    for (int agent_index = 0; agent_index < PRESENCE_W; agent_index++) begin
      count = count + int'(bits[agent_index]);
    end
    return count;
  endfunction

  // Way classes as the compare stage registers them from the row
  logic [WAYS-1:0][ENTRY_W-1:0]    word;
  logic [WAYS-1:0][PRESENCE_W-1:0] presence;
  logic [WAYS-1:0]                 read_way;
  logic [WAYS-1:0]                 good_valid;
  logic [WAYS-1:0]                 good_invalid;
  logic [GROUPS-1:0]               unread;
  logic                            allocating;
  logic                            freeing;
  logic [PRESENCE_W-1:0]           chosen;
  logic [TAG_W-1:0]                chosen_tag;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      word[w]         = rows[ENTRY_W*w +: ENTRY_W];
      presence[w]     = word[w][PRESENCE_LSB +: PRESENCE_W];
      read_way[w]     = read_groups[w / WAYS_PER_GROUP];
      good_valid[w]   = read_way[w] & ~way_error[w] & way_valid[w];
      good_invalid[w] = read_way[w] & ~way_error[w] & ~way_valid[w];
      assume (way_valid[w] == |presence[w]);
      assume (way_error[w] == ^word[w]);
    end
  end

  assign unread     = ~read_groups;
  assign freeing    = |(read_way & way_error) & recovery_idle;
  assign allocating = valid & ((opcode == OP_READ_SHARED) | (opcode == OP_READ_UNIQUE))
                    & ~|(good_valid & way_tag_equal);

  always_comb begin
    chosen     = '0;
    chosen_tag = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen     = chosen     | ({PRESENCE_W{way_allocate[w]}} & presence[w]);
      chosen_tag = chosen_tag | ({TAG_W{way_allocate[w]}}      & word[w][TAG_W-1:0]);
    end
  end

  // Invalid way read, then a sleeping empty group, then the fewest sharers
  always_comb begin
    if (allocating && !freeing) begin
      if (good_invalid != '0) begin
        assert (way_allocate != '0 && (way_allocate & (way_allocate - 1'b1)) == '0);
        assert ((way_allocate & ~good_invalid) == '0);
        assert (!defer && !evict);
      end else if (unread != '0) begin
        assert (way_allocate == '0);
        assert (defer && !evict);
        assert (unread[defer_group]);
      end else if (good_valid != '0) begin
        assert (way_allocate != '0 && (way_allocate & (way_allocate - 1'b1)) == '0);
        assert ((way_allocate & ~good_valid) == '0);
        assert (evict && !defer);
        assert (evict_targets == chosen);
        assert (evict_tag == chosen_tag);
        for (int w = 0; w < WAYS; w++) begin
          if (good_valid[w]) begin
            assert (sharers(chosen) <= sharers(presence[w]));
          end
        end
      end
    end
    if (!allocating) begin
      assert (!defer && !evict);
    end
  end

endmodule
