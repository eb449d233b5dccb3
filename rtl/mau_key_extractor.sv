// Key extractor
module mau_key_extractor
  import mau_pkg::*;
#(
  parameter int TABLES = mau_pkg::TABLES
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             test_enable,
  input  logic                             advance,
  input  logic [1:0]                       stage_id,
  input  logic                             in_valid,
  input  logic [VECTOR_BITS-1:0]           in_vector,
  output logic                             out_valid,
  output logic [VECTOR_BITS-1:0]           out_vector,
  output logic [TABLES-1:0][KEY_BITS-1:0]  out_keys
);

  logic [15:0]                             command;
  logic [PASS_BITS-1:0]                    command_pass;
  logic [2:0]                              command_table;
  logic [15:0]                             command_value16;
  logic [TABLES-1:0][OFFSET_BITS-1:0]      offsets;
  logic [TABLES-1:0][KEY_BITS-1:0]         keys;
  logic                                    load;

  // Decode offset commands
  mau_command_decode u_command (
    .vector(in_vector),
    .stage_id(stage_id),
    .command(command),
    .pass(command_pass),
    .table_number(command_table),
    .bank(),
    .row(),
    .value48(),
    .value16(command_value16)
  );

  // Store offsets at this rank
  mau_setting_store #(
    .COLUMNS(TABLES),
    .WORD_BITS(OFFSET_BITS)
  ) u_offsets (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .write(advance & in_valid & command[OP_OFFSET]),
    .write_pass(command_pass),
    .write_column(command_table),
    .write_word(command_value16[OFFSET_BITS-1:0]),
    .read_pass(in_vector[PASS_LSB +: PASS_BITS]),
    .read_words(offsets)
  );

  // Shift each key down to byte zero
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      keys[t] = KEY_BITS'(in_vector[DATA_BITS-1:0] >> {offsets[t], 3'b000});
    end
  end

  // Register rank 2
  assign load = advance & in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  mau_gated_register #(
    .WIDTH(VECTOR_BITS + TABLES * KEY_BITS)
  ) u_rank (
    .clk(clk),
    .test_enable(test_enable),
    .load(load),
    .data_in({in_vector, keys}),
    .data_out({out_vector, out_keys})
  );

endmodule
