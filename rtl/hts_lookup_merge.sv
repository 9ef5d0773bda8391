// ============================================================================
// hts_lookup_merge.sv
// Hit select, update, allocation and result of a lookup
// ============================================================================

module hts_lookup_merge
  import hts_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // Compare stage
  input  logic                             valid,
  input  logic [OPCODE_W-1:0]              opcode,
  input  logic [AGENT_W-1:0]               agent,
  input  logic [TAG_W-1:0]                 tag,
  input  logic                             tag_parity,
  input  logic [PORT_W-1:0]                port,
  input  logic [SLOT_W-1:0]                slot,
  input  logic [GROUPS-1:0]                read_groups,
  input  logic [GROUPS*ROW_W-1:0]          rows,
  input  logic [WAYS-1:0]                  way_valid,
  input  logic [WAYS-1:0]                  way_error,
  input  logic [WAYS-1:0]                  way_tag_equal,
  input  logic                             recovery_idle,

  // Row update
  output logic                             write,
  output logic [GROUPS-1:0]                group_write,
  output logic [WAYS-1:0]                  way_allocate,
  output logic [WAYS-1:0]                  way_clear,
  output logic [WAYS-1:0]                  way_update,
  output logic [ENTRY_W-1:0]               allocate_word,
  output logic [PRESENCE_W-1:0]            agent_bit,
  output logic                             op_shared,
  output logic                             op_unique,
  output logic                             op_evict,

  // Occupancy after the lookup
  output logic [GROUPS-1:0]                occupancy,

  // Deferred write and reservations
  output logic                             defer,
  output logic [1:0]                       defer_group,
  output logic                             release_deferred,
  output logic                             release_invalidate,

  // Eviction and parity recovery
  output logic                             evict,
  output logic [TAG_W-1:0]                 evict_tag,
  output logic [PRESENCE_W-1:0]            evict_targets,
  output logic                             recovery_start,
  output logic [TAG_W-1:0]                 recovery_tag,

  // Result, registered
  output logic                             result_valid,
  output logic [PORT_W-1:0]                result_port,
  output logic [SLOT_W-1:0]                result_slot,
  output logic                             result_hit,
  output logic [PRESENCE_W-1:0]            result_presence,
  output logic [AGENT_W-1:0]               result_agent,
  output logic [1:0]                       result_group,

  // Events, registered
  output logic                             parity_error,
  output logic                             eviction,
  output logic                             reserved_opcode
);

  function automatic logic [WAYS-1:0] first_one(input logic [WAYS-1:0] bits);
    logic [WAYS-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < WAYS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return bits & ~(prefix << 1);
  endfunction

  logic [WAYS-1:0][ENTRY_W-1:0]    word;
  logic [WAYS-1:0][PRESENCE_W-1:0] presence;
  logic [WAYS-1:0]                 read_way;
  logic [WAYS-1:0]                 good_valid;
  logic [WAYS-1:0]                 good_invalid;
  logic [WAYS-1:0]                 erroneous;
  logic [WAYS-1:0]                 match;
  logic [WAYS-1:0]                 freed;
  logic [WAYS-1:0]                 first_invalid;
  logic [WAYS-1:0]                 victim;
  logic [WAYS-1:0]                 remaining;
  logic [WAYS-1:0]                 evict_empties;
  logic [GROUPS-1:0]               unread;
  logic [GROUPS-1:0]               defer_onehot;
  logic                            op_query;
  logic                            op_invalidate;
  logic                            op_reserved;
  logic                            modifies;
  logic                            allocating;
  logic                            hit;
  logic                            error;
  logic                            freeing;
  logic                            any_invalid;
  logic                            any_unread;
  logic                            any_valid;
  logic                            allocate_now;
  logic [PRESENCE_W-1:0]           old_presence;
  logic [1:0]                      hit_group;

  // Opcode decode, reserved codes act as QUERY
  assign op_query      = opcode == OP_QUERY;
  assign op_shared     = opcode == OP_READ_SHARED;
  assign op_unique     = opcode == OP_READ_UNIQUE;
  assign op_evict      = opcode == OP_EVICT;
  assign op_invalidate = opcode == OP_INVALIDATE;
  assign op_reserved   = ~(op_query | op_shared | op_unique | op_evict | op_invalidate);
  assign modifies      = op_shared | op_unique | op_evict | op_invalidate;
  assign agent_bit     = PRESENCE_W'(1) << agent;

  // Way classes
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      word[w]         = rows[ENTRY_W*w +: ENTRY_W];
      presence[w]     = word[w][PRESENCE_LSB +: PRESENCE_W];
      read_way[w]     = valid & read_groups[w / WAYS_PER_GROUP];
      erroneous[w]    = read_way[w] & way_error[w];
      good_valid[w]   = read_way[w] & ~way_error[w] & way_valid[w];
      good_invalid[w] = read_way[w] & ~way_error[w] & ~way_valid[w];
      match[w]        = good_valid[w] & way_tag_equal[w];
    end
  end

  assign hit         = |match;
  assign error       = |erroneous;
  assign any_invalid = |good_invalid;
  assign any_valid   = |good_valid;
  assign unread      = ~read_groups;
  assign any_unread  = |unread;

  // Hit presence and group
  always_comb begin
    old_presence = '0;
    hit_group    = '0;
    for (int w = 0; w < WAYS; w++) begin
      old_presence = old_presence | ({PRESENCE_W{match[w]}} & presence[w]);
      hit_group    = hit_group    | ({2{match[w]}} & 2'(w / WAYS_PER_GROUP));
    end
  end

  // The lowest erroneous way is freed when the recovery can take it
  assign freeing = error & recovery_idle;
  assign freed   = freeing ? first_one(erroneous) : '0;

  // Allocation target: freed way, invalid read way, sleeping empty group, then fewest sharers
  assign allocating    = valid & (op_shared | op_unique) & ~hit;
  assign first_invalid = first_one(good_invalid);
  assign defer_onehot  = unread & ~(unread << 1) & ~(unread << 2) & ~(unread << 3);

  hts_victim_select u_victim (
    .candidate (good_valid),
    .presence  (presence),
    .victim    (victim)
  );

  assign defer        = allocating & ~freeing & ~any_invalid & any_unread;
  assign evict        = allocating & ~freeing & ~any_invalid & ~any_unread & any_valid;
  assign allocate_now = allocating & (freeing | any_invalid | (~any_unread & any_valid));

  always_comb begin
    if (!allocating) begin
      way_allocate = '0;
    end else if (freeing) begin
      way_allocate = freed;
    end else if (any_invalid) begin
      way_allocate = first_invalid;
    end else if (any_unread) begin
      way_allocate = '0;
    end else begin
      way_allocate = victim;
    end
  end

  assign way_clear  = freed & ~way_allocate;
  assign way_update = match & {WAYS{modifies}};

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      group_write[g] = |(way_allocate[WAYS_PER_GROUP*g +: WAYS_PER_GROUP]
                       | way_clear[WAYS_PER_GROUP*g +: WAYS_PER_GROUP]
                       | way_update[WAYS_PER_GROUP*g +: WAYS_PER_GROUP]);
    end
  end

  assign write         = valid & (freeing | (hit & modifies) | allocate_now);
  assign allocate_word = {~tag_parity, agent_bit, tag};

  // Occupancy after the update: erroneous ways that stay count as occupied
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      evict_empties[w] = op_invalidate | (op_evict & ~|(presence[w] & ~agent_bit));
      remaining[w]     = way_allocate[w]
                       | (~way_clear[w] & (erroneous[w]
                                           | (good_valid[w] & ~(way_update[w] & evict_empties[w]))));
    end
    for (int g = 0; g < GROUPS; g++) begin
      occupancy[g] = |remaining[WAYS_PER_GROUP*g +: WAYS_PER_GROUP] | (defer & defer_onehot[g]);
    end
  end

  assign defer_group = {defer_onehot[3] | defer_onehot[2], defer_onehot[3] | defer_onehot[1]};

  // Reservations made at issue by every READ
  assign release_deferred   = valid & (op_shared | op_unique) & ~defer;
  assign release_invalidate = valid & (op_shared | op_unique) & ~evict;

  // Victim line and freed tag
  always_comb begin
    evict_tag     = '0;
    evict_targets = '0;
    recovery_tag  = '0;
    for (int w = 0; w < WAYS; w++) begin
      evict_tag     = evict_tag     | ({TAG_W{victim[w]}}      & word[w][TAG_W-1:0]);
      evict_targets = evict_targets | ({PRESENCE_W{victim[w]}} & presence[w]);
      recovery_tag  = recovery_tag  | ({TAG_W{freed[w]}}       & word[w][TAG_W-1:0]);
    end
  end

  assign recovery_start = valid & freeing;

  // Result and event registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid    <= 1'b0;
      result_port     <= '0;
      result_slot     <= '0;
      result_hit      <= 1'b0;
      result_presence <= '0;
      result_agent    <= '0;
      result_group    <= '0;
      parity_error    <= 1'b0;
      eviction        <= 1'b0;
      reserved_opcode <= 1'b0;
    end else begin
      result_valid    <= valid;
      parity_error    <= valid & error;
      eviction        <= evict;
      reserved_opcode <= valid & op_reserved;
      if (valid) begin
        result_port     <= port;
        result_slot     <= slot;
        result_hit      <= hit | error;
        result_presence <= error ? '1 : old_presence;
        result_agent    <= agent;
        result_group    <= hit_group;
      end
    end
  end

endmodule
