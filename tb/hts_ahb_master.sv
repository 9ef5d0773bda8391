// ============================================================================
// hts_ahb_master.sv
// AHB-Lite master for register tests
// ============================================================================

`timescale 1ns/1ps

module hts_ahb_master (
  input  logic        clk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  int errors            = 0;
  int wait_limit        = 2000;
  int last_data_waits   = 0;
  bit error_first_cycle = 1'b0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = '0;
  end

  function automatic void protocol_error(string message);
    errors++;
    $display("ERROR: AHB %s", message);
  endfunction

  // One single transfer
  // Inputs are driven and sampled at the falling edge, where the slave's
  // registered outputs already hold what the next rising edge will see.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data, output bit error);
    int waited;
    read_data = '0;
    error     = 1'b0;
    waited    = 0;

    // Address phase
    @(negedge clk);
    hsel   = 1'b1;
    htrans = NONSEQ;
    haddr  = address;
    hwrite = write;
    hsize  = size;
    while (hreadyout !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > wait_limit) begin
        protocol_error($sformatf("address phase at %03h never taken", address));
        break;
      end
    end

    // Data phase
    last_data_waits = 0;
    @(negedge clk);
    hsel   = 1'b0;
    htrans = IDLE;
    hwdata = write ? write_data : 32'h0;
    forever begin
      if (hreadyout === 1'b1) begin
        read_data = hrdata;
        if (hresp === 1'b1) begin
          error = 1'b1;
          if (!error_first_cycle) protocol_error($sformatf("ERROR response at %03h without its first cycle", address));
        end
        break;
      end
      error_first_cycle = hresp === 1'b1;
      @(negedge clk);
      waited++;
      last_data_waits++;
      if (waited > wait_limit) begin
        protocol_error($sformatf("data phase at %03h never ended", address));
        break;
      end
    end
    error_first_cycle = 1'b0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(1'b0, address, 3'b010, 32'h0, data, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    transfer(1'b1, address, 3'b010, data, ignored, error);
  endtask

endmodule
