// ============================================================================
// deferred_group.sv
// Deferred entry 6 keeps the group of its fill cycle
// ============================================================================

module deferred_group
  import hts_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         init_stop,
  input  logic [SET_W-1:0]             init_row,

  input  logic                         lane_valid,
  input  logic [LANE_LINE_W-1:0]       lane_line,
  input  logic [OPCODE_W-1:0]          lane_opcode,
  input  logic [AGENT_W-1:0]           lane_agent,
  input  logic [PORT_W-1:0]            lane_port,
  input  logic [SLOT_W-1:0]            lane_slot,

  input  logic [GROUPS-1:0]            wake_request,
  input  logic                         sleep_enable,
  input  logic [3:0]                   sleep_interval_exp,

  input  logic                         mbist_active,
  input  logic                         mbist_enable,
  input  logic                         mbist_write,
  input  logic                         mbist_read,
  input  logic [7:0]                   mbist_addr,
  input  logic                         mbist_data,

  input  logic                         inv_permit,
  input  logic                         stage_valid,
  input  logic [TAG_W-1:0]             stage_tag,
  input  logic [SET_W-1:0]             stage_set,
  input  logic [3:0]                   stage_index,
  input  logic [INVALIDATE_DEPTH-1:0]  lane_pending,
  input  logic                         done_valid,
  input  logic [3:0]                   done_index
);

  // --------------------------------------------------------------------------
  // Reset and initialization
  // --------------------------------------------------------------------------

  // The slice writes every row after a reset. The rows are free here, so the
  // writes may end after any number of cycles.
  logic first_cycle = 1'b1;
  logic init_active;

  always_ff @(posedge clk) first_cycle <= 1'b0;

  always_comb begin
    if (first_cycle) assume (!rst_n);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
    end else if (init_stop) begin
      init_active <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Bank
  // --------------------------------------------------------------------------

  // MBIST controls are free, which covers a march entered at any time
  hts_bank u_bank (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .lane_valid         (lane_valid),
    .lane_line          (lane_line),
    .lane_opcode        (lane_opcode),
    .lane_agent         (lane_agent),
    .lane_port          (lane_port),
    .lane_slot          (lane_slot),
    .lane_credit        (),
    .result_valid       (),
    .result_port        (),
    .result_slot        (),
    .result_hit         (),
    .result_presence    (),
    .result_agent       (),
    .result_group       (),
    .wake_request       (wake_request),
    .group_awake        (),
    .sleep_enable       (sleep_enable),
    .sleep_interval_exp (sleep_interval_exp),
    .init_active        (init_active),
    .init_row           (init_row),
    .mbist_active       (mbist_active),
    .mbist_enable       (mbist_enable),
    .mbist_write        (mbist_write),
    .mbist_read         (mbist_read),
    .mbist_addr         (mbist_addr),
    .mbist_data         (mbist_data),
    .mbist_error        (),
    .parity_error       (),
    .eviction           (),
    .reserved_opcode    (),
    .inv_permit         (inv_permit),
    .inv_reserve        (),
    .inv_release        (),
    .push               (),
    .push_tag           (),
    .push_set           (),
    .push_targets       (),
    .stage_valid        (stage_valid),
    .stage_tag          (stage_tag),
    .stage_set          (stage_set),
    .stage_index        (stage_index),
    .lane_pending       (lane_pending),
    .done_valid         (done_valid),
    .done_index         (done_index),
    .idle               ()
  );

  // --------------------------------------------------------------------------
  // Queue order
  // --------------------------------------------------------------------------

  // Waiting entries are totally ordered among themselves, so at most one is
  // selected, and each entry's flags match its opcode
  always_comb begin
    if (!first_cycle) begin
      for (int i = 0; i < INGRESS_DEPTH; i++) begin
        assert (!u_bank.u_queue.older[i][i]);
        for (int j = 0; j < i; j++) begin
          if (u_bank.u_queue.valid[i] && u_bank.u_queue.valid[j]) begin
            assert (u_bank.u_queue.older[i][j] != u_bank.u_queue.older[j][i]);
          end
        end
        if (u_bank.u_queue.valid[i]) begin
          assert ((u_bank.u_queue.older[i] & ~u_bank.u_queue.valid) == '0);
          assert (u_bank.u_queue.allocating[i] == (u_bank.u_queue.entry_opcode[i] == OP_READ_SHARED
                                                   || u_bank.u_queue.entry_opcode[i] == OP_READ_UNIQUE));
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Deferred-write reservations
  // --------------------------------------------------------------------------

  function automatic logic holds(input logic valid, input logic [OPCODE_W-1:0] opcode,
                                 input logic [2:0] index, input int entry);
    return valid && (opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE) && index == 3'(entry);
  endfunction

  logic [DEFERRED_DEPTH-1:0] held_s4;
  logic [DEFERRED_DEPTH-1:0] held_s5;
  logic [DEFERRED_DEPTH-1:0] held_s6;

  always_comb begin
    for (int i = 0; i < DEFERRED_DEPTH; i++) begin
      held_s4[i] = holds(u_bank.s4_valid, u_bank.s4_opcode, u_bank.s4_deferred_index, i);
      held_s5[i] = holds(u_bank.s5_valid, u_bank.s5_opcode, u_bank.s5_deferred_index, i);
      held_s6[i] = holds(u_bank.s6_valid, u_bank.s6_opcode, u_bank.s6_deferred_index, i);
    end
  end

  // Each reserved entry is filled or held by exactly one lookup in flight
  always_comb begin
    if (!first_cycle) begin
      for (int i = 0; i < DEFERRED_DEPTH; i++) begin
        assert (u_bank.u_deferred.reserved[i] == (u_bank.u_deferred.filled[i] | held_s4[i] | held_s5[i] | held_s6[i]));
        assert (int'(u_bank.u_deferred.filled[i]) + int'(held_s4[i]) + int'(held_s5[i]) + int'(held_s6[i]) <= 1);
      end
    end
  end

  // A filled entry's group is awake within five cycles
  logic [DEFERRED_DEPTH-1:0][2:0] filled_age;

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEFERRED_DEPTH; i++) begin
      if (!u_bank.u_deferred.filled[i]) begin
        filled_age[i] <= '0;
      end else if (filled_age[i] != 3'd7) begin
        filled_age[i] <= filled_age[i] + 3'd1;
      end
    end
  end

  always_comb begin
    if (!first_cycle) begin
      for (int i = 0; i < DEFERRED_DEPTH; i++) begin
        if (u_bank.u_deferred.filled[i] && !u_bank.accessible[u_bank.u_deferred.entry_group[i]]) begin
          assert (filled_age[i] <= 3'd5);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entry 6 against its mutated copy
  // --------------------------------------------------------------------------

  // The copy loads the fill group in every cycle but the entry's fill cycle.
  // Only a filled entry's group is read, so equal groups while filled mean
  // equal outputs.
  logic [1:0] mutated_group;

  always_ff @(posedge clk) begin
    if (!(u_bank.u_deferred.fill && u_bank.u_deferred.merge_onehot[6])) begin
      mutated_group <= u_bank.u_deferred.fill_group;
    end
  end

  always_comb begin
    if (!first_cycle && u_bank.u_deferred.filled[6]) begin
      assert (mutated_group == u_bank.u_deferred.entry_group[6]);
    end
  end

  // Entry 6 filled, which needs six other reservations
  always_comb begin
    if (!first_cycle) cover (u_bank.u_deferred.fill && u_bank.u_deferred.merge_onehot[6]);
  end

endmodule
