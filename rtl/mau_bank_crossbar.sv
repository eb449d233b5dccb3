// Bank crossbar
module mau_bank_crossbar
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
  input  logic [TABLES-1:0][ROW_BITS-1:0]  in_hashes,
  input  logic [BANKS-1:0][TABLES-1:0]     in_bank_tables,
  input  logic [BANKS-1:0][1:0]            in_bank_sizes,
  input  logic [BANKS-1:0][1:0]            in_bank_bases,
  input  logic [BANKS-1:0]                 in_bank_writes,
  output logic [BANKS-1:0]                 bank_enable,
  output logic [BANKS-1:0]                 bank_write,
  output logic [BANKS-1:0][ROW_BITS-1:0]   bank_address,
  output logic [63:0]                      bank_write_data,
  output logic                             out_valid,
  output logic [VECTOR_BITS-1:0]           out_vector,
  output logic [BANKS-1:0][TABLES-1:0]     out_bank_lookups,
  output logic [BANKS-1:0][KEY_BITS-1:0]   out_bank_keys,
  output logic [TABLES-1:0][31:0]          out_table_keys
);

  logic [ROW_BITS-1:0]                     command_row;
  logic [KEY_BITS-1:0]                     command_value48;
  logic [15:0]                             command_value16;
  logic                                    lookup;
  logic                                    command_read;
  logic [BANKS-1:0]                        entry;
  logic [BANKS-1:0]                        read;
  logic [BANKS-1:0]                        fetch;
  logic [BANKS-1:0]                        write;
  logic [BANKS-1:0][ROW_BITS-1:0]          row;
  logic [BANKS-1:0][KEY_BITS-1:0]          bank_keys;
  logic [BANKS-1:0][TABLES-1:0]            bank_lookups;
  logic [TABLES-1:0][31:0]                 table_keys;
  logic [BANKS-1:0]                        shadow_read;
  logic [BANKS-1:0][ROW_BITS-1:0]          shadow_address;
  logic                                    load;

  // Slice the entry command's fields
  mau_command_decode u_command (
    .vector(in_vector),
    .stage_id(stage_id),
    .command(),
    .pass(),
    .table_number(),
    .bank(),
    .row(command_row),
    .value48(command_value48),
    .value16(command_value16)
  );

  // Look up plain vectors only
  assign lookup = in_valid & ~in_vector[FLAGS_LSB + FLAG_CONFIG] & ~in_vector[FLAGS_LSB + FLAG_BYPASS];

  // Tell a read (opcode 7) from an entry (opcode 5)
  assign command_read = in_vector[9];

  // Route each table's hash and key to its banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [ROW_BITS-1:0] hash;
      hash = '0;
      bank_keys[b] = '0;
      for (int t = 0; t < TABLES; t++) begin
        hash = hash | ({ROW_BITS{in_bank_tables[b][t]}} & in_hashes[t]);
        bank_keys[b] = bank_keys[b] | ({KEY_BITS{in_bank_tables[b][t]}} & in_keys[t]);
      end

      entry[b] = in_valid & in_bank_writes[b];
      read[b] = lookup & (|in_bank_tables[b]);
      fetch[b] = read[b] | (entry[b] & command_read);
      write[b] = entry[b] & ~command_read;
      bank_lookups[b] = lookup ? in_bank_tables[b] : '0;

      case (in_bank_sizes[b])
        RANGE_ALL: row[b] = hash;
        RANGE_HALF: row[b] = {in_bank_bases[b][0], hash[6:0]};
        default: row[b] = {in_bank_bases[b], hash[5:0]};
      endcase
      if (entry[b]) begin
        row[b] = command_row;
      end
    end
  end

  // Drive the SRAM pins. While the stage holds, each bank repeats its last read
  // to keep the held vector's read data. After a write the bank stays idle
  // instead, because the written datum has already moved on.
  for (genvar b = 0; b < BANKS; b++) begin : bank_port
    mau_gated_register #(
      .WIDTH(ROW_BITS + 1)
    ) u_shadow (
      .clk(clk),
      .test_enable(test_enable),
      .load(advance),
      .data_in({fetch[b], row[b]}),
      .data_out({shadow_read[b], shadow_address[b]})
    );

    assign bank_enable[b] = ~test_enable & ~reset & (advance ? fetch[b] | write[b] : shadow_read[b]);
    assign bank_write[b] = advance & write[b];
    assign bank_address[b] = advance ? row[b] : shadow_address[b];

    // Check the replay and scan rules
    bank_hold_replays_read: assert property (@(posedge clk) disable iff (reset)
      !advance && bank_enable[b] |-> $past(bank_enable[b] && !bank_write[b]) && !bank_write[b] && bank_address[b] == $past(bank_address[b]));
    bank_idle_in_scan: assert property (@(posedge clk) test_enable |-> !bank_enable[b]);
  end

  // Share the entry word across banks
  assign bank_write_data = {command_value48, command_value16};

  // Register rank 4
  for (genvar t = 0; t < TABLES; t++) begin : table_key
    assign table_keys[t] = in_keys[t][31:0];
  end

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
    .data_in({in_vector, bank_lookups, table_keys}),
    .data_out({out_vector, out_bank_lookups, out_table_keys})
  );

  // Load a bank's key only for its lookups
  for (genvar b = 0; b < BANKS; b++) begin : bank_key
    mau_gated_register #(
      .WIDTH(KEY_BITS)
    ) u_key (
      .clk(clk),
      .test_enable(test_enable),
      .load(advance & read[b]),
      .data_in(bank_keys[b]),
      .data_out(out_bank_keys[b])
    );
  end

endmodule
