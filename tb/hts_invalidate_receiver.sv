// ============================================================================
// hts_invalidate_receiver.sv
// Back-invalidation receiver with credits and in-order completions
// ============================================================================

`timescale 1ns/1ps

module hts_invalidate_receiver #(
  parameter int CHANNELS = 4
) (
  input  logic                   clk,
  input  logic [CHANNELS-1:0]    invalidate_valid,
  input  logic [CHANNELS*40-1:0] invalidate_addr,
  input  logic [CHANNELS*8-1:0]  invalidate_targets,
  input  logic [CHANNELS-1:0]    invalidate_active,
  output logic [CHANNELS-1:0]    invalidate_credit,
  output logic [CHANNELS-1:0]    invalidate_done
);

  // Controls
  int     depth[CHANNELS];
  bit     credit_enable[CHANNELS];
  bit     done_hold[CHANNELS];
  int     done_allowance[CHANNELS];
  int     extra_credits[CHANNELS];
  bit     pulse_while_inactive;
  int     done_delay_min;
  int     done_delay_max;

  // Receiver rule 6: the snoop of a line is held while a home-node
  // transaction on that line is past its lookup. The bench counts those
  // transactions by line address and reads completed messages from the log.
  typedef struct {
    int          channel;
    logic [39:0] address;
    logic [7:0]  targets;
    longint      done_edge;
  } completion_t;

  bit          hold_for_transactions;
  int          transactions[logic [39:0]];
  bit          log_completions;
  completion_t completions[$];
  int          snoops_held;

  // Channel state
  int          owed[CHANNELS];
  int          available[CHANNELS];
  longint      due[CHANNELS][$];
  logic [39:0] due_address[CHANNELS][$];
  logic [7:0]  due_targets[CHANNELS][$];
  bit          head_held[CHANNELS];
  bit          active_seen[CHANNELS];
  bit          judging;
  int          received[CHANNELS];
  int          resets[CHANNELS];
  int          errors;
  longint      edge_count;

  initial begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      depth[channel]          = 8;
      credit_enable[channel]  = 1'b1;
      done_hold[channel]      = 1'b0;
      done_allowance[channel] = 0;
      extra_credits[channel]  = 0;
      owed[channel]           = 0;
      available[channel]      = 0;
      active_seen[channel]    = 1'b0;
      received[channel]       = 0;
      resets[channel]         = 0;
      head_held[channel]      = 1'b0;
    end
    hold_for_transactions = 1'b0;
    log_completions       = 1'b0;
    snoops_held           = 0;
    pulse_while_inactive = 1'b0;
    judging              = 1'b0;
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
      bit     held;
      next_edge = edge_count + 1;
      invalidate_credit[channel] = 1'b0;
      invalidate_done[channel]   = 1'b0;

      // Nothing is judged before the bench's first reset has acted, because a
      // netlist starts from any state
      if (!judging) continue;

      // Channel reset while inactive
      if (invalidate_active[channel] !== 1'b1) begin
        if (active_seen[channel]) resets[channel]++;
        active_seen[channel] = 1'b0;
        owed[channel]        = 0;
        available[channel]   = 0;
        due[channel].delete();
        due_address[channel].delete();
        due_targets[channel].delete();
        head_held[channel] = 1'b0;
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
        due_address[channel].push_back(invalidate_addr[40*channel +: 40]);
        due_targets[channel].push_back(invalidate_targets[8*channel +: 8]);
      end

      // Rule 6 holds the oldest message, and every completion behind it
      held = hold_for_transactions && due[channel].size() != 0 && transactions.exists(due_address[channel][0])
             && transactions[due_address[channel][0]] > 0;
      if (held && !head_held[channel]) snoops_held++;
      head_held[channel] = held;

      // Completion, oldest first, and a counted few while held
      if (!held && (!done_hold[channel] || done_allowance[channel] > 0) && due[channel].size() != 0
          && due[channel][0] <= next_edge) begin
        completion_t completion;
        if (done_hold[channel]) done_allowance[channel]--;
        void'(due[channel].pop_front());
        completion.channel   = channel;
        completion.address   = due_address[channel].pop_front();
        completion.targets   = due_targets[channel].pop_front();
        completion.done_edge = next_edge;
        if (log_completions) completions.push_back(completion);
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
