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

endmodule
