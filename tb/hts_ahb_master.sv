// ============================================================================
// hts_ahb_master.sv
// AHB-Lite master, decoder and second slave for register tests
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
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Slaves on the bus: the block and the bench's responder
  localparam int BLOCK     = 0;
  localparam int RESPONDER = 1;

  localparam logic [31:0] RESPONDER_DATA = 32'h5A5A_0000;

  int errors            = 0;
  int wait_limit        = 2000;
  int last_data_waits   = 0;
  bit error_first_cycle = 1'b0;

  // Rising edges of clk, and the edges of the last transfer that sampled its
  // address phase and ended its data phase
  longint edge_count   = 0;
  longint address_edge = -1;
  longint end_edge     = -1;

  // High in the cycles of a block data phase, from the edge that takes the
  // transfer to the edge at which the bus sees the block ready. A phase that
  // a bus reset cuts off stays open until the block ends it.
  bit block_data_phase = 1'b0;

  // Count of bus resets, and whether the last data phase was cut off by one
  int bus_resets = 0;
  bit abandoned  = 1'b0;

  // Decoder and data phase owner. An idle cycle's data phase belongs to
  // idle_target, the block unless a test moves it.
  int address_target = BLOCK;
  int idle_target    = BLOCK;
  int owner          = BLOCK;

  // Responder, whose data phase ends after responder_waits wait states
  int   responder_waits     = 0;
  int   responder_left      = 0;
  int   responder_transfers = 0;
  logic responder_hreadyout = 1'b1;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'b010;
    hwdata = '0;
  end

  // Bus HREADY is the HREADYOUT of the slave that owns the data phase
  assign hready = owner == RESPONDER ? responder_hreadyout : hreadyout;

  always @(posedge clk) begin
    edge_count++;
    if (hready === 1'b1) begin
      owner            <= htrans[1] ? address_target : idle_target;
      block_data_phase <= htrans[1] && address_target == BLOCK;
    end
    if (hready === 1'b1 && htrans[1] && address_target == RESPONDER) begin
      responder_left      <= responder_waits;
      responder_hreadyout <= responder_waits == 0;
      responder_transfers++;
    end
    else if (!responder_hreadyout) begin
      responder_left      <= responder_left - 1;
      responder_hreadyout <= responder_left == 1;
    end
  end

  function automatic void protocol_error(string message);
    errors++;
    $display("ERROR: AHB %s", message);
  endfunction

  // The bus is reset with the master: the responder ends any data phase and
  // idle_target owns the next one. A data phase in progress is abandoned at
  // the next falling edge.
  function automatic void reset_bus();
    owner               = idle_target;
    responder_hreadyout = 1'b1;
    responder_left      = 0;
    bus_resets++;
  endfunction

  // Address phase of one transfer, held until the bus HREADY is high
  task automatic address_phase(input int target, input bit write, input logic [11:0] address, input logic [2:0] size,
                               inout int waited);
    hsel           = target == BLOCK;
    address_target = target;
    htrans         = NONSEQ;
    haddr          = address;
    hwrite         = write;
    hsize          = size;
    while (hready !== 1'b1) begin
      @(negedge clk);
      waited++;
      if (waited > wait_limit) begin
        protocol_error($sformatf("address phase at %03h never taken", address));
        break;
      end
    end
    address_edge = edge_count + 1;
  endtask

  // Data phase up to the edge that ends it, with the owner's response
  task automatic data_phase(input int target, input bit write, input logic [11:0] address,
                            input logic [31:0] write_data, output logic [31:0] read_data, output bit error,
                            inout int waited);
    int resets_before;
    read_data       = '0;
    error           = 1'b0;
    abandoned       = 1'b0;
    last_data_waits = 0;
    resets_before   = bus_resets;
    @(negedge clk);
    hsel           = 1'b0;
    address_target = idle_target;
    htrans         = IDLE;
    hwdata         = write ? write_data : 32'h0;
    forever begin
      if (bus_resets != resets_before) begin
        abandoned = 1'b1;
        break;
      end
      if (hready === 1'b1) begin
        end_edge  = edge_count + 1;
        read_data = target == BLOCK ? hrdata : RESPONDER_DATA;
        if (target == BLOCK && hresp === 1'b1) begin
          error = 1'b1;
          if (!error_first_cycle) protocol_error($sformatf("ERROR response at %03h without its first cycle", address));
        end
        break;
      end
      error_first_cycle = target == BLOCK && hresp === 1'b1;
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

  // One single transfer
  // Inputs are driven and sampled at the falling edge, where the slaves'
  // registered outputs already hold what the next rising edge will see.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] write_data, output logic [31:0] read_data, output bit error,
                          input int target = BLOCK);
    int waited;
    waited = 0;
    @(negedge clk);
    address_phase(target, write, address, size, waited);
    data_phase(target, write, address, write_data, read_data, error, waited);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(1'b0, address, 3'b010, 32'h0, data, error);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    transfer(1'b1, address, 3'b010, data, ignored, error);
  endtask

  // A read of the responder with a transfer to the block right behind it:
  // the block's address phase is driven in the read's data phase, so the bus
  // takes it at the edge at which the responder ends that phase
  task automatic responder_then_transfer(input bit write, input logic [11:0] address, input logic [2:0] size,
                                         input logic [31:0] write_data, output logic [31:0] read_data,
                                         output bit error);
    int     waited;
    longint read_address_edge;
    waited = 0;
    @(negedge clk);
    address_phase(RESPONDER, 1'b0, 12'h000, 3'b010, waited);
    read_address_edge = address_edge;
    @(negedge clk);
    address_phase(BLOCK, write, address, size, waited);
    if (address_edge == read_address_edge)
      protocol_error($sformatf("%s at %03h taken with the read's address phase", write ? "write" : "read", address));
    data_phase(BLOCK, write, address, write_data, read_data, error, waited);
  endtask

  task automatic responder_read_then_write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] ignored;
    responder_then_transfer(1'b1, address, 3'b010, data, ignored, error);
  endtask

endmodule
