// ============================================================================
// hts_pkg.sv
// Shared parameters, opcodes and field widths
// ============================================================================

package hts_pkg;

  // Sizes
  localparam int PORTS           = 8;
  localparam int SLICES          = 4;
  localparam int BANKS_PER_SLICE = 2;
  localparam int LANES           = SLICES * BANKS_PER_SLICE;
  localparam int GROUPS          = 4;
  localparam int WAYS_PER_GROUP  = 4;
  localparam int WAYS            = GROUPS * WAYS_PER_GROUP;
  localparam int SETS            = 256;
  localparam int AGENTS          = 8;
  localparam int CHANNELS        = SLICES;
  localparam int SCAN_CHAINS     = 20;
  localparam int SLICE_CHAINS    = 4;

  // Field widths
  localparam int ADDR_W      = 40;
  localparam int TAG_W       = 23;
  localparam int SET_W       = 8;
  localparam int OPCODE_W    = 3;
  localparam int AGENT_W     = 3;
  localparam int PORT_W      = 3;
  localparam int REQ_TAG_W   = 8;
  localparam int SLOT_W      = 4;
  localparam int SLOTS       = 16;
  localparam int PRESENCE_W  = AGENTS;
  localparam int ENTRY_W     = 32;
  localparam int ROW_W       = ENTRY_W * WAYS_PER_GROUP;
  localparam int LANE_LINE_W = TAG_W + SET_W;
  localparam int LINE_W      = TAG_W + SET_W + 1;
  localparam int CREDIT_W    = 4;

  // Queue depths
  localparam int INGRESS_DEPTH    = 8;
  localparam int DEFERRED_DEPTH   = 8;
  localparam int INVALIDATE_DEPTH = 16;
  localparam int WAKE_CYCLES      = 4;

  // A result can leave its port up to 17 cycles after its merge, and a message
  // reaches the channel pins 3 cycles after its push at the earliest. A message
  // is therefore held behind lookups of its line merged in the 15 cycles up to
  // its push, one cycle of margin included.
  localparam int MERGE_HISTORY    = 15;

  // Address fields
  localparam int SLICE_LSB = 6;
  localparam int BANK_BIT  = 8;
  localparam int SET_LSB   = 9;
  localparam int TAG_LSB   = 17;

  // Entry fields
  localparam int PRESENCE_LSB = 23;
  localparam int PARITY_BIT   = 31;

  // Opcodes
  typedef enum logic [OPCODE_W-1:0] {
    OP_QUERY       = 3'd0,
    OP_READ_SHARED = 3'd1,
    OP_READ_UNIQUE = 3'd2,
    OP_EVICT       = 3'd3,
    OP_INVALIDATE  = 3'd4
  } opcode_e;

  // Register offsets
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

endpackage
