// ============================================================================
// reset_x_tb.sv
// Known control outputs after reset, in four states
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  import hts_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real CORE_PERIOD_NS = 0.952;
  localparam real AHB_PERIOD_NS  = 2.5;
  localparam int  RESET_CYCLES   = 32;
  localparam int  CHECK_CYCLES   = 400;

  logic core_clk   = 1'b0;
  logic ahb_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_rst_n  = 1'b0;

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  initial forever #(AHB_PERIOD_NS / 2.0) ahb_clk = ~ahb_clk;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic [PORTS-1:0]            lookup_valid       = '0;
  logic [PORTS-1:0]            lookup_ready;
  logic [PORTS*ADDR_W-1:0]     lookup_addr        = '0;
  logic [PORTS*OPCODE_W-1:0]   lookup_opcode      = '0;
  logic [PORTS*AGENT_W-1:0]    lookup_agent       = '0;
  logic [PORTS*REQ_TAG_W-1:0]  lookup_tag         = '0;
  logic [PORTS-1:0]            result_valid;
  logic [PORTS*REQ_TAG_W-1:0]  result_tag;
  logic [PORTS-1:0]            result_hit;
  logic [PORTS*PRESENCE_W-1:0] result_presence;
  logic [CHANNELS-1:0]         invalidate_valid;
  logic [CHANNELS*ADDR_W-1:0]  invalidate_addr;
  logic [CHANNELS*PRESENCE_W-1:0] invalidate_targets;
  logic [CHANNELS-1:0]         invalidate_active;
  logic [CHANNELS-1:0]         invalidate_credit  = '0;
  logic [CHANNELS-1:0]         invalidate_done    = '0;
  logic                        ahb_hsel           = 1'b0;
  logic [11:0]                 ahb_haddr          = '0;
  logic [1:0]                  ahb_htrans         = '0;
  logic                        ahb_hwrite         = 1'b0;
  logic [2:0]                  ahb_hsize          = '0;
  logic [31:0]                 ahb_hwdata         = '0;
  logic                        ahb_hready         = 1'b1;
  logic                        ahb_hreadyout;
  logic                        ahb_hresp;
  logic [31:0]                 ahb_hrdata;
  logic                        test_mode          = 1'b0;
  logic                        scan_en            = 1'b0;
  logic [SCAN_CHAINS-1:0]      scan_in            = '0;
  logic [SCAN_CHAINS-1:0]      scan_out;
  logic                        mbist_mode         = 1'b0;
  logic                        mbist_done;
  logic                        mbist_fail;

  horntail dut (.*);

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  string names[8] = '{"lookup_ready", "result_valid", "invalidate_valid", "invalidate_active",
                      "ahb_hreadyout", "ahb_hresp", "mbist_done", "mbist_fail"};

  function automatic logic [63:0] control(int index);
    case (index)
      0: return 64'(lookup_ready);
      1: return 64'(result_valid);
      2: return 64'(invalidate_valid);
      3: return 64'(invalidate_active);
      4: return 64'(ahb_hreadyout);
      5: return 64'(ahb_hresp);
      6: return 64'(mbist_done);
      default: return 64'(mbist_fail);
    endcase
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int unknown[8];
  int first_cycle[8];
  int misses;

  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge ahb_clk);
    ahb_rst_n  = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;

    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge core_clk);
      foreach (names[index]) begin
        if ($isunknown(control(index))) begin
          if (unknown[index] == 0) begin
            first_cycle[index] = cycle;
          end
          unknown[index]++;
        end
      end
    end

    foreach (names[index]) begin
      if (unknown[index] > 0) begin
        $display("MISS  %s unknown in %0d cycles, first %0d cycles after reset",
                 names[index], unknown[index], first_cycle[index]);
        misses++;
      end else begin
        $display("pass  %s known in all %0d cycles", names[index], CHECK_CYCLES);
      end
    end
    if (misses > 0) begin
      $display("reset X: FAIL, %0d of 8 control outputs unknown after reset", misses);
      $fatal(1);
    end
    $display("reset X: PASS, 8 control outputs known for %0d core cycles after reset", CHECK_CYCLES);
    $finish;
  end

endmodule
