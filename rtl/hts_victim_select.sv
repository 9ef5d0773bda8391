// ============================================================================
// hts_victim_select.sv
// Valid way with the fewest presence bits
// ============================================================================

module hts_victim_select
  import hts_pkg::*;
(
  input  logic [WAYS-1:0]                 candidate,
  input  logic [WAYS-1:0][PRESENCE_W-1:0] presence,
  output logic [WAYS-1:0]                 victim
);

  // Compare-exchange step of the sorting network
  function automatic logic [7:0] exchange(input logic [7:0] value, input logic [2:0] high,
                                          input logic [2:0] low);
    logic [7:0] result;
    result       = value;
    result[high] = value[high] | value[low];
    result[low]  = value[high] & value[low];
    return result;
  endfunction

  // Odd-even merge sort of eight bits, depth six: output bit k is popcount > k
  function automatic logic [7:0] thermometer(input logic [7:0] bits);
    logic [7:0] value;
    value = bits;
    value = exchange(value, 0, 1);
    value = exchange(value, 2, 3);
    value = exchange(value, 4, 5);
    value = exchange(value, 6, 7);
    value = exchange(value, 0, 2);
    value = exchange(value, 1, 3);
    value = exchange(value, 4, 6);
    value = exchange(value, 5, 7);
    value = exchange(value, 1, 2);
    value = exchange(value, 5, 6);
    value = exchange(value, 0, 4);
    value = exchange(value, 1, 5);
    value = exchange(value, 2, 6);
    value = exchange(value, 3, 7);
    value = exchange(value, 2, 4);
    value = exchange(value, 3, 5);
    value = exchange(value, 1, 2);
    value = exchange(value, 3, 4);
    value = exchange(value, 5, 6);
    return value;
  endfunction

  // Lowest set bit, through a logarithmic prefix OR
  function automatic logic [WAYS-1:0] first_one(input logic [WAYS-1:0] bits);
    logic [WAYS-1:0] prefix;
    prefix = bits;
    for (int step = 1; step < WAYS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return bits & ~(prefix << 1);
  endfunction

  logic [WAYS-1:0][7:0]    sharers;
  logic [PRESENCE_W-1:1]   every_at_least;
  logic [WAYS-1:0]         fewest;

  // Sharer count per way in unary
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      sharers[w] = thermometer(presence[w]);
    end
  end

  // Counts reached by every candidate
  always_comb begin
    for (int c = 1; c < PRESENCE_W; c++) begin
      every_at_least[c] = 1'b1;
      for (int w = 0; w < WAYS; w++) begin
        every_at_least[c] = every_at_least[c] & (~candidate[w] | sharers[w][c]);
      end
    end
  end

  // Candidates at the minimum count
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      fewest[w] = candidate[w];
      for (int c = 1; c < PRESENCE_W; c++) begin
        fewest[w] = fewest[w] & (~sharers[w][c] | every_at_least[c]);
      end
    end
  end

  assign victim = first_one(fewest);

endmodule
