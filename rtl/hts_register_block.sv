// ============================================================================
// hts_register_block.sv
// Register block across the fabric and core clocks
// ============================================================================

module hts_register_block
  import hts_pkg::*;
(
  // Fabric side
  input  logic                       ahb_clk,
  input  logic                       ahb_rst_n,
  input  logic                       core_rst_n_pin,
  input  logic                       ahb_hsel,
  input  logic [11:0]                ahb_haddr,
  input  logic [1:0]                 ahb_htrans,
  input  logic                       ahb_hwrite,
  input  logic [2:0]                 ahb_hsize,
  input  logic [31:0]                ahb_hwdata,
  input  logic                       ahb_hready,
  output logic                       ahb_hreadyout,
  output logic                       ahb_hresp,
  output logic [31:0]                ahb_hrdata,

  // Core side
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  output logic                       sleep_enable,
  output logic [3:0]                 sleep_interval_exp,
  output logic                       predict_enable,
  output logic [1:0]                 predict_threshold,
  output logic [3:0]                 window_exp,
  output logic [3:0]                 idle_exp,
  input  logic                       init_done,
  input  logic                       mbist_done,
  input  logic                       mbist_fail,
  input  logic [CHANNELS-1:0]        invalidate_active,
  input  logic [LANES*GROUPS-1:0]    group_awake,
  input  logic [PORTS-1:0]           lookup_accepted,
  input  logic [LANES-1:0]           eviction,
  input  logic [LANES-1:0]           parity_error,
  input  logic [LANES-1:0]           reserved_opcode,
  input  logic [CHANNELS-1:0]        credit_overflow,
  input  logic [LANES*GROUPS-1:0]    wake_request
);

  logic        request;
  logic        command_forward;
  logic        command_write;
  logic [3:0]  command_index;
  logic [15:0] command_data;
  logic        acknowledge;
  logic [31:0] read_data;

  hts_register_fabric u_fabric (
    .clk             (ahb_clk),
    .rst_n           (ahb_rst_n),
    .core_rst_n_pin  (core_rst_n_pin),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .request         (request),
    .command_forward (command_forward),
    .command_write   (command_write),
    .command_index   (command_index),
    .command_data    (command_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data)
  );

  hts_register_core u_core (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
    .request            (request),
    .command_forward    (command_forward),
    .command_write      (command_write),
    .command_index      (command_index),
    .command_data       (command_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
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
    .lookup_accepted    (lookup_accepted),
    .eviction           (eviction),
    .parity_error       (parity_error),
    .reserved_opcode    (reserved_opcode),
    .credit_overflow    (credit_overflow),
    .wake_request       (wake_request)
  );

endmodule
