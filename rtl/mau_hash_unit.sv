// Hash units and map read
module mau_hash_unit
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
  input  logic [TABLES-1:0][KEY_BITS-1:0]  in_keys,
  output logic                             out_valid,
  output logic [VECTOR_BITS-1:0]           out_vector,
  output logic [TABLES-1:0][KEY_BITS-1:0]  out_keys,
  output logic [TABLES-1:0][ROW_BITS-1:0]  out_hashes,
  output logic [BANKS-1:0][TABLES-1:0]     out_bank_tables,
  output logic [BANKS-1:0][1:0]            out_bank_sizes,
  output logic [BANKS-1:0][1:0]            out_bank_bases,
  output logic [BANKS-1:0]                 out_bank_writes
);

  // Map entry {base, size, table}, reset to table 7 (unused)
  localparam int MAP_BITS = 7;
  localparam logic [MAP_BITS-1:0] MAP_UNUSED = 7'b00_00_111;

  logic [15:0]                             command;
  logic [PASS_BITS-1:0]                    command_pass;
  logic [2:0]                              command_table;
  logic [2:0]                              command_bank;
  logic [KEY_BITS-1:0]                     command_value48;
  logic [15:0]                             command_value16;
  logic [PASS_BITS-1:0]                    pass;
  logic                                    write_enable;
  logic [TABLES-1:0][KEY_BITS-1:0]         seeds;
  logic [BANKS-1:0][MAP_BITS-1:0]          maps;
  logic [TABLES-1:0][ROW_BITS-1:0]         hashes;
  logic [BANKS-1:0][TABLES-1:0]            bank_tables;
  logic [BANKS-1:0][1:0]                   bank_sizes;
  logic [BANKS-1:0][1:0]                   bank_bases;
  logic [BANKS-1:0]                        bank_writes;
  logic                                    load;

  // Decode seed and map commands
  mau_command_decode u_command (
    .vector(in_vector),
    .stage_id(stage_id),
    .command(command),
    .pass(command_pass),
    .table_number(command_table),
    .bank(command_bank),
    .row(),
    .value48(command_value48),
    .value16(command_value16)
  );

  assign pass = in_vector[PASS_LSB +: PASS_BITS];
  assign write_enable = advance & in_valid;

  // Store seeds and maps at this rank
  mau_setting_store #(
    .COLUMNS(TABLES),
    .WORD_BITS(KEY_BITS)
  ) u_seeds (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .write(write_enable & command[OP_SEED]),
    .write_pass(command_pass),
    .write_column(command_table),
    .write_word(command_value48),
    .read_pass(pass),
    .read_words(seeds)
  );

  mau_setting_store #(
    .COLUMNS(BANKS),
    .WORD_BITS(MAP_BITS),
    .RESET_WORD(MAP_UNUSED)
  ) u_maps (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .write(write_enable & command[OP_MAP]),
    .write_pass(command_pass),
    .write_column(command_bank),
    .write_word({command_value16[9:8], command_value16[5:4], command_value16[2:0]}),
    .read_pass(pass),
    .read_words(maps)
  );

  // Hash each key with its seed
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      logic [KEY_BITS-1:0] mixed;
      mixed = in_keys[t] ^ seeds[t];
      hashes[t] = '0;
      for (int i = 0; i < KEY_BITS / 8; i++) begin
        logic [15:0] doubled;
        doubled = {mixed[8*i +: 8], mixed[8*i +: 8]};
        hashes[t] = hashes[t] ^ doubled[15-i -: 8];
      end
    end
  end

  // Turn each map entry into a table select
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int t = 0; t < TABLES; t++) begin
        bank_tables[b][t] = maps[b][2:0] == 3'(t);
      end
      bank_sizes[b] = maps[b][4:3];
      bank_bases[b] = maps[b][6:5];
    end
  end

  // Select the bank of an entry or read command one rank ahead of the crossbar
  // The select then comes straight from a flip-flop, which keeps the stage
  // and command compare off the path to the SRAM address pins. The crossbar
  // tells a read from an entry by opcode bit 1.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_writes[b] = (command[OP_ENTRY] | command[OP_READ]) & (command_bank == 3'(b));
    end
  end

  // Register rank 3
  assign load = advance & in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  mau_gated_register #(
    .WIDTH(VECTOR_BITS + TABLES * (KEY_BITS + ROW_BITS) + BANKS * (TABLES + 5))
  ) u_rank (
    .clk(clk),
    .test_enable(test_enable),
    .load(load),
    .data_in({in_vector, in_keys, hashes, bank_tables, bank_sizes, bank_bases, bank_writes}),
    .data_out({out_vector, out_keys, out_hashes, out_bank_tables, out_bank_sizes, out_bank_bases, out_bank_writes})
  );

endmodule
