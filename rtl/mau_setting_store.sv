// Per-pass setting store
module mau_setting_store
  import mau_pkg::*;
#(
  parameter int COLUMNS = 4,
  parameter int WORD_BITS = 8,
  parameter logic [WORD_BITS-1:0] RESET_WORD = '0
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,
  input  logic                              write,
  input  logic [PASS_BITS-1:0]              write_pass,
  input  logic [2:0]                        write_column,
  input  logic [WORD_BITS-1:0]              write_word,
  input  logic [PASS_BITS-1:0]              read_pass,
  output logic [COLUMNS-1:0][WORD_BITS-1:0] read_words
);

  logic [PASSES-1:0][COLUMNS-1:0][WORD_BITS-1:0] words;
  logic [WORD_BITS-1:0]                          next_word;

  // Reset through the load path, so a store clears while the stage holds
  assign next_word = reset ? RESET_WORD : write_word;

  for (genvar pass = 0; pass < PASSES; pass++) begin : pass_row
    for (genvar column = 0; column < COLUMNS; column++) begin : column_word
      logic load;

      assign load = reset | (write & (write_pass == PASS_BITS'(pass)) & (write_column == 3'(column)));

      mau_gated_register #(
        .WIDTH(WORD_BITS)
      ) u_word (
        .clk(clk),
        .test_enable(test_enable),
        .load(load),
        .data_in(next_word),
        .data_out(words[pass][column])
      );
    end
  end

  // Read the pass row
  assign read_words = words[read_pass];

endmodule
