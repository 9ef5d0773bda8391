// ============================================================================
// horntail.sv
// Snoop filter top level
// ============================================================================

module horntail
  import hts_pkg::*;
(
  input  logic                            core_clk,
  input  logic                            core_rst_n,
  input  logic                            ahb_clk,
  input  logic                            ahb_rst_n,

  // Lookup ports
  input  logic [PORTS-1:0]                lookup_valid,
  output logic [PORTS-1:0]                lookup_ready,
  input  logic [PORTS*ADDR_W-1:0]         lookup_addr,
  input  logic [PORTS*OPCODE_W-1:0]       lookup_opcode,
  input  logic [PORTS*AGENT_W-1:0]        lookup_agent,
  input  logic [PORTS*REQ_TAG_W-1:0]      lookup_tag,

  // Result ports
  output logic [PORTS-1:0]                result_valid,
  output logic [PORTS*REQ_TAG_W-1:0]      result_tag,
  output logic [PORTS-1:0]                result_hit,
  output logic [PORTS*PRESENCE_W-1:0]     result_presence,

  // Back-invalidation channels
  output logic [CHANNELS-1:0]             invalidate_valid,
  output logic [CHANNELS*ADDR_W-1:0]      invalidate_addr,
  output logic [CHANNELS*PRESENCE_W-1:0]  invalidate_targets,
  output logic [CHANNELS-1:0]             invalidate_active,
  input  logic [CHANNELS-1:0]             invalidate_credit,
  input  logic [CHANNELS-1:0]             invalidate_done,

  // AHB-Lite slave
  input  logic                            ahb_hsel,
  input  logic [11:0]                     ahb_haddr,
  input  logic [1:0]                      ahb_htrans,
  input  logic                            ahb_hwrite,
  input  logic [2:0]                      ahb_hsize,
  input  logic [31:0]                     ahb_hwdata,
  input  logic                            ahb_hready,
  output logic                            ahb_hreadyout,
  output logic                            ahb_hresp,
  output logic [31:0]                     ahb_hrdata,

  // Test
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out,
  input  logic                            mbist_mode,
  output logic                            mbist_done,
  output logic                            mbist_fail
);

  localparam int WAY_GROUPS = LANES * GROUPS;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // The top's registers take the synchronized resets directly; each slice gets
  // a registered copy, one edge later, which is harmless because the top holds
  // lookups off until the slices report init_done.
  logic                                    core_rst_n_top;
  logic [SLICES-1:0]                       core_rst_n_slice;
  logic                                    ahb_rst_n_top;

  hts_reset_tree #(
    .COPIES (SLICES)
  ) u_core_reset (
    .clk        (core_clk),
    .rst_n_pin  (core_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n_top),
    .rst_n      (core_rst_n_slice)
  );

  hts_reset_sync u_ahb_reset (
    .clk        (ahb_clk),
    .rst_n_pin  (ahb_rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (ahb_rst_n_top)
  );

  // ---------------------------------------------------------------------------
  // Signals
  // ---------------------------------------------------------------------------

  // Ports
  logic                                    accept_enable;
  logic [PORTS-1:0]                        request_valid;
  logic [PORTS-1:0][2:0]                   request_lane;
  logic [PORTS-1:0][LANE_LINE_W-1:0]       request_line;
  logic [PORTS-1:0][OPCODE_W-1:0]          request_opcode;
  logic [PORTS-1:0][AGENT_W-1:0]           request_agent;
  logic [PORTS-1:0][SLOT_W-1:0]            request_slot;
  logic [PORTS-1:0]                        request_grant;
  logic [PORTS-1:0]                        accepted;
  logic [PORTS-1:0][AGENT_W-1:0]           accepted_agent;
  logic [PORTS-1:0][5:0]                   accepted_region;
  logic [PORTS-1:0][SLOTS-1:0]             slot_busy;
  logic [PORTS-1:0][SLOTS-1:0][REQ_TAG_W-1:0] slot_tag;
  logic [PORTS-1:0][SLOTS-1:0]             slot_release;
  logic [PORTS-1:0]                        port_idle;

  // Lanes, lane 4b+s is bank b of slice s
  logic [LANES-1:0]                        lane_valid;
  logic [LANES-1:0][LANE_LINE_W-1:0]       lane_line;
  logic [LANES-1:0][OPCODE_W-1:0]          lane_opcode;
  logic [LANES-1:0][AGENT_W-1:0]           lane_agent;
  logic [LANES-1:0][PORT_W-1:0]            lane_port;
  logic [LANES-1:0][SLOT_W-1:0]            lane_slot;
  logic [LANES-1:0]                        lane_credit;
  logic [LANES-1:0]                        result_lane_valid;
  logic [LANES-1:0][PORT_W-1:0]            result_lane_port;
  logic [LANES-1:0][SLOT_W-1:0]            result_lane_slot;
  logic [LANES-1:0]                        result_lane_hit;
  logic [LANES-1:0][PRESENCE_W-1:0]        result_lane_presence;
  logic [LANES-1:0][AGENT_W-1:0]           result_lane_agent;
  logic [LANES-1:0][1:0]                   result_lane_group;
  logic [LANES-1:0]                        lane_parity_error;
  logic [LANES-1:0]                        lane_eviction;
  logic [LANES-1:0]                        lane_reserved_opcode;

  // Slices
  logic [SLICES-1:0]                       slice_init_done;
  logic [SLICES-1:0]                       slice_idle;
  logic [SLICES-1:0]                       slice_inv_valid;
  logic [SLICES-1:0][LINE_W-1:0]           slice_inv_line;
  logic [SLICES-1:0][PRESENCE_W-1:0]       slice_inv_targets;
  logic [SLICES-1:0]                       slice_inv_active;
  logic [SLICES-1:0]                       slice_inv_credit;
  logic [SLICES-1:0]                       slice_inv_done;
  logic [SLICES-1:0]                       slice_credit_overflow;
  logic [SLICES-1:0]                       slice_mbist_error;
  logic [WAY_GROUPS-1:0]                   wake_request;
  logic [WAY_GROUPS-1:0]                   group_awake;
  logic                                    init_done;

  // Configuration
  logic                                    sleep_enable;
  logic [3:0]                              sleep_interval_exp;
  logic                                    predict_enable;
  logic [1:0]                              predict_threshold;
  logic [3:0]                              window_exp;
  logic [3:0]                              idle_exp;

  // MBIST
  logic                                    lookup_block;
  logic                                    ready_to_test;
  logic                                    mbist_active;
  logic                                    mbist_enable;
  logic                                    mbist_write;
  logic                                    mbist_read;
  logic [7:0]                              mbist_addr;
  logic                                    mbist_data;
  logic                                    predictor_mbist_error;
  logic                                    predictor_init_done;

  // ---------------------------------------------------------------------------
  // Lookup ports
  // ---------------------------------------------------------------------------

  assign init_done     = &slice_init_done;
  assign accept_enable = init_done & ~lookup_block;

  for (genvar p = 0; p < PORTS; p++) begin : g_port
    hts_port_ingress u_ingress (
      .clk             (core_clk),
      .rst_n           (core_rst_n_top),
      .accept_enable   (accept_enable),
      .lookup_valid    (lookup_valid[p]),
      .lookup_ready    (lookup_ready[p]),
      .lookup_addr     (lookup_addr[ADDR_W*p+:ADDR_W]),
      .lookup_opcode   (lookup_opcode[OPCODE_W*p+:OPCODE_W]),
      .lookup_agent    (lookup_agent[AGENT_W*p+:AGENT_W]),
      .lookup_tag      (lookup_tag[REQ_TAG_W*p+:REQ_TAG_W]),
      .request_valid   (request_valid[p]),
      .request_lane    (request_lane[p]),
      .request_line    (request_line[p]),
      .request_opcode  (request_opcode[p]),
      .request_agent   (request_agent[p]),
      .request_slot    (request_slot[p]),
      .request_grant   (request_grant[p]),
      .accepted        (accepted[p]),
      .accepted_agent  (accepted_agent[p]),
      .accepted_region (accepted_region[p]),
      .slot_busy       (slot_busy[p]),
      .slot_tag        (slot_tag[p]),
      .slot_release    (slot_release[p])
    );

    assign port_idle[p] = ~|slot_busy[p];
  end

  // ---------------------------------------------------------------------------
  // Crossbar
  // ---------------------------------------------------------------------------

  hts_crossbar u_crossbar (
    .clk            (core_clk),
    .rst_n          (core_rst_n_top),
    .request_valid  (request_valid),
    .request_lane   (request_lane),
    .request_line   (request_line),
    .request_opcode (request_opcode),
    .request_agent  (request_agent),
    .request_slot   (request_slot),
    .request_grant  (request_grant),
    .lane_credit    (lane_credit),
    .lane_valid     (lane_valid),
    .lane_line      (lane_line),
    .lane_opcode    (lane_opcode),
    .lane_agent     (lane_agent),
    .lane_port      (lane_port),
    .lane_slot      (lane_slot)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------

  for (genvar s = 0; s < SLICES; s++) begin : g_slice
    logic [BANKS_PER_SLICE-1:0]                 bank_lane_valid;
    logic [BANKS_PER_SLICE*LANE_LINE_W-1:0]     bank_lane_line;
    logic [BANKS_PER_SLICE*OPCODE_W-1:0]        bank_lane_opcode;
    logic [BANKS_PER_SLICE*AGENT_W-1:0]         bank_lane_agent;
    logic [BANKS_PER_SLICE*PORT_W-1:0]          bank_lane_port;
    logic [BANKS_PER_SLICE*SLOT_W-1:0]          bank_lane_slot;
    logic [BANKS_PER_SLICE-1:0]                 bank_lane_credit;
    logic [BANKS_PER_SLICE-1:0]                 bank_result_valid;
    logic [BANKS_PER_SLICE*PORT_W-1:0]          bank_result_port;
    logic [BANKS_PER_SLICE*SLOT_W-1:0]          bank_result_slot;
    logic [BANKS_PER_SLICE-1:0]                 bank_result_hit;
    logic [BANKS_PER_SLICE*PRESENCE_W-1:0]      bank_result_presence;
    logic [BANKS_PER_SLICE*AGENT_W-1:0]         bank_result_agent;
    logic [BANKS_PER_SLICE*2-1:0]               bank_result_group;
    logic [BANKS_PER_SLICE-1:0]                 bank_parity_error;
    logic [BANKS_PER_SLICE-1:0]                 bank_eviction;
    logic [BANKS_PER_SLICE-1:0]                 bank_reserved_opcode;

    for (genvar b = 0; b < BANKS_PER_SLICE; b++) begin : g_bank
      localparam int LANE = 4 * b + s;

      assign bank_lane_valid[b]                              = lane_valid[LANE];
      assign bank_lane_line[LANE_LINE_W*b+:LANE_LINE_W]      = lane_line[LANE];
      assign bank_lane_opcode[OPCODE_W*b+:OPCODE_W]          = lane_opcode[LANE];
      assign bank_lane_agent[AGENT_W*b+:AGENT_W]             = lane_agent[LANE];
      assign bank_lane_port[PORT_W*b+:PORT_W]                = lane_port[LANE];
      assign bank_lane_slot[SLOT_W*b+:SLOT_W]                = lane_slot[LANE];

      assign lane_credit[LANE]          = bank_lane_credit[b];
      assign result_lane_valid[LANE]    = bank_result_valid[b];
      assign result_lane_port[LANE]     = bank_result_port[PORT_W*b+:PORT_W];
      assign result_lane_slot[LANE]     = bank_result_slot[SLOT_W*b+:SLOT_W];
      assign result_lane_hit[LANE]      = bank_result_hit[b];
      assign result_lane_presence[LANE] = bank_result_presence[PRESENCE_W*b+:PRESENCE_W];
      assign result_lane_agent[LANE]    = bank_result_agent[AGENT_W*b+:AGENT_W];
      assign result_lane_group[LANE]    = bank_result_group[2*b+:2];
      assign lane_parity_error[LANE]    = bank_parity_error[b];
      assign lane_eviction[LANE]        = bank_eviction[b];
      assign lane_reserved_opcode[LANE] = bank_reserved_opcode[b];
    end

    horntail_slice u_slice (
      .core_clk             (core_clk),
      .core_rst_n           (core_rst_n_slice[s]),
      .lane_valid           (bank_lane_valid),
      .lane_line            (bank_lane_line),
      .lane_opcode          (bank_lane_opcode),
      .lane_agent           (bank_lane_agent),
      .lane_port            (bank_lane_port),
      .lane_slot            (bank_lane_slot),
      .lane_credit          (bank_lane_credit),
      .bank_result_valid    (bank_result_valid),
      .bank_result_port     (bank_result_port),
      .bank_result_slot     (bank_result_slot),
      .bank_result_hit      (bank_result_hit),
      .bank_result_presence (bank_result_presence),
      .bank_result_agent    (bank_result_agent),
      .bank_result_group    (bank_result_group),
      .wake_request         (wake_request[8*s+:8]),
      .group_awake          (group_awake[8*s+:8]),
      .sleep_enable         (sleep_enable),
      .sleep_interval_exp   (sleep_interval_exp),
      .init_done            (slice_init_done[s]),
      .bank_idle            (slice_idle[s]),
      .parity_error         (bank_parity_error),
      .eviction             (bank_eviction),
      .reserved_opcode      (bank_reserved_opcode),
      .inv_valid            (slice_inv_valid[s]),
      .inv_line             (slice_inv_line[s]),
      .inv_targets          (slice_inv_targets[s]),
      .inv_active           (slice_inv_active[s]),
      .inv_credit           (slice_inv_credit[s]),
      .inv_done             (slice_inv_done[s]),
      .credit_overflow      (slice_credit_overflow[s]),
      .mbist_active         (mbist_active),
      .mbist_enable         (mbist_enable),
      .mbist_write          (mbist_write),
      .mbist_read           (mbist_read),
      .mbist_addr           (mbist_addr),
      .mbist_data           (mbist_data),
      .mbist_error          (slice_mbist_error[s]),
      .test_mode            (test_mode),
      .scan_en              (scan_en),
      .scan_in              (scan_in[SLICE_CHAINS*s+:SLICE_CHAINS]),
      .scan_out             (scan_out[SLICE_CHAINS*s+:SLICE_CHAINS])
    );
  end

  // The top's own chains are stitched by the flow
  logic [SCAN_CHAINS-SLICES*SLICE_CHAINS-1:0] top_chains_unused;

  assign top_chains_unused                           = scan_in[SCAN_CHAINS-1:SLICES*SLICE_CHAINS];
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_CHAINS] = '0;

  // ---------------------------------------------------------------------------
  // Result merge
  // ---------------------------------------------------------------------------

  logic [PORTS-1:0][REQ_TAG_W-1:0]         result_tag_port;
  logic [PORTS-1:0][PRESENCE_W-1:0]        result_presence_port;

  hts_result_merge u_result_merge (
    .clk             (core_clk),
    .rst_n           (core_rst_n_top),
    .bank_valid      (result_lane_valid),
    .bank_port       (result_lane_port),
    .bank_slot       (result_lane_slot),
    .bank_hit        (result_lane_hit),
    .bank_presence   (result_lane_presence),
    .slot_tag        (slot_tag),
    .slot_release    (slot_release),
    .result_valid    (result_valid),
    .result_tag      (result_tag_port),
    .result_hit      (result_hit),
    .result_presence (result_presence_port)
  );

  assign result_tag      = result_tag_port;
  assign result_presence = result_presence_port;

  // ---------------------------------------------------------------------------
  // Back-invalidation channels
  // ---------------------------------------------------------------------------

  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    hts_invalidate_port #(
      .CHANNEL (c)
    ) u_invalidate (
      .clk                (core_clk),
      .rst_n              (core_rst_n_top),
      .inv_valid          (slice_inv_valid[c]),
      .inv_line           (slice_inv_line[c]),
      .inv_targets        (slice_inv_targets[c]),
      .inv_active         (slice_inv_active[c]),
      .inv_credit         (slice_inv_credit[c]),
      .inv_done           (slice_inv_done[c]),
      .invalidate_valid   (invalidate_valid[c]),
      .invalidate_addr    (invalidate_addr[ADDR_W*c+:ADDR_W]),
      .invalidate_targets (invalidate_targets[PRESENCE_W*c+:PRESENCE_W]),
      .invalidate_active  (invalidate_active[c]),
      .invalidate_credit  (invalidate_credit[c]),
      .invalidate_done    (invalidate_done[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Register block
  // ---------------------------------------------------------------------------

  hts_register_block u_register_block (
    .ahb_clk            (ahb_clk),
    .ahb_rst_n          (ahb_rst_n_top),
    .core_rst_n_pin     (core_rst_n),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp),
    .ahb_hrdata         (ahb_hrdata),
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n_top),
    .sleep_enable       (sleep_enable),
    .sleep_interval_exp (sleep_interval_exp),
    .predict_enable     (predict_enable),
    .predict_threshold  (predict_threshold),
    .window_exp         (window_exp),
    .idle_exp           (idle_exp),
    .init_done          (init_done),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail),
    .invalidate_active  (invalidate_active),
    .group_awake        (group_awake),
    .lookup_accepted    (accepted),
    .eviction           (lane_eviction),
    .parity_error       (lane_parity_error),
    .reserved_opcode    (lane_reserved_opcode),
    .credit_overflow    (slice_credit_overflow),
    .wake_request       (wake_request)
  );

  // ---------------------------------------------------------------------------
  // MBIST
  // ---------------------------------------------------------------------------

  assign ready_to_test = init_done & predictor_init_done & (&slice_idle) & (&port_idle);

  hts_mbist_controller #(
    .ERROR_INPUTS (SLICES + 1)
  ) u_mbist (
    .clk           (core_clk),
    .rst_n         (core_rst_n_top),
    .mbist_mode    (mbist_mode),
    .ready_to_test (ready_to_test),
    .lookup_block  (lookup_block),
    .mbist_active  (mbist_active),
    .mbist_enable  (mbist_enable),
    .mbist_write   (mbist_write),
    .mbist_read    (mbist_read),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_error   ({predictor_mbist_error, slice_mbist_error}),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Wake predictor
  // ---------------------------------------------------------------------------

  hts_wake_predictor u_wake_predictor (
    .clk             (core_clk),
    .rst_n           (core_rst_n_top),
    .scan_en         (scan_en),
    .predict_enable  (predict_enable),
    .threshold       (predict_threshold),
    .window_exp      (window_exp),
    .idle_exp        (idle_exp),
    .lookup_accepted (accepted),
    .lookup_agent    (accepted_agent),
    .lookup_region   (accepted_region),
    .result_valid    (result_lane_valid),
    .result_hit      (result_lane_hit),
    .result_agent    (result_lane_agent),
    .result_group    (result_lane_group),
    .wake_request    (wake_request),
    .init_done       (predictor_init_done),
    .mbist_active    (mbist_active),
    .mbist_enable    (mbist_enable),
    .mbist_write     (mbist_write),
    .mbist_read      (mbist_read),
    .mbist_addr      (mbist_addr),
    .mbist_data      (mbist_data),
    .mbist_error     (predictor_mbist_error)
  );

endmodule
