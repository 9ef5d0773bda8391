// ============================================================================
// hts_way_group.sv
// One way group: macro, tag compare and row update
// ============================================================================

module hts_way_group
  import hts_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      awake,

  // Issue register load
  input  logic                      issue_ce,
  input  logic                      issue_we,
  input  logic [SET_W-1:0]          issue_addr,
  input  logic                      write_merge,
  input  logic                      write_deferred,
  input  logic [ENTRY_W-1:0]        deferred_word,
  output logic                      access_pending,

  // Compare stage
  input  logic                      capture,
  input  logic [TAG_W-1:0]          lookup_tag,
  output logic [ROW_W-1:0]          row,
  output logic [WAYS_PER_GROUP-1:0] way_valid,
  output logic [WAYS_PER_GROUP-1:0] way_error,
  output logic [WAYS_PER_GROUP-1:0] way_tag_equal,

  // Merge controls
  input  logic [WAYS_PER_GROUP-1:0] way_allocate,
  input  logic [WAYS_PER_GROUP-1:0] way_clear,
  input  logic [WAYS_PER_GROUP-1:0] way_update,
  input  logic [ENTRY_W-1:0]        allocate_word,
  input  logic [PRESENCE_W-1:0]     agent_bit,
  input  logic                      op_shared,
  input  logic                      op_unique,
  input  logic                      op_evict,

  // MBIST collar
  input  logic                      mbist_enable,
  input  logic                      mbist_write,
  input  logic                      mbist_read,
  input  logic [7:0]                mbist_addr,
  input  logic                      mbist_data,
  output logic                      mbist_error
);

  logic                 macro_ce;
  logic                 macro_we;
  logic [SET_W-1:0]     macro_addr;
  logic [ROW_W-1:0]     macro_wdata;
  logic [ROW_W-1:0]     macro_rdata;
  logic [ROW_W-1:0]     new_row;

  // Issue registers beside the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_ce   <= 1'b0;
      macro_we   <= 1'b0;
      macro_addr <= '0;
    end else begin
      macro_ce <= issue_ce;
      macro_we <= issue_we;
      if (issue_ce) begin
        macro_addr <= issue_addr;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_we) begin
      if (write_merge) begin
        macro_wdata <= new_row;
      end else if (write_deferred) begin
        macro_wdata <= {{(ROW_W-ENTRY_W){1'b0}}, deferred_word};
      end else begin
        macro_wdata <= '0;
      end
    end
  end

  assign access_pending = macro_ce;

  // Macro
  hts_sram #(
    .WIDTH (ROW_W)
  ) u_sram (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .awake         (awake),
    // The light-sleep request has no pin on this macro
    /* verilator lint_off PINCONNECTEMPTY */
    .sleep_request (),
    /* verilator lint_on PINCONNECTEMPTY */
    .ce            (macro_ce),
    .we            (macro_we),
    .addr          (macro_addr),
    .wdata         (macro_wdata),
    .rdata         (macro_rdata),
    .mbist_enable  (mbist_enable),
    .mbist_write   (mbist_write),
    .mbist_read    (mbist_read),
    .mbist_addr    (mbist_addr),
    .mbist_data    (mbist_data),
    .mbist_error   (mbist_error)
  );

  // Parity and tag compare, registered with the row
  always_ff @(posedge clk) begin
    if (capture) begin
      row <= macro_rdata;
      for (int w = 0; w < WAYS_PER_GROUP; w++) begin
        way_valid[w]     <= |macro_rdata[ENTRY_W*w+PRESENCE_LSB +: PRESENCE_W];
        way_error[w]     <= ^macro_rdata[ENTRY_W*w +: ENTRY_W];
        way_tag_equal[w] <= macro_rdata[ENTRY_W*w +: TAG_W] == lookup_tag;
      end
    end
  end

  // New row
  logic [WAYS_PER_GROUP-1:0][ENTRY_W-1:0]    old_word;
  logic [WAYS_PER_GROUP-1:0][PRESENCE_W-1:0] updated;
  logic [WAYS_PER_GROUP-1:0]                 updated_parity;

  always_comb begin
    for (int w = 0; w < WAYS_PER_GROUP; w++) begin
      old_word[w] = row[ENTRY_W*w +: ENTRY_W];
      if (op_shared) begin
        updated[w] = old_word[w][PRESENCE_LSB +: PRESENCE_W] | agent_bit;
      end else if (op_unique) begin
        updated[w] = agent_bit;
      end else if (op_evict) begin
        updated[w] = old_word[w][PRESENCE_LSB +: PRESENCE_W] & ~agent_bit;
      end else begin
        updated[w] = '0;
      end
      updated_parity[w] = old_word[w][PARITY_BIT] ^ (^old_word[w][PRESENCE_LSB +: PRESENCE_W])
                        ^ (^updated[w]);

      if (way_allocate[w]) begin
        new_row[ENTRY_W*w +: ENTRY_W] = allocate_word;
      end else if (way_clear[w]) begin
        new_row[ENTRY_W*w +: ENTRY_W] = '0;
      end else if (way_update[w]) begin
        new_row[ENTRY_W*w +: ENTRY_W] = {updated_parity[w], updated[w], old_word[w][TAG_W-1:0]};
      end else begin
        new_row[ENTRY_W*w +: ENTRY_W] = old_word[w];
      end
    end
  end

endmodule
