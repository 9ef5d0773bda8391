// ============================================================================
// hts_sram.sv
// Macro wrapper with MBIST collar and sleep control
// ============================================================================

module hts_sram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Sleep control
  input  logic             awake,
  output logic             sleep_request,

  // Functional access
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata,

  // MBIST collar
  input  logic             mbist_enable,
  input  logic             mbist_write,
  input  logic             mbist_read,
  input  logic [7:0]       mbist_addr,
  input  logic             mbist_data,
  output logic             mbist_error
);

  logic             macro_clk;
  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic             compare_pending;
  logic             expected_bit;

  // Collar select
  assign macro_ce    = mbist_enable ? (mbist_read | mbist_write) : ce;
  assign macro_we    = mbist_enable ? mbist_write : we;
  assign macro_addr  = mbist_enable ? mbist_addr : addr;
  assign macro_wdata = mbist_enable ? {WIDTH{mbist_data}} : wdata;

  // Macro clock, off while the group sleeps
  hts_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake | mbist_enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  // Sleep request for a macro with a light-sleep pin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_request <= 1'b0;
    end else begin
      sleep_request <= ~awake & ~mbist_enable;
    end
  end

  // Macro
  generate
    if (WIDTH == 128) begin : g_256x128
      fakeram_256x128 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
      );
    end else begin : g_256x64
      fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
      );
    end
  endgenerate

  // Read compare, one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      expected_bit    <= 1'b0;
      mbist_error     <= 1'b0;
    end else begin
      compare_pending <= mbist_enable & mbist_read & ~mbist_write;
      expected_bit    <= mbist_data;
      mbist_error     <= compare_pending & (rdata != {WIDTH{expected_bit}});
    end
  end

endmodule
