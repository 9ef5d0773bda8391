// ============================================================================
// hts_invalidate_receiver.sv
// Back-invalidation receiver with credits and in-order completions
// ============================================================================

`timescale 1ns/1ps

module hts_invalidate_receiver #(
  parameter int CHANNELS = 4
) (
  input  logic                clk,
  input  logic [CHANNELS-1:0] invalidate_valid,
  input  logic [CHANNELS-1:0] invalidate_active,
  output logic [CHANNELS-1:0] invalidate_credit,
  output logic [CHANNELS-1:0] invalidate_done
);

  // Controls
  int     depth[CHANNELS];
  bit     credit_enable[CHANNELS];
  bit     done_hold[CHANNELS];
  int     extra_credits[CHANNELS];
  bit     pulse_while_inactive;
  int     done_delay_min;
  int     done_delay_max;

  // Channel state
  int     owed[CHANNELS];
  int     available[CHANNELS];
  longint due[CHANNELS][$];
  bit     active_seen[CHANNELS];
  int     received[CHANNELS];
  int     resets[CHANNELS];
  int     errors;
  longint edge_count;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      depth[channel]         = 8;
      credit_enable[channel] = 1'b1;
      done_hold[channel]     = 1'b0;
      extra_credits[channel] = 0;
      owed[channel]          = 0;
      available[channel]     = 0;
      active_seen[channel]   = 1'b0;
      received[channel]      = 0;
      resets[channel]        = 0;
    end
    pulse_while_inactive = 1'b0;
    done_delay_min       = 1;
    done_delay_max       = 1;
    errors               = 0;
    edge_count           = 0;
    invalidate_credit    = '0;
    invalidate_done      = '0;
  end

  always @(posedge clk) edge_count++;

  function automatic int outstanding(int channel);
    return due[channel].size();
  endfunction

  // Everything is decided at the falling edge for the next rising edge
  always @(negedge clk) begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      longint next_edge;
      next_edge = edge_count + 1;
      invalidate_credit[channel] = 1'b0;
      invalidate_done[channel]   = 1'b0;

      // Channel reset while inactive
      if (invalidate_active[channel] !== 1'b1) begin
        if (active_seen[channel]) resets[channel]++;
        active_seen[channel] = 1'b0;
        owed[channel]        = 0;
        available[channel]   = 0;
        due[channel].delete();
        if (invalidate_valid[channel] === 1'b1) begin
          errors++;
          $display("ERROR: channel %0d sends while invalidate_active is low", channel);
        end

        // Pulses that the filter must ignore
        invalidate_credit[channel] = pulse_while_inactive;
        invalidate_done[channel]   = pulse_while_inactive;
        continue;
      end
      if (!active_seen[channel]) begin
        active_seen[channel] = 1'b1;
        owed[channel]        = depth[channel];
      end

      // Message
      if (invalidate_valid[channel] === 1'b1) begin
        if (available[channel] <= 0) begin
          errors++;
          $display("ERROR: channel %0d sends without a credit", channel);
        end
        available[channel]--;
        received[channel]++;
        due[channel].push_back(next_edge + $urandom_range(done_delay_max, done_delay_min));
      end

      // Completion, oldest first
      if (!done_hold[channel] && due[channel].size() != 0 && due[channel][0] <= next_edge) begin
        void'(due[channel].pop_front());
        invalidate_done[channel] = 1'b1;
        owed[channel]++;
      end

      // Credit
      if (credit_enable[channel] && (owed[channel] > 0 || extra_credits[channel] > 0)) begin
        if (owed[channel] > 0) owed[channel]--;
        else extra_credits[channel]--;
        invalidate_credit[channel] = 1'b1;
        available[channel]++;
      end
    end
  end

endmodule
