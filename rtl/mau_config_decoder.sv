// Configuration decoder
module mau_config_decoder
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic [VECTOR_BITS-1:0] in_vector,
  input  logic [15:0]            thermal_reading,
  input  logic [15:0]            voltage_reading,
  output logic [VECTOR_BITS-1:0] out_vector
);

  localparam int THERMAL_LSB = 96;
  localparam int VOLTAGE_LSB = 112;
  localparam logic [2:0] TABLE_LIMIT = 3'(TABLES);
  localparam logic [OFFSET_BITS-1:0] OFFSET_LIMIT = OFFSET_BITS'(OFFSET_MAX);
  localparam logic [1:0] RANGE_RESERVED = 2'd3;

  logic [15:0]            thermal_west;
  logic [15:0]            voltage_west;
  logic                   config_vector;
  logic [7:0]             magic;
  logic [3:0]             opcode;
  logic [2:0]             table_index;
  logic [OFFSET_BITS-1:0] offset;
  logic [1:0]             size;
  logic                   table_command;
  logic                   well_formed;
  logic                   reply;
  logic                   readings;

  // Retime the readings at the west edge
  always_ff @(posedge clk) begin
    thermal_west <= thermal_reading;
    voltage_west <= voltage_reading;
  end

  // Pick the fields
  assign config_vector = in_vector[FLAGS_LSB + FLAG_CONFIG];
  assign magic = in_vector[7:0];
  assign opcode = in_vector[11:8];
  assign table_index = in_vector[18:16];
  assign offset = in_vector[84:80];
  assign size = in_vector[85:84];

  // Check the command
  assign table_command = (opcode == OP_OFFSET) | (opcode == OP_SEED) | (opcode == OP_ACTION);
  assign well_formed = (magic == CONFIG_MAGIC)
                     & (opcode <= OP_READ)
                     & ~(table_command & (table_index >= TABLE_LIMIT))
                     & ~((opcode == OP_OFFSET) & (offset > OFFSET_LIMIT))
                     & ~((opcode == OP_MAP) & (size == RANGE_RESERVED));

  assign reply = config_vector & well_formed & ((opcode == OP_NOP) | (opcode == OP_MONITOR));
  assign readings = config_vector & well_formed & (opcode == OP_MONITOR);

  // Mark the vector and fill in the readings
  always_comb begin
    out_vector = in_vector;
    out_vector[FLAGS_LSB + FLAG_ERROR] = in_vector[FLAGS_LSB + FLAG_ERROR] | (config_vector & ~well_formed);
    out_vector[FLAGS_LSB + FLAG_DONE] = in_vector[FLAGS_LSB + FLAG_DONE] | reply;
    if (readings) begin
      out_vector[THERMAL_LSB +: 16] = thermal_west;
      out_vector[VOLTAGE_LSB +: 16] = voltage_west;
    end
  end

endmodule
