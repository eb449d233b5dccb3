// Configuration command decoder
module mau_command_decode
  import mau_pkg::*;
(
  input  logic [VECTOR_BITS-1:0] vector,
  input  logic [1:0]             stage_id,
  output logic [15:0]            command,
  output logic [PASS_BITS-1:0]   pass,
  output logic [2:0]             table_number,
  output logic [2:0]             bank,
  output logic [ROW_BITS-1:0]    row,
  output logic [KEY_BITS-1:0]    value48,
  output logic [15:0]            value16
);

  logic ours;

  // Take well-formed commands for this stage
  assign ours = vector[FLAGS_LSB + FLAG_CONFIG] & ~vector[FLAGS_LSB + FLAG_ERROR] & (vector[13:12] == stage_id);
  assign command = ours ? (16'b1 << vector[11:8]) : 16'b0;

  // Slice the fields
  assign pass = vector[15:14];
  assign table_number = vector[18:16];
  assign bank = vector[22:20];
  assign row = vector[31:24];
  assign value48 = vector[79:32];
  assign value16 = vector[95:80];

endmodule
