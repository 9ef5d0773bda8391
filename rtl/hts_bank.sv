// ============================================================================
// hts_bank.sv
// Set bank: queue, lookup pipeline and four way groups
// ============================================================================

module hts_bank
  import hts_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // Lane
  input  logic                         lane_valid,
  input  logic [LANE_LINE_W-1:0]       lane_line,
  input  logic [OPCODE_W-1:0]          lane_opcode,
  input  logic [AGENT_W-1:0]           lane_agent,
  input  logic [PORT_W-1:0]            lane_port,
  input  logic [SLOT_W-1:0]            lane_slot,
  output logic                         lane_credit,

  // Result
  output logic                         result_valid,
  output logic [PORT_W-1:0]            result_port,
  output logic [SLOT_W-1:0]            result_slot,
  output logic                         result_hit,
  output logic [PRESENCE_W-1:0]        result_presence,
  output logic [AGENT_W-1:0]           result_agent,
  output logic [1:0]                   result_group,

  // Sleep
  input  logic [GROUPS-1:0]            wake_request,
  output logic [GROUPS-1:0]            group_awake,
  input  logic                         sleep_enable,
  input  logic [3:0]                   sleep_interval_exp,

  // Modes
  input  logic                         init_active,
  input  logic [SET_W-1:0]             init_row,
  input  logic                         mbist_active,
  input  logic                         mbist_enable,
  input  logic                         mbist_write,
  input  logic                         mbist_read,
  input  logic [7:0]                   mbist_addr,
  input  logic                         mbist_data,
  output logic                         mbist_error,

  // Events
  output logic                         parity_error,
  output logic                         eviction,
  output logic                         reserved_opcode,

  // Invalidate queue
  input  logic                         inv_permit,
  output logic                         inv_reserve,
  output logic                         inv_release,
  output logic                         push,
  output logic [TAG_W-1:0]             push_tag,
  output logic [SET_W-1:0]             push_set,
  output logic [PRESENCE_W-1:0]        push_targets,
  input  logic                         stage_valid,
  input  logic [TAG_W-1:0]             stage_tag,
  input  logic [SET_W-1:0]             stage_set,
  input  logic [3:0]                   stage_index,
  output logic [3:0]                   stage_wait,
  input  logic [INVALIDATE_DEPTH-1:0]  lane_pending,
  input  logic                         done_valid,
  input  logic [3:0]                   done_index,

  // Status
  output logic                         idle
);

  // --------------------------------------------------------------------------
  // Signals
  // --------------------------------------------------------------------------

  logic [TAG_W-1:0]             in_tag;
  logic [SET_W-1:0]             in_set;
  logic [GROUPS-1:0]            occupancy_read;
  logic [GROUPS-1:0]            in_needed;
  logic [1:0]                   in_pipe_hazard;
  logic [DEFERRED_DEPTH-1:0]    in_deferred;

  logic                         candidate;
  logic                         lookup_go;
  logic                         deferred_go;
  logic                         hold_issue;
  logic                         can_reserve;
  logic [TAG_W-1:0]             queue_tag;
  logic [SET_W-1:0]             queue_set;
  logic [OPCODE_W-1:0]          queue_opcode;
  logic [AGENT_W-1:0]           queue_agent;
  logic [PORT_W-1:0]            queue_port;
  logic [SLOT_W-1:0]            queue_slot;
  logic                         queue_allocating;
  logic [GROUPS-1:0]            needed_groups;
  logic                         queue_empty;

  logic [GROUPS-1:0]            accessible;
  logic [GROUPS-1:0]            macro_awake;
  logic [GROUPS-1:0]            busy;
  logic [GROUPS-1:0]            touch;
  logic [GROUPS-1:0]            wake;

  logic                         deferred_free;
  logic [2:0]                   deferred_free_index;
  logic                         deferred_ready;
  logic [SET_W-1:0]             deferred_set;
  logic [1:0]                   deferred_group;
  logic [ENTRY_W-1:0]           deferred_word;
  logic [DEFERRED_DEPTH-1:0]    deferred_released;
  logic [GROUPS-1:0]            deferred_groups;
  logic                         deferred_empty;

  logic [GROUPS-1:0]            issue_ce;
  logic [GROUPS-1:0]            issue_we;
  logic [SET_W-1:0]             issue_addr;
  logic [GROUPS-1:0]            access_pending;

  // Issue stage (edge 4)
  logic                         s4_valid;
  logic [SET_W-1:0]             s4_set;
  logic [TAG_W-1:0]             s4_tag;
  logic [OPCODE_W-1:0]          s4_opcode;
  logic [AGENT_W-1:0]           s4_agent;
  logic [PORT_W-1:0]            s4_port;
  logic [SLOT_W-1:0]            s4_slot;
  logic [2:0]                   s4_deferred_index;
  logic [GROUPS-1:0]            s4_read;

  // Array stage (edge 5)
  logic                         s5_valid;
  logic [SET_W-1:0]             s5_set;
  logic [TAG_W-1:0]             s5_tag;
  logic [OPCODE_W-1:0]          s5_opcode;
  logic [AGENT_W-1:0]           s5_agent;
  logic [PORT_W-1:0]            s5_port;
  logic [SLOT_W-1:0]            s5_slot;
  logic [2:0]                   s5_deferred_index;
  logic [GROUPS-1:0]            s5_read;

  // Compare stage (edge 6)
  logic                         s6_valid;
  logic [SET_W-1:0]             s6_set;
  logic [TAG_W-1:0]             s6_tag;
  logic                         s6_tag_parity;
  logic [OPCODE_W-1:0]          s6_opcode;
  logic [AGENT_W-1:0]           s6_agent;
  logic [PORT_W-1:0]            s6_port;
  logic [SLOT_W-1:0]            s6_slot;
  logic [2:0]                   s6_deferred_index;
  logic [GROUPS-1:0]            s6_read;

  logic [GROUPS*ROW_W-1:0]      rows;
  logic [WAYS-1:0]              way_valid;
  logic [WAYS-1:0]              way_error;
  logic [WAYS-1:0]              way_tag_equal;
  logic [GROUPS-1:0]            group_mbist_error;

  // Merge stage
  logic                         merge_write;
  logic [GROUPS-1:0]            group_write;
  logic [WAYS-1:0]              way_allocate;
  logic [WAYS-1:0]              way_clear;
  logic [WAYS-1:0]              way_update;
  logic [ENTRY_W-1:0]           allocate_word;
  logic [PRESENCE_W-1:0]        agent_bit;
  logic                         op_shared;
  logic                         op_unique;
  logic                         op_evict;
  logic [GROUPS-1:0]            merge_occupancy;
  logic                         merge_defer;
  logic [1:0]                   merge_defer_group;
  logic                         release_deferred;
  logic                         merge_evict;
  logic [TAG_W-1:0]             evict_tag;
  logic [PRESENCE_W-1:0]        evict_targets;
  logic                         recovery_start;
  logic [TAG_W-1:0]             recovery_tag;
  logic                         recovery_idle;
  logic                         recovery_hold;
  logic                         recovery_push;
  logic [TAG_W-1:0]             recovery_push_tag;
  logic [SET_W-1:0]             recovery_push_set;

  // Recent merges
  logic [MERGE_HISTORY-1:0]                  history_valid;
  logic [MERGE_HISTORY-1:0][LANE_LINE_W-1:0] history_line;

  // --------------------------------------------------------------------------
  // Entry stage
  // --------------------------------------------------------------------------

  assign in_tag = lane_line[SET_W +: TAG_W];
  assign in_set = lane_line[SET_W-1:0];

  hts_occupancy u_occupancy (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (mbist_active),
    .read_set    (in_set),
    .read_value  (occupancy_read),
    .write_valid (s6_valid),
    .write_set   (s6_set),
    .write_value (merge_occupancy)
  );

  // Occupancy written by this cycle's merge
  assign in_needed = (s6_valid && s6_set == in_set) ? merge_occupancy : occupancy_read;

  // Lookups of the same set still in the pipeline
  always_comb begin
    if (s4_valid && s4_set == in_set) begin
      in_pipe_hazard = 2'd2;
    end else if ((s5_valid && s5_set == in_set) || (merge_evict && s6_set == in_set)) begin
      in_pipe_hazard = 2'd1;
    end else begin
      in_pipe_hazard = 2'd0;
    end
  end

  hts_ingress_queue u_queue (
    .clk               (clk),
    .rst_n             (rst_n),
    .in_valid          (lane_valid),
    .in_tag            (in_tag),
    .in_set            (in_set),
    .in_opcode         (lane_opcode),
    .in_agent          (lane_agent),
    .in_port           (lane_port),
    .in_slot           (lane_slot),
    .in_needed         (in_needed),
    .in_pipe_hazard    (in_pipe_hazard),
    .in_deferred       (in_deferred),
    .in_pending        (lane_pending),
    .accessible        (accessible),
    .can_reserve       (can_reserve),
    .reserve_index     (deferred_free_index),
    .candidate         (candidate),
    .issue             (lookup_go),
    .issue_tag         (queue_tag),
    .issue_set         (queue_set),
    .issue_opcode      (queue_opcode),
    .issue_agent       (queue_agent),
    .issue_port        (queue_port),
    .issue_slot        (queue_slot),
    .issue_allocating  (queue_allocating),
    .merge_valid       (s6_valid),
    .merge_set         (s6_set),
    .merge_occupancy   (merge_occupancy),
    .merge_evict       (merge_evict),
    .deferred_released (deferred_released),
    .push_valid        (stage_valid),
    .push_tag          (stage_tag),
    .push_set          (stage_set),
    .push_index        (stage_index),
    .done_valid        (done_valid),
    .done_index        (done_index),
    .needed_groups     (needed_groups),
    .empty             (queue_empty)
  );

  // --------------------------------------------------------------------------
  // Issue stage
  // --------------------------------------------------------------------------

  // Priority: initialization, merge write, deferred write, then the oldest eligible request
  assign hold_issue  = init_active | mbist_active | recovery_hold;
  assign can_reserve = deferred_free & inv_permit;
  assign deferred_go = deferred_ready & ~merge_write & ~init_active & ~mbist_active;
  assign lookup_go   = candidate & ~merge_write & ~deferred_ready & ~hold_issue;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      issue_we[g] = init_active | (merge_write & group_write[g])
                  | (deferred_go & (deferred_group == 2'(g)));
      issue_ce[g] = issue_we[g] | (lookup_go & accessible[g]);
    end
  end

  always_comb begin
    if (init_active) begin
      issue_addr = init_row;
    end else if (merge_write) begin
      issue_addr = s6_set;
    end else if (deferred_go) begin
      issue_addr = deferred_set;
    end else begin
      issue_addr = queue_set;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_credit <= 1'b0;
      s4_valid    <= 1'b0;
      s5_valid    <= 1'b0;
      s6_valid    <= 1'b0;
    end else begin
      lane_credit <= lookup_go;
      s4_valid    <= lookup_go;
      s5_valid    <= s4_valid;
      s6_valid    <= s5_valid;
    end
  end

  // Lookup payload through the array and compare stages
  always_ff @(posedge clk) begin
    if (lookup_go) begin
      s4_set            <= queue_set;
      s4_tag            <= queue_tag;
      s4_opcode         <= queue_opcode;
      s4_agent          <= queue_agent;
      s4_port           <= queue_port;
      s4_slot           <= queue_slot;
      s4_deferred_index <= deferred_free_index;
      s4_read           <= accessible;
    end
    if (s4_valid) begin
      s5_set            <= s4_set;
      s5_tag            <= s4_tag;
      s5_opcode         <= s4_opcode;
      s5_agent          <= s4_agent;
      s5_port           <= s4_port;
      s5_slot           <= s4_slot;
      s5_deferred_index <= s4_deferred_index;
      s5_read           <= s4_read;
    end
    if (s5_valid) begin
      s6_set            <= s5_set;
      s6_tag            <= s5_tag;
      s6_tag_parity     <= ^s5_tag;
      s6_opcode         <= s5_opcode;
      s6_agent          <= s5_agent;
      s6_port           <= s5_port;
      s6_slot           <= s5_slot;
      s6_deferred_index <= s5_deferred_index;
      s6_read           <= s5_read;
    end
  end

  // --------------------------------------------------------------------------
  // Way groups
  // --------------------------------------------------------------------------

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    hts_way_group u_group (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .awake          (macro_awake[g]),
      .issue_ce       (issue_ce[g]),
      .issue_we       (issue_we[g]),
      .issue_addr     (issue_addr),
      .write_merge    (merge_write & ~init_active),
      .write_deferred (deferred_go),
      .deferred_word  (deferred_word),
      .access_pending (access_pending[g]),
      .capture        (s5_valid & s5_read[g]),
      .lookup_tag     (s5_tag),
      .row            (rows[ROW_W*g +: ROW_W]),
      .way_valid      (way_valid[WAYS_PER_GROUP*g +: WAYS_PER_GROUP]),
      .way_error      (way_error[WAYS_PER_GROUP*g +: WAYS_PER_GROUP]),
      .way_tag_equal  (way_tag_equal[WAYS_PER_GROUP*g +: WAYS_PER_GROUP]),
      .way_allocate   (way_allocate[WAYS_PER_GROUP*g +: WAYS_PER_GROUP]),
      .way_clear      (way_clear[WAYS_PER_GROUP*g +: WAYS_PER_GROUP]),
      .way_update     (way_update[WAYS_PER_GROUP*g +: WAYS_PER_GROUP]),
      .allocate_word  (allocate_word),
      .agent_bit      (agent_bit),
      .op_shared      (op_shared),
      .op_unique      (op_unique),
      .op_evict       (op_evict),
      .mbist_enable   (mbist_enable),
      .mbist_write    (mbist_write),
      .mbist_read     (mbist_read),
      .mbist_addr     (mbist_addr),
      .mbist_data     (mbist_data),
      .mbist_error    (group_mbist_error[g])
    );
  end

  assign mbist_error = |group_mbist_error;

  // --------------------------------------------------------------------------
  // Merge stage
  // --------------------------------------------------------------------------

  hts_lookup_merge u_merge (
    .clk                (clk),
    .rst_n              (rst_n),
    .valid              (s6_valid),
    .opcode             (s6_opcode),
    .agent              (s6_agent),
    .tag                (s6_tag),
    .tag_parity         (s6_tag_parity),
    .port               (s6_port),
    .slot               (s6_slot),
    .read_groups        (s6_read),
    .rows               (rows),
    .way_valid          (way_valid),
    .way_error          (way_error),
    .way_tag_equal      (way_tag_equal),
    .recovery_idle      (recovery_idle),
    .write              (merge_write),
    .group_write        (group_write),
    .way_allocate       (way_allocate),
    .way_clear          (way_clear),
    .way_update         (way_update),
    .allocate_word      (allocate_word),
    .agent_bit          (agent_bit),
    .op_shared          (op_shared),
    .op_unique          (op_unique),
    .op_evict           (op_evict),
    .occupancy          (merge_occupancy),
    .defer              (merge_defer),
    .defer_group        (merge_defer_group),
    .release_deferred   (release_deferred),
    .release_invalidate (inv_release),
    .evict              (merge_evict),
    .evict_tag          (evict_tag),
    .evict_targets      (evict_targets),
    .recovery_start     (recovery_start),
    .recovery_tag       (recovery_tag),
    .result_valid       (result_valid),
    .result_port        (result_port),
    .result_slot        (result_slot),
    .result_hit         (result_hit),
    .result_presence    (result_presence),
    .result_agent       (result_agent),
    .result_group       (result_group),
    .parity_error       (parity_error),
    .eviction           (eviction),
    .reserved_opcode    (reserved_opcode)
  );

  // --------------------------------------------------------------------------
  // Deferred writes
  // --------------------------------------------------------------------------

  hts_deferred_store u_deferred (
    .clk            (clk),
    .rst_n          (rst_n),
    .reserve        (lookup_go & queue_allocating),
    .reserve_set    (queue_set),
    .free_any       (deferred_free),
    .free_index     (deferred_free_index),
    .fill           (merge_defer),
    .release_unused (release_deferred),
    .merge_index    (s6_deferred_index),
    .fill_group     (merge_defer_group),
    .fill_word      (allocate_word),
    .accessible     (accessible),
    .write_go       (deferred_go),
    .write_ready    (deferred_ready),
    .write_set      (deferred_set),
    .write_group    (deferred_group),
    .write_word     (deferred_word),
    .compare_set    (in_set),
    .compare_match  (in_deferred),
    .released       (deferred_released),
    .pending_groups (deferred_groups),
    .empty          (deferred_empty)
  );

  // --------------------------------------------------------------------------
  // Sleep
  // --------------------------------------------------------------------------

  // Groups in use by a queued, parked, in-flight or deferred request
  assign busy = needed_groups | deferred_groups | access_pending | issue_ce
              | ({GROUPS{s5_valid}} & s5_read) | ({GROUPS{s6_valid}} & s6_read);

  // Only a need, a write or a wake marks a group as accessed. A read of a group
  // that no lookup needs must not keep it awake for a whole interval.
  assign touch = wake_request | needed_groups | deferred_groups | issue_we;

  // Clearing SLEEP_EN wakes every sleeping group
  assign wake  = wake_request | needed_groups | deferred_groups | {GROUPS{~sleep_enable}};

  hts_sleep_controller u_sleep (
    .clk          (clk),
    .rst_n        (rst_n),
    .sleep_enable (sleep_enable),
    .interval_exp (sleep_interval_exp),
    .init_active  (init_active),
    .mbist_active (mbist_active),
    .wake         (wake),
    .touch        (touch),
    .busy         (busy),
    .accessible   (accessible),
    .macro_awake  (macro_awake)
  );

  assign group_awake = accessible;

  // --------------------------------------------------------------------------
  // Parity recovery and invalidate pushes
  // --------------------------------------------------------------------------

  hts_parity_recovery u_recovery (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (recovery_start),
    .start_tag    (recovery_tag),
    .start_set    (s6_set),
    .idle         (recovery_idle),
    .hold_issue   (recovery_hold),
    .permit       (inv_permit),
    .push_blocked (merge_evict),
    .push         (recovery_push),
    .push_tag     (recovery_push_tag),
    .push_set     (recovery_push_set)
  );

  // An eviction goes ahead of a recovery message
  assign push         = merge_evict | recovery_push;
  assign push_tag     = merge_evict ? evict_tag : recovery_push_tag;
  assign push_set     = merge_evict ? s6_set : recovery_push_set;
  assign push_targets = merge_evict ? evict_targets : '1;
  assign inv_reserve  = (lookup_go & queue_allocating) | recovery_push;

  assign idle = queue_empty & ~s4_valid & ~s5_valid & ~s6_valid & ~|access_pending
              & deferred_empty & recovery_idle;

  // --------------------------------------------------------------------------
  // Merged lines
  // --------------------------------------------------------------------------

  // A staged message waits until the results of recent lookups of its line
  // must have left their ports. The lookup that starts a parity recovery is
  // left out, so its 24 messages do not wait for it. Its result answers every
  // agent and its update keeps its own agent, which keeps the filter inclusive
  // in either order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_valid <= '0;
    end else begin
      history_valid <= {history_valid[MERGE_HISTORY-2:0], s6_valid & ~recovery_start};
    end
  end

  always_ff @(posedge clk) begin
    history_line <= {history_line[MERGE_HISTORY-2:0], s6_tag, s6_set};
  end

  // The youngest lookup of the staged line sets its wait
  always_comb begin
    stage_wait = '0;
    for (int age = MERGE_HISTORY - 1; age >= 0; age--) begin
      if (history_valid[age] && history_line[age] == {stage_tag, stage_set}) begin
        stage_wait = 4'(MERGE_HISTORY - age);
      end
    end
  end

endmodule
