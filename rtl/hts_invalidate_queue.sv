// ============================================================================
// hts_invalidate_queue.sv
// Back-invalidation queue shared by the banks
// ============================================================================

module hts_invalidate_queue
  import hts_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst_n,

  // Reservations per bank
  output logic [BANKS_PER_SLICE-1:0]                       permit,
  input  logic [BANKS_PER_SLICE-1:0]                       reserve,
  input  logic [BANKS_PER_SLICE-1:0]                       release_unused,

  // Pushes per bank, registered in the push stage
  input  logic [BANKS_PER_SLICE-1:0]                       push,
  input  logic [BANKS_PER_SLICE-1:0][TAG_W-1:0]            push_tag,
  input  logic [BANKS_PER_SLICE-1:0][SET_W-1:0]            push_set,
  input  logic [BANKS_PER_SLICE-1:0][PRESENCE_W-1:0]       push_targets,
  output logic [BANKS_PER_SLICE-1:0]                       stage_valid,
  output logic [BANKS_PER_SLICE-1:0][TAG_W-1:0]            stage_tag,
  output logic [BANKS_PER_SLICE-1:0][SET_W-1:0]            stage_set,
  output logic [BANKS_PER_SLICE-1:0][3:0]                  stage_index,
  input  logic [BANKS_PER_SLICE-1:0][3:0]                  stage_wait,

  // Lines held, for requests entering each bank
  input  logic [BANKS_PER_SLICE-1:0][TAG_W-1:0]            lane_tag,
  input  logic [BANKS_PER_SLICE-1:0][SET_W-1:0]            lane_set,
  output logic [BANKS_PER_SLICE-1:0][INVALIDATE_DEPTH-1:0] lane_pending,

  // Channel
  output logic                                             head_valid,
  output logic [LINE_W-1:0]                                head_line,
  output logic [PRESENCE_W-1:0]                            head_targets,
  input  logic                                             send,
  input  logic                                             done,
  output logic                                             done_valid,
  output logic [3:0]                                       done_index,

  // Status
  output logic                                             unsent_empty
);

  localparam int DEPTH  = INVALIDATE_DEPTH;
  localparam int BANKS  = BANKS_PER_SLICE;
  localparam int PTR_W  = 5;
  localparam int FREE_W = 5;

  logic [DEPTH-1:0]                  held;
  logic [DEPTH-1:0][LINE_W-1:0]      entry_line;
  logic [DEPTH-1:0][PRESENCE_W-1:0]  entry_targets;
  logic [DEPTH-1:0][3:0]             wait_count;
  logic [DEPTH-1:0]                  waiting;
  logic                              unsent;
  logic [BANKS-1:0][PRESENCE_W-1:0]  stage_targets;
  logic [PTR_W-1:0]                  tail;
  logic [PTR_W-1:0]                  tail_step;
  logic [PTR_W-1:0]                  send_pointer;
  logic [PTR_W-1:0]                  done_pointer;
  logic [FREE_W-1:0]                 free_count;
  logic [FREE_W-1:0]                 free_next;
  logic                              turn;
  logic [DEPTH-1:0]                  done_onehot;

  // Reservation permits: the last free entry alternates between the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      permit[b] = (free_count >= FREE_W'(2)) | ((free_count == FREE_W'(1)) & (turn == b[0]));
    end
  end

  always_comb begin
    free_next = free_count + FREE_W'(done_valid);
    for (int b = 0; b < BANKS; b++) begin
      free_next = free_next - FREE_W'(reserve[b]) + FREE_W'(release_unused[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= FREE_W'(DEPTH);
      turn       <= 1'b0;
    end else begin
      free_count <= free_next;
      turn       <= ~turn;
    end
  end

  // Push stage; bank 1 follows bank 0 in the same cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      stage_index[b] = tail[3:0];
      for (int a = 0; a < b; a++) begin
        stage_index[b] = stage_index[b] + 4'(stage_valid[a]);
      end
    end
  end

  always_comb begin
    tail_step = '0;
    for (int b = 0; b < BANKS; b++) begin
      tail_step = tail_step + PTR_W'(stage_valid[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (push[b]) begin
        stage_tag[b]     <= push_tag[b];
        stage_set[b]     <= push_set[b];
        stage_targets[b] <= push_targets[b];
      end
    end
  end

  // Entries
  assign done_valid  = done & (done_pointer != send_pointer);
  assign done_index  = done_pointer[3:0];
  assign done_onehot = {DEPTH{done_valid}} & (DEPTH'(1) << done_index);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held         <= '0;
      tail         <= '0;
      send_pointer <= '0;
      done_pointer <= '0;
    end else begin
      for (int p = 0; p < DEPTH; p++) begin
        if (done_onehot[p]) begin
          held[p] <= 1'b0;
        end
        for (int b = 0; b < BANKS; b++) begin
          if (stage_valid[b] && stage_index[b] == 4'(p)) begin
            held[p] <= 1'b1;
          end
        end
      end
      tail <= tail + tail_step;
      if (send) begin
        send_pointer <= send_pointer + PTR_W'(1);
      end
      if (done_valid) begin
        done_pointer <= done_pointer + PTR_W'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      for (int b = 0; b < BANKS; b++) begin
        if (stage_valid[b] && stage_index[b] == 4'(p)) begin
          entry_line[p]    <= {stage_tag[b], stage_set[b], 1'(b)};
          entry_targets[p] <= stage_targets[b];
        end
      end
    end
  end

  // Wait behind earlier results of the line, counted from the entry write
  always_ff @(posedge clk) begin
    for (int p = 0; p < DEPTH; p++) begin
      if (wait_count[p] != '0) begin
        wait_count[p] <= wait_count[p] - 4'd1;
      end
      waiting[p] <= wait_count[p] > 4'd1;
      for (int b = 0; b < BANKS; b++) begin
        if (stage_valid[b] && stage_index[b] == 4'(p)) begin
          wait_count[p] <= stage_wait[b];
          waiting[p]    <= stage_wait[b] != '0;
        end
      end
    end
  end

  // Head of the unsent messages, held back while it waits
  assign unsent       = send_pointer != tail;
  assign head_valid   = unsent & ~waiting[send_pointer[3:0]];
  assign head_line    = entry_line[send_pointer[3:0]];
  assign head_targets = entry_targets[send_pointer[3:0]];
  assign unsent_empty = ~unsent & ~|stage_valid;

  // Lines held, including the push stage and excluding a completion this cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < DEPTH; p++) begin
        lane_pending[b][p] = (held[p] & ~done_onehot[p]
                              & (entry_line[p] == {lane_tag[b], lane_set[b], 1'(b)}))
                           | (stage_valid[b] & (stage_index[b] == 4'(p))
                              & (stage_tag[b] == lane_tag[b]) & (stage_set[b] == lane_set[b]));
      end
    end
  end

endmodule
