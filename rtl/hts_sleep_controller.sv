// ============================================================================
// hts_sleep_controller.sv
// Idle-interval sleep and four-cycle wake per group
// ============================================================================

module hts_sleep_controller
  import hts_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,

  // Configuration and modes
  input  logic              sleep_enable,
  input  logic [3:0]        interval_exp,
  input  logic              init_active,
  input  logic              mbist_active,

  // Group activity
  input  logic [GROUPS-1:0] wake,
  input  logic [GROUPS-1:0] touch,
  input  logic [GROUPS-1:0] busy,

  // Sleep state
  output logic [GROUPS-1:0] accessible,
  output logic [GROUPS-1:0] macro_awake
);

  logic [15:0]             interval_count;
  logic [15:0]             interval_mask;
  logic [3:0]              exponent;
  logic                    interval_end;
  logic                    hold_awake;
  logic [GROUPS-1:0]       accessed;
  logic [GROUPS-1:0][1:0]  wake_count;
  logic [GROUPS-1:0]       asleep;
  logic [GROUPS-1:0]       wake_start;
  logic [GROUPS-1:0]       sleep_start;

  assign hold_awake = init_active | mbist_active;

  // Interval timer of 2^N cycles, N at least 4
  assign exponent      = (interval_exp < 4'd4) ? 4'd4 : interval_exp;
  assign interval_mask = 16'hFFFF >> (5'd16 - {1'b0, exponent});
  assign interval_end  = &(interval_count | ~interval_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      interval_count <= '0;
    end else if (hold_awake || interval_end) begin
      interval_count <= '0;
    end else begin
      interval_count <= interval_count + 16'd1;
    end
  end

  // Wake and sleep decisions
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      asleep[g]      = ~accessible[g] & (wake_count[g] == 2'd0);
      wake_start[g]  = asleep[g] & wake[g];
      sleep_start[g] = accessible[g] & interval_end & sleep_enable
                     & ~accessed[g] & ~busy[g];
    end
  end

  // Group state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accessible <= '1;
      wake_count <= '0;
      accessed   <= '0;
    end else if (hold_awake) begin
      accessible <= '1;
      wake_count <= '0;
      accessed   <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (wake_start[g]) begin
          wake_count[g] <= 2'(WAKE_CYCLES - 1);
        end else if (wake_count[g] != 2'd0) begin
          wake_count[g] <= wake_count[g] - 2'd1;
        end

        if (wake_count[g] == 2'd1) begin
          accessible[g] <= 1'b1;
        end else if (sleep_start[g]) begin
          accessible[g] <= 1'b0;
        end

        if (interval_end) begin
          accessed[g] <= 1'b0;
        end else if (touch[g]) begin
          accessed[g] <= 1'b1;
        end
      end
    end
  end

  assign macro_awake = ~asleep;

endmodule
