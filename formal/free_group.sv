// ============================================================================
// free_group.sv
// Way group and occupancy models with free data
// ============================================================================

// Only the macro enable register is kept, because it marks the group busy.
// Rows, compares and occupancy bits take any value in any cycle.
module hts_way_group
  import hts_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      awake,
  input  logic                      issue_ce,
  input  logic                      issue_we,
  input  logic [SET_W-1:0]          issue_addr,
  input  logic                      write_merge,
  input  logic                      write_deferred,
  input  logic [ENTRY_W-1:0]        deferred_word,
  output logic                      access_pending,
  input  logic                      capture,
  input  logic [TAG_W-1:0]          lookup_tag,
  output logic [ROW_W-1:0]          row,
  output logic [WAYS_PER_GROUP-1:0] way_valid,
  output logic [WAYS_PER_GROUP-1:0] way_error,
  output logic [WAYS_PER_GROUP-1:0] way_tag_equal,
  input  logic [WAYS_PER_GROUP-1:0] way_allocate,
  input  logic [WAYS_PER_GROUP-1:0] way_clear,
  input  logic [WAYS_PER_GROUP-1:0] way_update,
  input  logic [ENTRY_W-1:0]        allocate_word,
  input  logic [PRESENCE_W-1:0]     agent_bit,
  input  logic                      op_shared,
  input  logic                      op_unique,
  input  logic                      op_evict,
  input  logic                      mbist_enable,
  input  logic                      mbist_write,
  input  logic                      mbist_read,
  input  logic [7:0]                mbist_addr,
  input  logic                      mbist_data,
  output logic                      mbist_error
);

  (* anyseq *) logic [ROW_W-1:0]          free_row;
  (* anyseq *) logic [WAYS_PER_GROUP-1:0] free_valid;
  (* anyseq *) logic [WAYS_PER_GROUP-1:0] free_error;
  (* anyseq *) logic [WAYS_PER_GROUP-1:0] free_equal;
  (* anyseq *) logic                      free_mbist_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_pending <= 1'b0;
    end else begin
      access_pending <= issue_ce;
    end
  end

  assign row           = free_row;
  assign way_valid     = free_valid;
  assign way_error     = free_error;
  assign way_tag_equal = free_equal;
  assign mbist_error   = free_mbist_error;

endmodule

module hts_occupancy
  import hts_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [SET_W-1:0]  read_set,
  output logic [GROUPS-1:0] read_value,
  input  logic              write_valid,
  input  logic [SET_W-1:0]  write_set,
  input  logic [GROUPS-1:0] write_value
);

  (* anyseq *) logic [GROUPS-1:0] free_value;

  assign read_value = free_value;

endmodule

// Any single candidate, or none
module hts_victim_select
  import hts_pkg::*;
(
  input  logic [WAYS-1:0]                 candidate,
  input  logic [WAYS-1:0][PRESENCE_W-1:0] presence,
  output logic [WAYS-1:0]                 victim
);

  (* anyseq *) logic [WAYS-1:0] free_victim;

  assign victim = free_victim;

endmodule
