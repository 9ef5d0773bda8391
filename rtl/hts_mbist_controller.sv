// ============================================================================
// hts_mbist_controller.sv
// March test sequencer for all macros
// ============================================================================

module hts_mbist_controller #(
  parameter int ERROR_INPUTS = 5
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Test request and readiness
  input  logic                    mbist_mode,
  input  logic                    ready_to_test,
  output logic                    lookup_block,

  // Collar controls, broadcast to every macro
  output logic                    mbist_active,
  output logic                    mbist_enable,
  output logic                    mbist_write,
  output logic                    mbist_read,
  output logic [7:0]              mbist_addr,
  output logic                    mbist_data,
  input  logic [ERROR_INPUTS-1:0] mbist_error,

  // Result
  output logic                    mbist_done,
  output logic                    mbist_fail
);

  typedef enum logic [2:0] {
    TEST_IDLE,
    TEST_DRAIN,
    TEST_SETTLE,
    TEST_MARCH,
    TEST_FLUSH,
    TEST_DONE
  } state_e;

  // Collar compares one cycle after the read and the slices register the
  // result once more; eight cycles cover that and the error register here.
  localparam logic [2:0] SETTLE_LAST = 3'd7;
  localparam logic [2:0] FLUSH_LAST  = 3'd7;

  logic       mode_q;
  state_e     state;
  state_e     state_next;
  logic [1:0] element;
  logic [1:0] element_next;
  logic       phase;
  logic       phase_next;
  logic [7:0] address_next;
  logic [2:0] wait_count;
  logic [2:0] wait_next;
  logic       address_last;
  logic       address_step;
  logic       error_q;
  logic       marching_next;

  // Test mode input, static but registered on entry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
    end else begin
      mode_q <= mbist_mode;
    end
  end

  // March sequence: up(w0); up(r0,w1); down(r1,w0); up(r0)
  assign address_last = (element == 2'd2) ? (mbist_addr == 8'd0) : (mbist_addr == 8'd255);
  assign address_step = (element == 2'd0) | (element == 2'd3) | phase;

  always_comb begin
    state_next   = state;
    element_next = element;
    phase_next   = phase;
    address_next = mbist_addr;
    wait_next    = wait_count;
    case (state)
      TEST_IDLE: begin
        if (mode_q) begin
          state_next = TEST_DRAIN;
        end
      end
      TEST_DRAIN: begin
        if (ready_to_test) begin
          state_next = TEST_SETTLE;
          wait_next  = '0;
        end
      end
      TEST_SETTLE: begin
        wait_next = wait_count + 3'd1;
        if (wait_count == SETTLE_LAST) begin
          state_next   = TEST_MARCH;
          element_next = 2'd0;
          phase_next   = 1'b0;
          address_next = 8'd0;
        end
      end
      TEST_MARCH: begin
        if ((element == 2'd1) | (element == 2'd2)) begin
          phase_next = ~phase;
        end
        if (address_step) begin
          if (address_last) begin
            element_next = element + 2'd1;
            address_next = (element == 2'd1) ? 8'd255 : 8'd0;
            if (element == 2'd3) begin
              state_next = TEST_FLUSH;
              wait_next  = '0;
            end
          end else if (element == 2'd2) begin
            address_next = mbist_addr - 8'd1;
          end else begin
            address_next = mbist_addr + 8'd1;
          end
        end
      end
      TEST_FLUSH: begin
        wait_next = wait_count + 3'd1;
        if (wait_count == FLUSH_LAST) begin
          state_next = TEST_DONE;
        end
      end
      TEST_DONE: begin
        state_next = TEST_DONE;
      end
      default: begin
        state_next = TEST_IDLE;
      end
    endcase
    if (!mode_q) begin
      state_next = TEST_IDLE;
    end
  end

  assign marching_next = state_next == TEST_MARCH;

  // Sequencer registers; collar controls are registered from the next state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= TEST_IDLE;
      element      <= 2'd0;
      phase        <= 1'b0;
      wait_count   <= 3'd0;
      mbist_addr   <= 8'd0;
      mbist_active <= 1'b0;
      mbist_enable <= 1'b0;
      mbist_write  <= 1'b0;
      mbist_read   <= 1'b0;
      mbist_data   <= 1'b0;
      mbist_done   <= 1'b0;
    end else begin
      state        <= state_next;
      element      <= element_next;
      phase        <= phase_next;
      wait_count   <= wait_next;
      mbist_addr   <= address_next;
      mbist_active <= (state_next != TEST_IDLE) & (state_next != TEST_DRAIN);
      mbist_enable <= marching_next;
      mbist_write  <= marching_next & ((element_next == 2'd0) | (((element_next == 2'd1) | (element_next == 2'd2)) & phase_next));
      mbist_read   <= marching_next & ((element_next == 2'd3) | (((element_next == 2'd1) | (element_next == 2'd2)) & ~phase_next));
      mbist_data   <= marching_next & (((element_next == 2'd1) & phase_next) | ((element_next == 2'd2) & ~phase_next));
      mbist_done   <= state_next == TEST_DONE;
    end
  end

  // Failure, sticky until the mode falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_q    <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      error_q <= |mbist_error;
      if (!mode_q) begin
        mbist_fail <= 1'b0;
      end else if (error_q & ((state == TEST_MARCH) | (state == TEST_FLUSH))) begin
        mbist_fail <= 1'b1;
      end
    end
  end

  assign lookup_block = mode_q | mbist_active;

endmodule
