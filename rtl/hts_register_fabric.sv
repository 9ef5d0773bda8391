// ============================================================================
// hts_register_fabric.sv
// AHB-Lite slave and configuration masters, fabric clock
// ============================================================================

module hts_register_fabric
  import hts_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst_n_pin,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  // Register fields end at bit 19
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Handshake to the core domain; the command is held while the request is up
  output logic        request,
  output logic        command_forward,
  output logic        command_write,
  output logic [3:0]  command_index,
  output logic [15:0] command_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  typedef enum logic [1:0] {
    BUS_READY,
    BUS_ERROR,
    BUS_CORE,
    BUS_WAIT
  } bus_state_e;

  typedef enum logic [1:0] {
    CHANNEL_IDLE,
    CHANNEL_REQUEST,
    CHANNEL_RELEASE
  } channel_state_e;

  localparam logic [3:0] INDEX_ID           = REG_ID[5:2];
  localparam logic [3:0] INDEX_SLEEP_CTRL   = REG_SLEEP_CTRL[5:2];
  localparam logic [3:0] INDEX_PREDICT_CTRL = REG_PREDICT_CTRL[5:2];
  localparam logic [3:0] INDEX_STATUS       = REG_STATUS[5:2];
  localparam logic [3:0] INDEX_SLEEP_STATE  = REG_SLEEP_STATE[5:2];

  // Configuration masters
  logic           sleep_enable;
  logic [3:0]     interval_exp;
  logic           predict_enable;
  logic [1:0]     threshold;
  logic [3:0]     window_exp;
  logic [3:0]     idle_exp;

  logic           sleep_enable_next;
  logic [3:0]     interval_exp_next;
  logic           predict_enable_next;
  logic [1:0]     threshold_next;
  logic [3:0]     window_exp_next;
  logic [3:0]     idle_exp_next;
  logic [31:0]    sleep_ctrl_image;
  logic [31:0]    predict_ctrl_image;
  logic           reset_held;
  logic           restore;
  logic           write_enable;

  // Bus
  bus_state_e     bus_state;
  logic           hreadyout_q;
  logic           hresp_q;
  logic           transfer;
  logic [3:0]     index;
  logic           mapped;
  logic           is_core;
  logic           read_only;
  logic           bad_access;
  logic           decode;
  logic           write_pending;
  logic [3:0]     phase_index;
  logic           phase_write;
  logic           commit_sleep;
  logic           commit_predict;
  logic [31:0]    local_read;

  // Channel
  channel_state_e channel_state;
  logic           acknowledge_sync;
  logic           core_alive;
  logic           core_alive_q;
  logic           core_reset_ended;
  logic           forward_pending;
  logic           start_forward;
  logic           start_access;
  logic           access_owned;
  logic           access_done;
  logic           access_abort;

  hts_sync_bit u_acknowledge_sync (
    .clk      (clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_sync)
  );

  // Core reset seen from the fabric side, for the error response and forwarding
  hts_sync_bit u_core_reset_sync (
    .clk      (clk),
    .async_in (core_rst_n_pin),
    .sync_out (core_alive)
  );

  // ---------------------------------------------------------------------------
  // Address phase decode
  // ---------------------------------------------------------------------------

  // NONSEQ and SEQ are handled alike, so HTRANS[0] is not used
  assign transfer  = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign index     = ahb_haddr[5:2];
  assign mapped    = (ahb_haddr[11:6] == 6'd0) & (ahb_haddr[1:0] == 2'd0) & (index <= REG_SLEEP_STATE[5:2]);
  assign is_core   = index >= INDEX_STATUS;
  assign read_only = (index == INDEX_ID) | (index == INDEX_STATUS) | (index == INDEX_SLEEP_STATE);

  // Writes to read-only registers, other sizes and unmapped offsets get ERROR,
  // and so does a core register while the core domain is in reset
  assign bad_access = ~mapped
                    | (ahb_hsize != 3'b010)
                    | (ahb_hwrite & read_only)
                    | (is_core & ~core_alive);

  // ---------------------------------------------------------------------------
  // Configuration registers, written at the end of a zero-wait data phase
  // ---------------------------------------------------------------------------

  // The reset values are loaded at the first edge of the AHB reset, and at
  // every edge of it while the core domain is in reset too. At the other edges
  // of the reset a write is kept, and it is forwarded when the reset ends.
  // Nothing marks the first edge after power-up, so the core reset must
  // overlap the AHB reset there. A write that ends at an edge is stored at
  // that edge, restore or not. One whose address phase is taken while both
  // resets are asserted waits a cycle in BUS_WAIT and is stored only if one
  // of the resets has ended by then; else it gets ERROR.
  assign restore        = ~rst_n & (~reset_held | ~core_alive);
  assign write_enable   = write_pending | ((bus_state == BUS_WAIT) & ~decode & (rst_n | core_alive));
  assign commit_sleep   = write_enable & (phase_index == INDEX_SLEEP_CTRL);
  assign commit_predict = write_enable & (phase_index == INDEX_PREDICT_CTRL);

  always_comb begin
    sleep_enable_next   = sleep_enable;
    interval_exp_next   = interval_exp;
    predict_enable_next = predict_enable;
    threshold_next      = threshold;
    window_exp_next     = window_exp;
    idle_exp_next       = idle_exp;
    if (restore) begin
      sleep_enable_next   = 1'b1;
      interval_exp_next   = 4'd10;
      predict_enable_next = 1'b1;
      threshold_next      = 2'd1;
      window_exp_next     = 4'd8;
      idle_exp_next       = 4'd8;
    end
    if (commit_sleep) begin
      sleep_enable_next = ahb_hwdata[0];
      interval_exp_next = (ahb_hwdata[11:8] < 4'd4) ? 4'd4 : ahb_hwdata[11:8];
    end
    if (commit_predict) begin
      predict_enable_next = ahb_hwdata[0];
      threshold_next      = (ahb_hwdata[5:4] == 2'd0) ? 2'd1 : ahb_hwdata[5:4];
      if (ahb_hwdata[11:8] < 4'd5) begin
        window_exp_next = 4'd5;
      end else if (ahb_hwdata[11:8] > 4'd12) begin
        window_exp_next = 4'd12;
      end else begin
        window_exp_next = ahb_hwdata[11:8];
      end
      idle_exp_next = (ahb_hwdata[19:16] < 4'd4) ? 4'd4 : ahb_hwdata[19:16];
    end
  end

  always_ff @(posedge clk) begin
    reset_held     <= ~rst_n;
    sleep_enable   <= sleep_enable_next;
    interval_exp   <= interval_exp_next;
    predict_enable <= predict_enable_next;
    threshold      <= threshold_next;
    window_exp     <= window_exp_next;
    idle_exp       <= idle_exp_next;
  end

  // Register images; a read right behind a write sees the written value, and a
  // read in reset the value that the reset will leave
  assign sleep_ctrl_image   = {20'd0, interval_exp_next, 7'd0, sleep_enable_next};
  assign predict_ctrl_image = {12'd0, idle_exp_next, 4'd0, window_exp_next, 2'd0, threshold_next, 3'd0, predict_enable_next};

  always_comb begin
    case (index)
      INDEX_ID:           local_read = ID_VALUE;
      INDEX_SLEEP_CTRL:   local_read = sleep_ctrl_image;
      INDEX_PREDICT_CTRL: local_read = predict_ctrl_image;
      default:            local_read = 32'd0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Bus response
  // ---------------------------------------------------------------------------

  assign access_done  = (bus_state == BUS_CORE) & access_owned & (channel_state == CHANNEL_REQUEST) & acknowledge_sync;
  assign access_abort = (bus_state == BUS_CORE) & ~core_alive & ~access_done;

  // HREADYOUT is low only in a data phase of this slave, in reset too. With no
  // such data phase, as in a reset of the whole bus, it stays high.
  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;

  // In reset a transfer is decoded in every state. The bus takes one while
  // this slave holds a data phase only if that phase was abandoned by a reset
  // of the whole bus.
  assign decode = (bus_state == BUS_READY) | (~rst_n & transfer);

  // Address phase, taken in reset too. Only write_pending and BUS_CORE make
  // use of it, so it needs no reset.
  always_ff @(posedge clk) begin
    if (transfer) begin
      phase_index <= index;
      phase_write <= ahb_hwrite;
    end
  end

  // A core-domain access that the AHB reset meets before the core domain has
  // answered gets ERROR, and so does a configuration write held in BUS_WAIT
  // while both resets are still asserted.
  always_ff @(posedge clk) begin
    write_pending <= 1'b0;
    if (decode) begin
      bus_state   <= BUS_READY;
      hreadyout_q <= 1'b1;
      hresp_q     <= 1'b0;
      if (transfer) begin
        if (bad_access) begin
          bus_state   <= BUS_ERROR;
          hreadyout_q <= 1'b0;
          hresp_q     <= 1'b1;
          ahb_hrdata  <= '0;
        end else if (is_core) begin
          bus_state   <= BUS_CORE;
          hreadyout_q <= 1'b0;
          ahb_hrdata  <= '0;
        end else if (ahb_hwrite && !rst_n && !core_alive) begin
          bus_state   <= BUS_WAIT;
          hreadyout_q <= 1'b0;
          ahb_hrdata  <= '0;
        end else if (ahb_hwrite) begin
          write_pending <= 1'b1;
        end else begin
          ahb_hrdata <= local_read;
        end
      end else if (!rst_n) begin
        ahb_hrdata <= '0;
      end
    end else begin
      case (bus_state)
        BUS_ERROR: begin
          bus_state   <= BUS_READY;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b1;
        end
        BUS_CORE: begin
          if (access_done) begin
            bus_state   <= BUS_READY;
            hreadyout_q <= 1'b1;
            if (!phase_write) begin
              ahb_hrdata <= read_data;
            end
          end else if (access_abort || !rst_n) begin
            bus_state <= BUS_ERROR;
            hresp_q   <= 1'b1;
          end
        end
        BUS_WAIT: begin
          if (rst_n || core_alive) begin
            bus_state   <= BUS_READY;
            hreadyout_q <= 1'b1;
          end else begin
            bus_state <= BUS_ERROR;
            hresp_q   <= 1'b1;
          end
        end
        default: begin
          bus_state   <= BUS_READY;
          hreadyout_q <= 1'b1;
          hresp_q     <= 1'b0;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Four-phase handshake; configuration forwarding goes ahead of core accesses
  // ---------------------------------------------------------------------------

  assign core_reset_ended = core_alive & ~core_alive_q;
  assign start_forward    = (channel_state == CHANNEL_IDLE) & ~acknowledge_sync & (forward_pending | core_reset_ended);
  assign start_access     = (channel_state == CHANNEL_IDLE) & ~acknowledge_sync & ~forward_pending & ~core_reset_ended
                          & (bus_state == BUS_CORE) & ~access_owned & core_alive;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_state   <= CHANNEL_IDLE;
      request         <= 1'b0;
      core_alive_q    <= 1'b0;
      forward_pending <= 1'b1;
      access_owned    <= 1'b0;
    end else begin
      core_alive_q    <= core_alive;
      // The forwarded images already hold a write that commits at the same edge
      forward_pending <= (forward_pending | core_reset_ended | commit_sleep | commit_predict) & ~start_forward;
      case (channel_state)
        CHANNEL_IDLE: begin
          if (start_forward | start_access) begin
            channel_state <= CHANNEL_REQUEST;
            request       <= 1'b1;
          end
        end
        CHANNEL_REQUEST: begin
          if (acknowledge_sync) begin
            channel_state <= CHANNEL_RELEASE;
            request       <= 1'b0;
          end
        end
        CHANNEL_RELEASE: begin
          if (!acknowledge_sync) begin
            channel_state <= CHANNEL_IDLE;
          end
        end
        default: begin
          channel_state <= CHANNEL_IDLE;
          request       <= 1'b0;
        end
      endcase
      // An access whose bus response ended in ERROR completes unseen
      if (start_access) begin
        access_owned <= 1'b1;
      end else if (access_done | access_abort) begin
        access_owned <= 1'b0;
      end
    end
  end

  // Held command, loaded only when a request starts. Core writes use data bits
  // 5:0 at most, so the upper half of the write data does not cross.
  always_ff @(posedge clk) begin
    if (start_forward) begin
      command_forward <= 1'b1;
      command_write   <= 1'b1;
      command_index   <= '0;
      command_data    <= {idle_exp_next, window_exp_next, threshold_next, predict_enable_next, interval_exp_next, sleep_enable_next};
    end else if (start_access) begin
      command_forward <= 1'b0;
      command_write   <= phase_write;
      command_index   <= phase_index;
      command_data    <= ahb_hwdata[15:0];
    end
  end

endmodule
