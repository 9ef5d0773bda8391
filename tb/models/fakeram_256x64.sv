// ============================================================================
// fakeram_256x64.sv
// Bench model of the 256x64 macro with fault injection
// ============================================================================

`timescale 1ns/1ps

module fakeram_256x64
(
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;
   parameter corrupt_mem_on_X_p = 1;

   output reg [BITS-1:0]    rd_out;
   input  [ADDR_WIDTH-1:0]  addr_in;
   input                    we_in;
   input  [BITS-1:0]        wd_in;
   input                    clk;
   input                    ce_in;

   reg    [BITS-1:0]        mem [0:WORD_DEPTH-1];

   string       path;
   int unsigned flip_seen;

   initial begin
      path = $sformatf("%m");
      void'(hts_fault_pkg::register_macro(path, BITS));
      flip_seen = 0;
   end

   // Read before write, whole-word write
   always @(posedge clk) begin
      if (ce_in) begin
         if (we_in)
            mem[addr_in] <= BITS'(hts_fault_pkg::apply_write(path, BITS, int'(addr_in), 128'(mem[addr_in]),
                                                             128'(wd_in)));
         rd_out <= BITS'(hts_fault_pkg::apply_stuck(path, BITS, 128'(mem[addr_in])));
      end
      else begin
         rd_out <= 'x;
      end
   end

   // Bit flip
   always @(hts_fault_pkg::flip_sequence) begin
      if (hts_fault_pkg::flip_sequence != flip_seen) begin
         flip_seen = hts_fault_pkg::flip_sequence;
         mem[hts_fault_pkg::flip_row] <= BITS'(hts_fault_pkg::flip_row_data(path, BITS, 128'(mem[hts_fault_pkg::flip_row])));
      end
   end

endmodule
