// ============================================================================
// hts_wake_predictor.sv
// Per-agent group hit levels and early wake requests
// ============================================================================

module hts_wake_predictor
  import hts_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Configuration
  input  logic                                predict_enable,
  input  logic [1:0]                          threshold,
  input  logic [3:0]                          window_exp,
  input  logic [3:0]                          idle_exp,

  // Accepted lookups
  input  logic [PORTS-1:0]                    lookup_accepted,
  input  logic [PORTS-1:0][AGENT_W-1:0]       lookup_agent,
  input  logic [PORTS-1:0][5:0]               lookup_region,

  // Bank results by lane, lane l = slice l[1:0], bank l[2]
  input  logic [LANES-1:0]                    result_valid,
  input  logic [LANES-1:0]                    result_hit,
  input  logic [LANES-1:0][AGENT_W-1:0]       result_agent,
  input  logic [LANES-1:0][1:0]               result_group,

  // Wake requests, bit 8s+4b+g for group g of bank b of slice s
  output logic [LANES*GROUPS-1:0]             wake_request,
  output logic                                init_done,

  // MBIST
  input  logic                                mbist_active,
  input  logic                                mbist_enable,
  input  logic                                mbist_write,
  input  logic                                mbist_read,
  input  logic [7:0]                          mbist_addr,
  input  logic                                mbist_data,
  output logic                                mbist_error
);

  localparam int MACROS      = 2;
  localparam int MACRO_AGENTS = AGENTS / MACROS;
  localparam int WAY_GROUPS  = LANES * GROUPS;
  localparam int ROW_BITS    = 2 * WAY_GROUPS;
  localparam int IDLE_W      = 16;
  localparam int WINDOW_W    = 13;
  localparam int HIT_W       = 9;

  // Derived configuration
  logic [IDLE_W-1:0]                        idle_mask;
  logic [WINDOW_W-1:0]                      window_mask;
  logic [2:0]                               level_shift;
  logic [HIT_W-1:0]                         level_high_mask;

  // Traffic start
  logic [AGENTS-1:0]                        present;
  logic [AGENTS-1:0][5:0]                   present_region;
  logic [AGENTS-1:0]                        agent_idle;
  logic [AGENTS-1:0]                        traffic_start;
  logic [AGENTS-1:0][IDLE_W-1:0]            idle_count;
  logic [AGENTS-1:0][5:0]                   region;
  logic [AGENTS-1:0]                        start_q;

  // Training
  logic [LANES-1:0]                         result_valid_q;
  logic [LANES-1:0]                         result_hit_q;
  logic [LANES-1:0][AGENT_W-1:0]            result_agent_q;
  logic [LANES-1:0][1:0]                    result_group_q;
  logic [AGENTS-1:0][3:0]                   window_step;
  logic [AGENTS-1:0][WINDOW_W-1:0]          window_sum;
  logic [AGENTS-1:0][WINDOW_W-1:0]          window_count;
  logic [AGENTS-1:0]                        window_end;
  logic [AGENTS-1:0][WAY_GROUPS-1:0]        hit_increment;
  logic [LANES-1:0][HIT_W-1:0]              lane_count;
  logic [LANES-1:0][HIT_W-1:0]              lane_count_next;
  logic [AGENTS-1:0][WAY_GROUPS-1:0][HIT_W-1:0] hit_count;
  logic [AGENTS-1:0]                        window_end_q;
  logic [MACROS-1:0]                        write_any;
  logic [MACROS-1:0][1:0]                   write_agent;
  logic [MACROS-1:0][WAY_GROUPS-1:0][HIT_W-1:0] write_counts;
  logic [MACROS-1:0][ROW_BITS-1:0]          write_levels;

  // Macro requests
  logic [MACROS-1:0]                        read_valid;
  logic [MACROS-1:0][7:0]                   read_addr;
  logic [MACROS-1:0]                        write_valid;
  logic [MACROS-1:0][7:0]                   write_addr;
  logic [MACROS-1:0][ROW_BITS-1:0]          write_data;
  logic [MACROS-1:0]                        read_pending;
  logic                                     init_active;
  logic [7:0]                               init_addr;
  logic                                     accepting;

  // Macro pins
  logic [MACROS-1:0]                        macro_ce;
  logic [MACROS-1:0]                        macro_we;
  logic [MACROS-1:0][7:0]                   macro_addr;
  logic [MACROS-1:0][ROW_BITS-1:0]          macro_wdata;
  logic [MACROS-1:0][ROW_BITS-1:0]          macro_rdata;
  logic [MACROS-1:0]                        macro_error;
  logic [WAY_GROUPS-1:0]                    wake_next;

  // Configuration masks, quasi-static
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_mask       <= '1 << 8;
      window_mask     <= '1 << 8;
      level_shift     <= 3'd3;
      level_high_mask <= '1 << 5;
    end else begin
      idle_mask       <= '1 << idle_exp;
      window_mask     <= '1 << window_exp;
      level_shift     <= 3'(window_exp - 4'd5);
      level_high_mask <= '1 << (window_exp - 4'd3);
    end
  end

  assign accepting = predict_enable & ~mbist_active & ~init_active;

  // ---------------------------------------------------------------------------
  // Traffic start: first lookup after an idle interval, or a new region
  // ---------------------------------------------------------------------------

  // The lowest port carrying the agent stands for it in this cycle
  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      present[a]        = 1'b0;
      present_region[a] = '0;
      for (int p = PORTS - 1; p >= 0; p--) begin
        if (lookup_accepted[p] & (lookup_agent[p] == AGENT_W'(a))) begin
          present[a]        = 1'b1;
          present_region[a] = lookup_region[p];
        end
      end
      agent_idle[a]    = |(idle_count[a] & idle_mask);
      traffic_start[a] = present[a] & (agent_idle[a] | (present_region[a] != region[a]));
    end
  end

  // Idle counters start saturated, so an agent's first lookup is a start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= {AGENTS{IDLE_W'(1) << (IDLE_W - 1)}};
      region     <= '0;
      start_q    <= '0;
    end else begin
      for (int a = 0; a < AGENTS; a++) begin
        if (present[a]) begin
          idle_count[a] <= '0;
          region[a]     <= present_region[a];
        end else if (!idle_count[a][IDLE_W-1]) begin
          idle_count[a] <= idle_count[a] + IDLE_W'(1);
        end
      end
      start_q <= traffic_start & {AGENTS{accepting}};
    end
  end

  // One row read per macro and cycle; a second start in the same cycle is dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_addr  <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        read_valid[m] <= 1'b0;
        for (int k = MACRO_AGENTS - 1; k >= 0; k--) begin
          if (start_q[MACRO_AGENTS*m+k]) begin
            read_valid[m] <= 1'b1;
            read_addr[m]  <= {2'(k), region[MACRO_AGENTS*m+k]};
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Training: hits per agent and group over a window of 2^W lookups
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_q <= '0;
      result_hit_q   <= '0;
      result_agent_q <= '0;
      result_group_q <= '0;
    end else begin
      result_valid_q <= result_valid;
      result_hit_q   <= result_hit & result_valid;
      result_agent_q <= result_agent;
      result_group_q <= result_group;
    end
  end

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      window_step[a] = '0;
      for (int l = 0; l < LANES; l++) begin
        window_step[a] = window_step[a] + 4'(result_valid_q[l] & (result_agent_q[l] == AGENT_W'(a)));
      end
      window_sum[a] = window_count[a] + WINDOW_W'(window_step[a]);
      window_end[a] = |(window_sum[a] & window_mask);
    end
  end

  // Group 8s+4b+g is served by lane 4b+s only, so each lane owns 32 counters
  // (agent and group) and one saturating incrementer serves them all
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      for (int b = 0; b < BANKS_PER_SLICE; b++) begin
        lane_count[4*b+s]      = hit_count[result_agent_q[4*b+s]][8*s+4*b+int'(result_group_q[4*b+s])];
        lane_count_next[4*b+s] = lane_count[4*b+s] + HIT_W'(~&lane_count[4*b+s]);
      end
    end
  end

  always_comb begin
    for (int a = 0; a < AGENTS; a++) begin
      for (int s = 0; s < SLICES; s++) begin
        for (int b = 0; b < BANKS_PER_SLICE; b++) begin
          for (int g = 0; g < GROUPS; g++) begin
            hit_increment[a][8*s+4*b+g] = result_hit_q[4*b+s]
                                        & (result_agent_q[4*b+s] == AGENT_W'(a))
                                        & (result_group_q[4*b+s] == 2'(g));
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= '0;
      window_end_q <= '0;
      hit_count    <= '0;
    end else begin
      for (int a = 0; a < AGENTS; a++) begin
        window_count[a] <= window_end[a] ? '0 : window_sum[a];
        for (int s = 0; s < SLICES; s++) begin
          for (int b = 0; b < BANKS_PER_SLICE; b++) begin
            for (int g = 0; g < GROUPS; g++) begin
              if (window_end_q[a]) begin
                hit_count[a][8*s+4*b+g] <= '0;
              end else if (hit_increment[a][8*s+4*b+g]) begin
                hit_count[a][8*s+4*b+g] <= lane_count_next[4*b+s];
              end
            end
          end
        end
      end
      window_end_q <= window_end;
    end
  end

  // Row write of the levels, count >> (W-5) held at 3
  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      write_any[m]   = 1'b0;
      write_agent[m] = '0;
      for (int k = MACRO_AGENTS - 1; k >= 0; k--) begin
        if (window_end_q[MACRO_AGENTS*m+k]) begin
          write_any[m]   = 1'b1;
          write_agent[m] = 2'(k);
        end
      end
      write_counts[m] = hit_count[MACRO_AGENTS*m+int'(write_agent[m])];
      for (int i = 0; i < WAY_GROUPS; i++) begin
        if (|(write_counts[m][i] & level_high_mask)) begin
          write_levels[m][2*i+:2] = 2'b11;
        end else begin
          write_levels[m][2*i]   = write_counts[m][i][{1'b0, level_shift}];
          write_levels[m][2*i+1] = write_counts[m][i][{1'b0, level_shift} + 4'd1];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= '0;
      write_addr  <= '0;
      write_data  <= '0;
    end else begin
      for (int m = 0; m < MACROS; m++) begin
        write_valid[m] <= write_any[m] & accepting;
        if (write_any[m]) begin
          write_addr[m] <= {write_agent[m], region[MACRO_AGENTS*m+int'(write_agent[m])]};
          write_data[m] <= write_levels[m];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros: rows cleared after reset, then one access per cycle, read first
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_addr   <= '0;
    end else if (init_active) begin
      init_addr <= init_addr + 8'd1;
      if (init_addr == 8'd255) begin
        init_active <= 1'b0;
      end
    end
  end

  assign init_done = ~init_active;

  always_comb begin
    for (int m = 0; m < MACROS; m++) begin
      macro_we[m]    = init_active | (write_valid[m] & ~read_valid[m]);
      macro_ce[m]    = macro_we[m] | read_valid[m];
      macro_addr[m]  = init_active ? init_addr : (read_valid[m] ? read_addr[m] : write_addr[m]);
      macro_wdata[m] = write_data[m] & {ROW_BITS{~init_active}};
    end
  end

  // The predictor macros have no sleep pin, so the sleep request is left open
  /* verilator lint_off PINCONNECTEMPTY */
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    hts_sram #(
      .WIDTH (ROW_BITS)
    ) u_sram (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .awake         (predict_enable | init_active),
      .sleep_request (),
      .ce            (macro_ce[m]),
      .we            (macro_we[m]),
      .addr          (macro_addr[m]),
      .wdata         (macro_wdata[m]),
      .rdata         (macro_rdata[m]),
      .mbist_enable  (mbist_enable),
      .mbist_write   (mbist_write),
      .mbist_read    (mbist_read),
      .mbist_addr    (mbist_addr),
      .mbist_data    (mbist_data),
      .mbist_error   (macro_error[m])
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // Wake every group whose level reaches the threshold
  always_comb begin
    wake_next = '0;
    for (int m = 0; m < MACROS; m++) begin
      for (int i = 0; i < WAY_GROUPS; i++) begin
        wake_next[i] = wake_next[i] | (read_pending[m] & (macro_rdata[m][2*i+:2] >= threshold));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      wake_request <= '0;
      mbist_error  <= 1'b0;
    end else begin
      read_pending <= read_valid;
      wake_request <= wake_next & {WAY_GROUPS{predict_enable & ~mbist_active}};
      mbist_error  <= |macro_error;
    end
  end

endmodule
