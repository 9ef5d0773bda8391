// ============================================================================
// hts_occupancy.sv
// Occupancy bit per set and way group
// ============================================================================

module hts_occupancy
  import hts_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,

  // Entry-stage read
  input  logic [SET_W-1:0]  read_set,
  output logic [GROUPS-1:0] read_value,

  // Merge-stage write
  input  logic              write_valid,
  input  logic [SET_W-1:0]  write_set,
  input  logic [GROUPS-1:0] write_value
);

  logic [SETS-1:0][GROUPS-1:0] occupied;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      for (int s = 0; s < SETS; s++) begin
        if (clear) begin
          occupied[s] <= '0;
        end else if (write_valid && write_set == SET_W'(s)) begin
          occupied[s] <= write_value;
        end
      end
    end
  end

  assign read_value = occupied[read_set];

endmodule
