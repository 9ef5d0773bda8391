// ============================================================================
// hts_register_core.sv
// Core-domain registers, counters and handshake receiver
// ============================================================================

module hts_register_core
  import hts_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // Handshake from the fabric domain
  input  logic                       request,
  input  logic                       command_forward,
  input  logic                       command_write,
  input  logic [3:0]                 command_index,
  input  logic [15:0]                command_data,
  output logic                       acknowledge,
  output logic [31:0]                read_data,

  // Configuration
  output logic                       sleep_enable,
  output logic [3:0]                 sleep_interval_exp,
  output logic                       predict_enable,
  output logic [1:0]                 predict_threshold,
  output logic [3:0]                 window_exp,
  output logic [3:0]                 idle_exp,

  // Status
  input  logic                       init_done,
  input  logic                       mbist_done,
  input  logic                       mbist_fail,
  input  logic [CHANNELS-1:0]        invalidate_active,
  input  logic [LANES*GROUPS-1:0]    group_awake,

  // Events, one-cycle pulses
  input  logic [PORTS-1:0]           lookup_accepted,
  input  logic [LANES-1:0]           eviction,
  input  logic [LANES-1:0]           parity_error,
  input  logic [LANES-1:0]           reserved_opcode,
  input  logic [CHANNELS-1:0]        credit_overflow,
  input  logic [LANES*GROUPS-1:0]    wake_request
);

  localparam logic [3:0] INDEX_STATUS        = REG_STATUS[5:2];
  localparam logic [3:0] INDEX_PARITY_ERRORS = REG_PARITY_ERRORS[5:2];
  localparam logic [3:0] INDEX_EVICTIONS     = REG_EVICTIONS[5:2];
  localparam logic [3:0] INDEX_LOOKUPS       = REG_LOOKUPS[5:2];
  localparam logic [3:0] INDEX_WAKES         = REG_WAKES[5:2];
  localparam logic [3:0] INDEX_ERRORS        = REG_ERRORS[5:2];
  localparam logic [3:0] INDEX_SLEEP_STATE   = REG_SLEEP_STATE[5:2];

  logic                       request_sync;
  logic                       take;
  logic                       register_write;

  logic [PORTS-1:0]           lookup_q;
  logic [LANES-1:0]           eviction_q;
  logic [LANES-1:0]           parity_q;
  logic [LANES*GROUPS-1:0]    wake_q;
  logic [3:0]                 lookup_step;
  logic [3:0]                 eviction_step;
  logic [3:0]                 parity_step;
  logic [5:0]                 wake_step;

  logic [15:0]                parity_count;
  logic [31:0]                eviction_count;
  logic [31:0]                lookup_count;
  logic [31:0]                wake_count;
  logic [5:0]                 errors;
  logic [5:0]                 error_set;
  logic [31:0]                register_read;

  function automatic logic [3:0] count_eight(input logic [7:0] bits);
    count_eight = '0;
    for (int i = 0; i < 8; i++) begin
      count_eight = count_eight + 4'(bits[i]);
    end
  endfunction

  function automatic logic [5:0] count_thirty_two(input logic [31:0] bits);
    count_thirty_two = '0;
    for (int i = 0; i < 32; i++) begin
      count_thirty_two = count_thirty_two + 6'(bits[i]);
    end
  endfunction

  hts_sync_bit u_request_sync (
    .clk      (clk),
    .async_in (request),
    .sync_out (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Handshake receiver: the command is taken on the rising request
  // ---------------------------------------------------------------------------

  assign take           = request_sync & ~acknowledge;
  assign register_write = take & ~command_forward & command_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= request_sync;
    end
  end

  // Configuration, reset to the defaults until the fabric side forwards it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sleep_enable       <= 1'b1;
      sleep_interval_exp <= 4'd10;
      predict_enable     <= 1'b1;
      predict_threshold  <= 2'd1;
      window_exp         <= 4'd8;
      idle_exp           <= 4'd8;
    end else if (take & command_forward) begin
      sleep_enable       <= command_data[0];
      sleep_interval_exp <= command_data[4:1];
      predict_enable     <= command_data[5];
      predict_threshold  <= command_data[7:6];
      window_exp         <= command_data[11:8];
      idle_exp           <= command_data[15:12];
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters: pulses registered, counted, then added
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_q      <= '0;
      eviction_q    <= '0;
      parity_q      <= '0;
      wake_q        <= '0;
      lookup_step   <= '0;
      eviction_step <= '0;
      parity_step   <= '0;
      wake_step     <= '0;
    end else begin
      lookup_q      <= lookup_accepted;
      eviction_q    <= eviction;
      parity_q      <= parity_error;
      wake_q        <= wake_request;
      lookup_step   <= count_eight(lookup_q);
      eviction_step <= count_eight(eviction_q);
      parity_step   <= count_eight(parity_q);
      wake_step     <= count_thirty_two(wake_q);
    end
  end

  hts_event_counter #(
    .WIDTH    (16),
    .STEP_W   (4),
    .SATURATE (1'b1)
  ) u_parity_errors (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (register_write & (command_index == INDEX_PARITY_ERRORS)),
    .step  (parity_step),
    .count (parity_count)
  );

  hts_event_counter #(
    .WIDTH  (32),
    .STEP_W (4)
  ) u_evictions (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (register_write & (command_index == INDEX_EVICTIONS)),
    .step  (eviction_step),
    .count (eviction_count)
  );

  hts_event_counter #(
    .WIDTH  (32),
    .STEP_W (4)
  ) u_lookups (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (register_write & (command_index == INDEX_LOOKUPS)),
    .step  (lookup_step),
    .count (lookup_count)
  );

  hts_event_counter #(
    .WIDTH  (32),
    .STEP_W (6)
  ) u_wakes (
    .clk   (clk),
    .rst_n (rst_n),
    .clear (register_write & (command_index == INDEX_WAKES)),
    .step  (wake_step),
    .count (wake_count)
  );

  // Error flags, write one to clear; a new event wins over the clear
  assign error_set = {|parity_error, |reserved_opcode, credit_overflow};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      errors <= '0;
    end else if (register_write & (command_index == INDEX_ERRORS)) begin
      errors <= (errors & ~command_data[5:0]) | error_set;
    end else begin
      errors <= errors | error_set;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data, held for the fabric side until the next command
  // ---------------------------------------------------------------------------

  always_comb begin
    case (command_index)
      INDEX_STATUS:        register_read = {24'd0, invalidate_active, 1'b0, mbist_fail, mbist_done, init_done};
      INDEX_PARITY_ERRORS: register_read = {16'd0, parity_count};
      INDEX_EVICTIONS:     register_read = eviction_count;
      INDEX_LOOKUPS:       register_read = lookup_count;
      INDEX_WAKES:         register_read = wake_count;
      INDEX_ERRORS:        register_read = {26'd0, errors};
      INDEX_SLEEP_STATE:   register_read = group_awake;
      default:             register_read = 32'd0;
    endcase
  end

  // No reset: a core reset must not move the word while the fabric side samples it
  always_ff @(posedge clk) begin
    if (take) begin
      read_data <= register_read;
    end
  end

endmodule
