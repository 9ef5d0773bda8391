// ============================================================================
// horntail_slice.sv
// Slice partition: two set banks and the invalidate channel
// ============================================================================

module horntail_slice
  import hts_pkg::*;
(
  input  logic                                    core_clk,
  input  logic                                    core_rst_n,

  // Lanes from the crossbar
  input  logic [BANKS_PER_SLICE-1:0]              lane_valid,
  input  logic [BANKS_PER_SLICE*LANE_LINE_W-1:0]  lane_line,
  input  logic [BANKS_PER_SLICE*OPCODE_W-1:0]     lane_opcode,
  input  logic [BANKS_PER_SLICE*AGENT_W-1:0]      lane_agent,
  input  logic [BANKS_PER_SLICE*PORT_W-1:0]       lane_port,
  input  logic [BANKS_PER_SLICE*SLOT_W-1:0]       lane_slot,
  output logic [BANKS_PER_SLICE-1:0]              lane_credit,

  // Results to the merge
  output logic [BANKS_PER_SLICE-1:0]              bank_result_valid,
  output logic [BANKS_PER_SLICE*PORT_W-1:0]       bank_result_port,
  output logic [BANKS_PER_SLICE*SLOT_W-1:0]       bank_result_slot,
  output logic [BANKS_PER_SLICE-1:0]              bank_result_hit,
  output logic [BANKS_PER_SLICE*PRESENCE_W-1:0]   bank_result_presence,
  output logic [BANKS_PER_SLICE*AGENT_W-1:0]      bank_result_agent,
  output logic [BANKS_PER_SLICE*2-1:0]            bank_result_group,

  // Sleep and wake
  input  logic [BANKS_PER_SLICE*GROUPS-1:0]       wake_request,
  output logic [BANKS_PER_SLICE*GROUPS-1:0]       group_awake,
  input  logic                                    sleep_enable,
  input  logic [3:0]                              sleep_interval_exp,

  // Status and events
  output logic                                    init_done,
  output logic                                    bank_idle,
  output logic [BANKS_PER_SLICE-1:0]              parity_error,
  output logic [BANKS_PER_SLICE-1:0]              eviction,
  output logic [BANKS_PER_SLICE-1:0]              reserved_opcode,

  // Back-invalidation channel
  output logic                                    inv_valid,
  output logic [LINE_W-1:0]                       inv_line,
  output logic [PRESENCE_W-1:0]                   inv_targets,
  output logic                                    inv_active,
  input  logic                                    inv_credit,
  input  logic                                    inv_done,
  output logic                                    credit_overflow,

  // MBIST
  input  logic                                    mbist_active,
  input  logic                                    mbist_enable,
  input  logic                                    mbist_write,
  input  logic                                    mbist_read,
  input  logic [7:0]                              mbist_addr,
  input  logic                                    mbist_data,
  output logic                                    mbist_error,

  // Scan
  input  logic                                    test_mode,
  input  logic                                    scan_en,
  input  logic [SLICE_CHAINS-1:0]                 scan_in,
  output logic [SLICE_CHAINS-1:0]                 scan_out
);

  localparam int BANKS = BANKS_PER_SLICE;

  // --------------------------------------------------------------------------
  // Initialization
  // --------------------------------------------------------------------------

  logic              init_active;
  logic [SET_W-1:0]  init_row;
  logic              init_finished;

  // Every row of every macro is written zero, both banks at once
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      init_active   <= 1'b1;
      init_row      <= '0;
      init_finished <= 1'b0;
      inv_active    <= 1'b0;
    end else begin
      if (init_active) begin
        init_row <= init_row + SET_W'(1);
        if (&init_row) begin
          init_active <= 1'b0;
        end
      end
      init_finished <= ~init_active;
      inv_active    <= init_finished;
    end
  end

  assign init_done = init_finished;

  // --------------------------------------------------------------------------
  // Banks
  // --------------------------------------------------------------------------

  logic [BANKS-1:0]                        inv_permit;
  logic [BANKS-1:0]                        inv_reserve;
  logic [BANKS-1:0]                        inv_release;
  logic [BANKS-1:0]                        push;
  logic [BANKS-1:0][TAG_W-1:0]             push_tag;
  logic [BANKS-1:0][SET_W-1:0]             push_set;
  logic [BANKS-1:0][PRESENCE_W-1:0]        push_targets;
  logic [BANKS-1:0]                        stage_valid;
  logic [BANKS-1:0][TAG_W-1:0]             stage_tag;
  logic [BANKS-1:0][SET_W-1:0]             stage_set;
  logic [BANKS-1:0][3:0]                   stage_index;
  logic [BANKS-1:0][3:0]                   stage_wait;
  logic [BANKS-1:0][TAG_W-1:0]             lane_tag;
  logic [BANKS-1:0][SET_W-1:0]             lane_set;
  logic [BANKS-1:0][INVALIDATE_DEPTH-1:0]  lane_pending;
  logic                                    done_valid;
  logic [3:0]                              done_index;
  logic [BANKS-1:0]                        bank_mbist_error;
  logic [BANKS-1:0]                        bank_is_idle;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign lane_tag[b] = lane_line[LANE_LINE_W*b+SET_W +: TAG_W];
    assign lane_set[b] = lane_line[LANE_LINE_W*b +: SET_W];

    hts_bank u_bank (
      .clk                (core_clk),
      .rst_n              (core_rst_n),
      .scan_en            (scan_en),
      .lane_valid         (lane_valid[b]),
      .lane_line          (lane_line[LANE_LINE_W*b +: LANE_LINE_W]),
      .lane_opcode        (lane_opcode[OPCODE_W*b +: OPCODE_W]),
      .lane_agent         (lane_agent[AGENT_W*b +: AGENT_W]),
      .lane_port          (lane_port[PORT_W*b +: PORT_W]),
      .lane_slot          (lane_slot[SLOT_W*b +: SLOT_W]),
      .lane_credit        (lane_credit[b]),
      .result_valid       (bank_result_valid[b]),
      .result_port        (bank_result_port[PORT_W*b +: PORT_W]),
      .result_slot        (bank_result_slot[SLOT_W*b +: SLOT_W]),
      .result_hit         (bank_result_hit[b]),
      .result_presence    (bank_result_presence[PRESENCE_W*b +: PRESENCE_W]),
      .result_agent       (bank_result_agent[AGENT_W*b +: AGENT_W]),
      .result_group       (bank_result_group[2*b +: 2]),
      .wake_request       (wake_request[GROUPS*b +: GROUPS]),
      .group_awake        (group_awake[GROUPS*b +: GROUPS]),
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
      .mbist_error        (bank_mbist_error[b]),
      .parity_error       (parity_error[b]),
      .eviction           (eviction[b]),
      .reserved_opcode    (reserved_opcode[b]),
      .inv_permit         (inv_permit[b]),
      .inv_reserve        (inv_reserve[b]),
      .inv_release        (inv_release[b]),
      .push               (push[b]),
      .push_tag           (push_tag[b]),
      .push_set           (push_set[b]),
      .push_targets       (push_targets[b]),
      .stage_valid        (stage_valid[b]),
      .stage_tag          (stage_tag[b]),
      .stage_set          (stage_set[b]),
      .stage_index        (stage_index[b]),
      .stage_wait         (stage_wait[b]),
      .lane_pending       (lane_pending[b]),
      .done_valid         (done_valid),
      .done_index         (done_index),
      .idle               (bank_is_idle[b])
    );
  end

  // --------------------------------------------------------------------------
  // Back-invalidation queue and channel
  // --------------------------------------------------------------------------

  logic               head_valid;
  logic [LINE_W-1:0]  head_line;
  logic [PRESENCE_W-1:0] head_targets;
  logic               send;
  logic               unsent_empty;

  hts_invalidate_queue u_invalidate_queue (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .permit         (inv_permit),
    .reserve        (inv_reserve),
    .release_unused (inv_release),
    .push           (push),
    .push_tag       (push_tag),
    .push_set       (push_set),
    .push_targets   (push_targets),
    .stage_valid    (stage_valid),
    .stage_tag      (stage_tag),
    .stage_set      (stage_set),
    .stage_index    (stage_index),
    .stage_wait     (stage_wait),
    .lane_tag       (lane_tag),
    .lane_set       (lane_set),
    .lane_pending   (lane_pending),
    .head_valid     (head_valid),
    .head_line      (head_line),
    .head_targets   (head_targets),
    .send           (send),
    .done           (inv_done),
    .done_valid     (done_valid),
    .done_index     (done_index),
    .unsent_empty   (unsent_empty)
  );

  hts_invalidate_channel u_invalidate_channel (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .active          (inv_active),
    .head_valid      (head_valid),
    .head_line       (head_line),
    .head_targets    (head_targets),
    .send            (send),
    .inv_valid       (inv_valid),
    .inv_line        (inv_line),
    .inv_targets     (inv_targets),
    .inv_credit      (inv_credit),
    .credit_overflow (credit_overflow)
  );

  // --------------------------------------------------------------------------
  // Status and test
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      bank_idle   <= 1'b0;
      mbist_error <= 1'b0;
    end else begin
      bank_idle   <= &bank_is_idle & unsent_empty;
      mbist_error <= |bank_mbist_error;
    end
  end

  // The flow stitches the scan chains
  logic unused_test_inputs;

  assign unused_test_inputs = test_mode | (|scan_in);
  assign scan_out           = '0;

endmodule
