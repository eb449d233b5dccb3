// Way compare
module mau_way_compare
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
  input  logic [BANKS-1:0][TABLES-1:0]     in_bank_lookups,
  input  logic [BANKS-1:0][KEY_BITS-1:0]   in_bank_keys,
  input  logic [TABLES-1:0][31:0]          in_table_keys,
  input  logic [BANKS-1:0][63:0]           read_data,
  output logic                             out_valid,
  output logic [VECTOR_BITS-1:0]           out_vector,
  output logic [BANKS-1:0][TABLES-1:0]     out_bank_hits,
  output logic [BANKS-1:0][DATUM_BITS-1:0] out_bank_datums,
  output logic [TABLES-1:0][31:0]          out_table_keys
);

  logic [BANKS-1:0][TABLES-1:0]            bank_hits;
  logic [15:0]                             command;
  logic [2:0]                              command_bank;
  logic [63:0]                             word;
  logic [VECTOR_BITS-1:0]                  vector;
  logic                                    load;

  // Compare each word's key in the read cycle
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_hits[b] = in_bank_lookups[b] & {TABLES{read_data[b][63:16] == in_bank_keys[b]}};
    end
  end

  // Return the word of a read command in the value fields
  // Bits 95:32 carry only the command's values, which no rank after the
  // SRAM needs, so the word takes their place and no register is added.
  mau_command_decode u_command (
    .vector(in_vector),
    .stage_id(stage_id),
    .command(command),
    .pass(),
    .table_number(),
    .bank(command_bank),
    .row(),
    .value48(),
    .value16()
  );

  assign word = read_data[command_bank];

  always_comb begin
    vector = in_vector;
    if (command[OP_READ]) begin
      vector[79:32] = word[63:16];
      vector[95:80] = word[15:0];
    end
  end

  // Register rank 5
  assign load = advance & in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  mau_gated_register #(
    .WIDTH(VECTOR_BITS + BANKS * TABLES + TABLES * 32)
  ) u_rank (
    .clk(clk),
    .test_enable(test_enable),
    .load(load),
    .data_in({vector, bank_hits, in_table_keys}),
    .data_out({out_vector, out_bank_hits, out_table_keys})
  );

  // Capture a datum only from a bank that was read
  for (genvar b = 0; b < BANKS; b++) begin : bank_datum
    mau_gated_register #(
      .WIDTH(DATUM_BITS)
    ) u_datum (
      .clk(clk),
      .test_enable(test_enable),
      .load(load & (|in_bank_lookups[b])),
      .data_in(read_data[b][DATUM_BITS-1:0]),
      .data_out(out_bank_datums[b])
    );
  end

endmodule
