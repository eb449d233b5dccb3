// Shared constants
package mau_pkg;

  // Vector
  localparam int DATA_BITS = 256;
  localparam int PASS_BITS = 2;
  localparam int FLAG_BITS = 14;
  localparam int VECTOR_BITS = DATA_BITS + PASS_BITS + FLAG_BITS;

  // Packed vector {flags, pass, data}
  localparam int PASS_LSB = DATA_BITS;
  localparam int FLAGS_LSB = DATA_BITS + PASS_BITS;

  // Flag bits
  localparam int FLAG_CONFIG = 0;
  localparam int FLAG_RESUBMIT = 1;
  localparam int FLAG_DROP = 2;
  localparam int FLAG_ERROR = 3;
  localparam int FLAG_BYPASS = 4;
  localparam int FLAG_DONE = 5;
  localparam int FLAG_HIT_BASE = 8;

  // Tables, keys and banks
  localparam int TABLES = 5;
  localparam int KEY_BITS = 48;
  localparam int DATUM_BITS = 16;
  localparam int BANKS = 8;
  localparam int ROW_BITS = 8;
  localparam int OFFSET_BITS = 5;
  localparam int OFFSET_MAX = 26;
  localparam int PASSES = 4;
  localparam int STAGES = 4;

  // Map entry sizes
  localparam logic [1:0] RANGE_ALL = 2'd0;
  localparam logic [1:0] RANGE_HALF = 2'd1;
  localparam logic [1:0] RANGE_QUARTER = 2'd2;

  // Configuration vector fields
  localparam logic [7:0] CONFIG_MAGIC = 8'hC5;
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_OFFSET = 4'd1;
  localparam logic [3:0] OP_SEED = 4'd2;
  localparam logic [3:0] OP_MAP = 4'd3;
  localparam logic [3:0] OP_ACTION = 4'd4;
  localparam logic [3:0] OP_ENTRY = 4'd5;
  localparam logic [3:0] OP_MONITOR = 4'd6;
  localparam logic [3:0] OP_READ = 4'd7;

  // Resubmit queue
  localparam int QUEUE_DEPTH = 64;
  localparam int QUEUE_ADDR_BITS = 6;
  localparam int QUEUE_RAMS = 5;

  // Monitor control timeouts in clock cycles
  localparam int MONITOR_FALL_TIMEOUT = 64;
  localparam int MONITOR_RISE_TIMEOUT = 2048;
  localparam int CODE_BITS = 12;

endpackage
