// Testbench constants
package mau_tb_pkg;

  // Case files
  localparam int RECORD_BITS = 280;
  localparam int STIMULUS_DEPTH = 4096;
  localparam int EXPECTED_DEPTH = 4096;
  localparam int ID_COUNT = 65536;
  localparam int ID_LOW = 128;

  // Stimulus commands
  localparam logic [7:0] CMD_END = 8'd0;
  localparam logic [7:0] CMD_SEND = 8'd1;
  localparam logic [7:0] CMD_BARRIER = 8'd2;
  localparam logic [7:0] CMD_WAIT_NS = 8'd3;
  localparam logic [7:0] CMD_RESET = 8'd4;
  localparam logic [7:0] CMD_MONITOR = 8'd5;
  localparam logic [7:0] CMD_WAIT_START = 8'd6;
  localparam logic [7:0] CMD_READY = 8'd7;
  localparam logic [7:0] CMD_VALID = 8'd8;
  localparam logic [7:0] CMD_CALL = 8'd9;
  localparam logic [7:0] CMD_RETURN = 8'd10;
  localparam logic [7:0] CMD_MEASURE = 8'd11;
  localparam logic [7:0] CMD_WATCHDOG = 8'd12;
  localparam logic [7:0] CMD_WAIT_CYCLES = 8'd13;
  localparam logic [7:0] CMD_PRINT = 8'd14;
  localparam logic [7:0] CMD_FILL = 8'd15;
  localparam logic [7:0] CMD_TABLES = 8'd16;
  localparam logic [7:0] CMD_STREAM = 8'd17;
  localparam logic [7:0] CMD_ALIAS = 8'd18;

  // out_ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_ONE_LOW = 3;
  localparam int READY_RANDOM = 4;
  localparam int READY_BURSTS = 5;
  localparam int READY_HELD = 6;

  // in_valid patterns
  localparam int VALID_ALWAYS = 0;
  localparam int VALID_RANDOM = 1;

  // Expected record fields
  localparam int KIND_EXPECTED = 0;
  localparam int KIND_SINGLE_PASS = 1;
  localparam int MASK_THERMAL_CODE = 0;
  localparam int MASK_VOLTAGE_CODE = 1;
  localparam int MASK_THERMAL_VALID = 2;
  localparam int MASK_VOLTAGE_VALID = 3;

  // Vector states
  localparam byte STATE_NONE = 0;
  localparam byte STATE_QUEUED = 1;
  localparam byte STATE_INSIDE = 2;
  localparam byte STATE_SEEN = 3;
  localparam byte STATE_LOST = 4;

  // Block occupancy: loop count limit, input skid and an allowance for the output skid
  localparam int OCCUPANCY_LIMIT = 64 + 2 + 8;

endpackage
