// ============================================================================
// hts_event_counter.sv
// Event counter with clear, wrapping or saturating
// ============================================================================

module hts_event_counter #(
  parameter int WIDTH    = 32,
  parameter int STEP_W   = 4,
  parameter bit SATURATE = 1'b0
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              clear,
  input  logic [STEP_W-1:0] step,
  output logic [WIDTH-1:0]  count
);

  logic [WIDTH:0] sum;

  assign sum = {1'b0, count} + (WIDTH + 1)'(step);

  // A clear keeps the events of its own cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= WIDTH'(step);
    end else if (SATURATE && sum[WIDTH]) begin
      count <= '1;
    end else begin
      count <= sum[WIDTH-1:0];
    end
  end

endmodule
