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

endmodule
