// ============================================================================
// hts_model_pkg.sv
// Reference model of the snoop filter
// ============================================================================

`timescale 1ns/1ps

package hts_model_pkg;

  // ==========================================================================
  // Sizes and codes
  // ==========================================================================

  localparam int PORTS    = 8;
  localparam int LANES    = 8;
  localparam int CHANNELS = 4;
  localparam int SETS     = 256;
  localparam int WAYS     = 16;
  localparam int GROUPS   = 4;
  localparam int AGENTS   = 8;
  localparam int TAG_W    = 23;

  localparam logic [2:0] OP_QUERY       = 3'd0;
  localparam logic [2:0] OP_READ_SHARED = 3'd1;
  localparam logic [2:0] OP_READ_UNIQUE = 3'd2;
  localparam logic [2:0] OP_EVICT       = 3'd3;
  localparam logic [2:0] OP_INVALIDATE  = 3'd4;

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_SLEEP_CTRL    = 12'h004;
  localparam logic [11:0] REG_PREDICT_CTRL  = 12'h008;
  localparam logic [11:0] REG_STATUS        = 12'h00C;
  localparam logic [11:0] REG_PARITY_ERRORS = 12'h010;
  localparam logic [11:0] REG_EVICTIONS     = 12'h014;
  localparam logic [11:0] REG_LOOKUPS       = 12'h018;
  localparam logic [11:0] REG_WAKES         = 12'h01C;
  localparam logic [11:0] REG_ERRORS        = 12'h020;
  localparam logic [11:0] REG_SLEEP_STATE   = 12'h024;

  localparam logic [31:0] ID_VALUE = 32'h4854_5346;

  // Line address: byte address bits 39:6
  typedef logic [33:0] line_t;

  // ==========================================================================
  // Address fields
  // ==========================================================================

  function automatic line_t line_of(logic [39:0] address);
    return address[39:6];
  endfunction

  function automatic logic [39:0] address_of(line_t line);
    return {line, 6'b0};
  endfunction

  function automatic int slice_of(line_t line);
    return int'(line[1:0]);
  endfunction

  function automatic int bank_of(line_t line);
    return int'(line[2]);
  endfunction

  // Lane 4b+s serves bank b of slice s
  function automatic int lane_of(line_t line);
    return 4 * bank_of(line) + slice_of(line);
  endfunction

  function automatic int set_of(line_t line);
    return int'(line[10:3]);
  endfunction

  function automatic logic [22:0] tag_of(line_t line);
    return line[33:11];
  endfunction

  function automatic line_t make_line(logic [22:0] tag, int set, int lane);
    return {tag, 8'(set), 1'(lane / 4), 2'(lane % 4)};
  endfunction

  function automatic int set_key(line_t line);
    return lane_of(line) * SETS + set_of(line);
  endfunction

  function automatic int popcount(logic [7:0] value);
    return $countones(value);
  endfunction

  // ==========================================================================
  // Opcode rule
  // ==========================================================================

  typedef struct {
    bit         hit;
    logic [7:0] presence;
    logic [7:0] after;
    bit         allocates;
    bit         reserved;
  } outcome_t;

  function automatic bit opcode_can_allocate(logic [2:0] opcode);
    return opcode == OP_READ_SHARED || opcode == OP_READ_UNIQUE;
  endfunction

  function automatic outcome_t apply_opcode(logic [7:0] state, logic [2:0] opcode, logic [2:0] agent);
    outcome_t   outcome;
    logic [7:0] agent_bit;
    agent_bit          = 8'(1) << agent;
    outcome.hit        = state != 8'h00;
    outcome.presence   = state;
    outcome.after      = state;
    outcome.allocates  = 1'b0;
    outcome.reserved   = 1'b0;
    case (opcode)
      OP_QUERY: ;
      OP_READ_SHARED: begin
        outcome.after     = outcome.hit ? state | agent_bit : agent_bit;
        outcome.allocates = !outcome.hit;
      end
      OP_READ_UNIQUE: begin
        outcome.after     = agent_bit;
        outcome.allocates = !outcome.hit;
      end
      OP_EVICT:      outcome.after = state & ~agent_bit;
      OP_INVALIDATE: outcome.after = 8'h00;
      default:       outcome.reserved = 1'b1;
    endcase
    return outcome;
  endfunction

  // A lookup writes its row when the presence changes
  function automatic bit opcode_writes(bit hit, logic [7:0] presence, logic [2:0] opcode, logic [2:0] agent);
    outcome_t outcome;
    outcome = apply_opcode(hit ? presence : 8'h00, opcode, agent);
    return outcome.after != outcome.presence;
  endfunction

  // ==========================================================================
  // Parity rule
  // ==========================================================================

  // The stored line and its 23 one-bit tag neighbours
  function automatic void parity_recovery_lines(line_t stored, ref line_t lines[$]);
    lines.delete();
    lines.push_back(stored);
    for (int bit_index = 0; bit_index < TAG_W; bit_index++) begin
      line_t neighbour;
      neighbour = stored;
      neighbour[11 + bit_index] = ~neighbour[11 + bit_index];
      lines.push_back(neighbour);
    end
  endfunction

  // ==========================================================================
  // Set of sixteen ways
  // ==========================================================================

  class hts_set_model;

    logic [7:0] entries[logic [22:0]];

    function int valid_count();
      return entries.num();
    endfunction

    function bit full();
      return entries.num() >= WAYS;
    endfunction

    function int fewest_sharers();
      int fewest;
      fewest = AGENTS + 1;
      foreach (entries[tag]) begin
        if (popcount(entries[tag]) < fewest) fewest = popcount(entries[tag]);
      end
      return fewest;
    endfunction

    // Victim rule: the set was full and the victim had the fewest sharers
    function bit victim_allowed(logic [22:0] tag, logic [7:0] targets);
      if (!full()) return 1'b0;
      if (!entries.exists(tag)) return 1'b0;
      if (entries[tag] != targets) return 1'b0;
      return popcount(targets) == fewest_sharers();
    endfunction

  endclass

  // ==========================================================================
  // Directory
  // ==========================================================================

  class hts_directory_model;

    hts_set_model sets[int];

    function void clear();
      sets.delete();
    endfunction

    function hts_set_model set_for(line_t line);
      int key;
      key = set_key(line);
      if (!sets.exists(key)) sets[key] = new();
      return sets[key];
    endfunction

    function logic [7:0] state(line_t line);
      hts_set_model set_model;
      set_model = set_for(line);
      if (set_model.entries.exists(tag_of(line))) return set_model.entries[tag_of(line)];
      return 8'h00;
    endfunction

    function void set_state(line_t line, logic [7:0] presence);
      hts_set_model set_model;
      set_model = set_for(line);
      if (presence == 8'h00) set_model.entries.delete(tag_of(line));
      else set_model.entries[tag_of(line)] = presence;
    endfunction

    function int over_capacity_sets();
      int count;
      count = 0;
      foreach (sets[key]) begin
        if (sets[key].valid_count() > WAYS) count++;
      end
      return count;
    endfunction

  endclass

  // ==========================================================================
  // Register block
  // ==========================================================================

  class hts_register_model;

    bit         sleep_enable;
    logic [3:0] interval_exp;
    bit         predict_enable;
    logic [1:0] threshold;
    logic [3:0] window_exp;
    logic [3:0] idle_exp;

    function new();
      reset();
    endfunction

    function void reset();
      sleep_enable   = 1'b1;
      interval_exp   = 4'd10;
      predict_enable = 1'b1;
      threshold      = 2'd1;
      window_exp     = 4'd8;
      idle_exp       = 4'd8;
    endfunction

    static function logic [3:0] clamp(logic [3:0] value, logic [3:0] low, logic [3:0] high);
      if (value < low) return low;
      if (value > high) return high;
      return value;
    endfunction

    function void write(logic [11:0] offset, logic [31:0] data);
      case (offset)
        REG_SLEEP_CTRL: begin
          sleep_enable = data[0];
          interval_exp = clamp(data[11:8], 4'd4, 4'd15);
        end
        REG_PREDICT_CTRL: begin
          predict_enable = data[0];
          threshold      = data[5:4] == 2'd0 ? 2'd1 : data[5:4];
          window_exp     = clamp(data[11:8], 4'd5, 4'd12);
          idle_exp       = clamp(data[19:16], 4'd4, 4'd15);
        end
        default: ;
      endcase
    endfunction

    function logic [31:0] sleep_ctrl();
      return {20'b0, interval_exp, 7'b0, sleep_enable};
    endfunction

    function logic [31:0] predict_ctrl();
      return {12'b0, idle_exp, 4'b0, window_exp, 2'b0, threshold, 3'b0, predict_enable};
    endfunction

    // Registers answered in the fabric domain
    function bit local_value(logic [11:0] offset, output logic [31:0] value);
      case (offset)
        REG_ID:           value = ID_VALUE;
        REG_SLEEP_CTRL:   value = sleep_ctrl();
        REG_PREDICT_CTRL: value = predict_ctrl();
        default: begin
          value = '0;
          return 1'b0;
        end
      endcase
      return 1'b1;
    endfunction

  endclass

endpackage
