// ============================================================================
// hts_fault_pkg.sv
// Fault controls read by the bench macro models
// ============================================================================

`timescale 1ns/1ps

package hts_fault_pkg;

  // Macro instances, in elaboration order
  string macro_paths[$];
  int    macro_bits[$];

  // One-shot bit flip
  // The flip is raised by bumping flip_sequence, so a macro whose clock is
  // gated off still takes it.
  int unsigned flip_sequence = 0;
  string       flip_path     = "";
  int          flip_row      = 0;
  bit          flip_by_tag   = 1'b0;
  logic [22:0] flip_tag      = '0;
  int          flip_bit      = 0;
  int          flip_count    = 0;

  // Stuck bit
  bit          stuck_enable  = 1'b0;
  string       stuck_path    = "";
  int          stuck_bit     = 0;
  bit          stuck_value   = 1'b0;

  // Transition fault
  // The cell keeps a stored 1 when a 0 is written, so only a read after a
  // falling write sees it.
  bit          transition_enable = 1'b0;
  string       transition_path   = "";
  int          transition_row    = 0;
  int          transition_bit    = 0;

  function automatic int register_macro(string path, int bits);
    macro_paths.push_back(path);
    macro_bits.push_back(bits);
    return macro_paths.size() - 1;
  endfunction

  function automatic bit path_matches(string pattern, string path);
    return pattern == "" || pattern == path;
  endfunction

  // Flip one bit of a stored row
  // With flip_by_tag set, only a valid 32-bit entry whose tag matches is
  // touched, and flip_bit counts within that entry.
  function automatic logic [127:0] flip_row_data(string path, int bits, logic [127:0] data);
    logic [127:0] result;
    result = data;
    if (!path_matches(flip_path, path)) return result;
    if (!flip_by_tag) begin
      if (flip_bit < bits) begin
        result[flip_bit] = ~result[flip_bit];
        flip_count++;
      end
      return result;
    end
    if (bits != 128) return result;
    for (int way = 0; way < 4; way++) begin
      logic [31:0] entry;
      entry = data[32*way +: 32];
      if (entry[30:23] != 8'h00 && entry[22:0] == flip_tag) begin
        result[32*way + flip_bit] = ~result[32*way + flip_bit];
        flip_count++;
        break;
      end
    end
    return result;
  endfunction

  function automatic logic [127:0] apply_stuck(string path, int bits, logic [127:0] data);
    logic [127:0] result;
    result = data;
    if (stuck_enable && stuck_path == path && stuck_bit < bits) result[stuck_bit] = stuck_value;
    return result;
  endfunction

  function automatic logic [127:0] apply_write(string path, int bits, int row, logic [127:0] stored,
                                               logic [127:0] data);
    logic [127:0] result;
    result = apply_stuck(path, bits, data);
    if (transition_enable && transition_path == path && transition_row == row && transition_bit < bits
        && stored[transition_bit] && !result[transition_bit])
      result[transition_bit] = 1'b1;
    return result;
  endfunction

endpackage
