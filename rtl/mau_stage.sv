// Match-action stage
module mau_stage
  import mau_pkg::*;
#(
  parameter int TABLES = mau_pkg::TABLES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           stage_id,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [PASS_BITS-1:0] in_pass,
  input  logic [FLAG_BITS-1:0] in_flags,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [DATA_BITS-1:0] out_data,
  output logic [PASS_BITS-1:0] out_pass,
  output logic [FLAG_BITS-1:0] out_flags,
  input  logic                 scan_en,
  input  logic [2:0]           scan_in,
  output logic [2:0]           scan_out
);

  logic                              rst_n_reg;
  logic                              input_rst_n_reg;
  logic                              output_rst_n_reg;
  logic                              reset;
  logic                              input_reset;
  logic                              output_reset;
  logic [1:0]                        stage_id_reg;
  logic                              advance;

  logic                              rank1_valid;
  logic [VECTOR_BITS-1:0]            rank1_vector;
  logic                              rank1_pop;

  logic                              rank2_valid;
  logic [VECTOR_BITS-1:0]            rank2_vector;
  logic [TABLES-1:0][KEY_BITS-1:0]   rank2_keys;

  logic                              rank3_valid;
  logic [VECTOR_BITS-1:0]            rank3_vector;
  logic [TABLES-1:0][KEY_BITS-1:0]   rank3_keys;
  logic [TABLES-1:0][ROW_BITS-1:0]   rank3_hashes;
  logic [BANKS-1:0][TABLES-1:0]      rank3_bank_tables;
  logic [BANKS-1:0][1:0]             rank3_bank_sizes;
  logic [BANKS-1:0][1:0]             rank3_bank_bases;
  logic [BANKS-1:0]                  rank3_bank_writes;

  logic [BANKS-1:0]                  bank_enable;
  logic [BANKS-1:0]                  bank_write;
  logic [BANKS-1:0][ROW_BITS-1:0]    bank_address;
  logic [63:0]                       bank_write_data;
  logic [BANKS-1:0][63:0]            bank_read_data;

  logic                              rank4_valid;
  logic [VECTOR_BITS-1:0]            rank4_vector;
  logic [BANKS-1:0][TABLES-1:0]      rank4_bank_lookups;
  logic [BANKS-1:0][KEY_BITS-1:0]    rank4_bank_keys;
  logic [TABLES-1:0][31:0]           rank4_table_keys;

  logic                              rank5_valid;
  logic [VECTOR_BITS-1:0]            rank5_vector;
  logic [BANKS-1:0][TABLES-1:0]      rank5_bank_hits;
  logic [BANKS-1:0][DATUM_BITS-1:0]  rank5_bank_datums;
  logic [TABLES-1:0][31:0]           rank5_table_keys;

  logic                              rank6_valid;
  logic [VECTOR_BITS-1:0]            rank6_vector;
  logic [TABLES-1:0]                 rank6_table_hits;
  logic [TABLES-1:0][DATUM_BITS-1:0] rank6_table_datums;
  logic [TABLES-1:0][31:0]           rank6_table_keys;

  logic                              rank7_valid;
  logic [VECTOR_BITS-1:0]            rank7_vector;

  logic                              output_valid;
  logic [VECTOR_BITS-1:0]            output_vector;
  logic                              output_pop;

  // Register reset and stage number. The port gates take reset copies of their
  // own to keep the paths to in_ready and out_valid off the pipeline's reset tree.
  always_ff @(posedge clk) begin
    rst_n_reg <= rst_n;
    input_rst_n_reg <= rst_n;
    output_rst_n_reg <= rst_n;
    stage_id_reg <= stage_id;
  end

  assign reset = ~rst_n_reg;
  assign input_reset = ~input_rst_n_reg;
  assign output_reset = ~output_rst_n_reg;

  // Buffer the input (rank 1)
  mau_skid #(
    .WIDTH(VECTOR_BITS)
  ) u_input_skid (
    .clk(clk),
    .reset(input_reset),
    .test_enable(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_vector({in_flags, in_pass, in_data}),
    .out_valid(rank1_valid),
    .out_vector(rank1_vector),
    .pop(rank1_pop)
  );

  assign rank1_pop = advance & rank1_valid;

  // Extract keys (rank 2)
  mau_key_extractor #(
    .TABLES(TABLES)
  ) u_key_extractor (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .advance(advance),
    .stage_id(stage_id_reg),
    .in_valid(rank1_valid),
    .in_vector(rank1_vector),
    .out_valid(rank2_valid),
    .out_vector(rank2_vector),
    .out_keys(rank2_keys)
  );

  // Hash keys and read the map (rank 3)
  mau_hash_unit #(
    .TABLES(TABLES)
  ) u_hash_unit (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .advance(advance),
    .stage_id(stage_id_reg),
    .in_valid(rank2_valid),
    .in_vector(rank2_vector),
    .in_keys(rank2_keys),
    .out_valid(rank3_valid),
    .out_vector(rank3_vector),
    .out_keys(rank3_keys),
    .out_hashes(rank3_hashes),
    .out_bank_tables(rank3_bank_tables),
    .out_bank_sizes(rank3_bank_sizes),
    .out_bank_bases(rank3_bank_bases),
    .out_bank_writes(rank3_bank_writes)
  );

  // Drive the banks (rank 4)
  mau_bank_crossbar #(
    .TABLES(TABLES)
  ) u_bank_crossbar (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .advance(advance),
    .stage_id(stage_id_reg),
    .in_valid(rank3_valid),
    .in_vector(rank3_vector),
    .in_keys(rank3_keys),
    .in_hashes(rank3_hashes),
    .in_bank_tables(rank3_bank_tables),
    .in_bank_sizes(rank3_bank_sizes),
    .in_bank_bases(rank3_bank_bases),
    .in_bank_writes(rank3_bank_writes),
    .bank_enable(bank_enable),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_write_data(bank_write_data),
    .out_valid(rank4_valid),
    .out_vector(rank4_vector),
    .out_bank_lookups(rank4_bank_lookups),
    .out_bank_keys(rank4_bank_keys),
    .out_table_keys(rank4_table_keys)
  );

  // Place the banks
  mau_bank_ram u_bank0 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[0]),
    .write(bank_write[0]),
    .address(bank_address[0]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[0])
  );

  mau_bank_ram u_bank1 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[1]),
    .write(bank_write[1]),
    .address(bank_address[1]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[1])
  );

  mau_bank_ram u_bank2 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[2]),
    .write(bank_write[2]),
    .address(bank_address[2]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[2])
  );

  mau_bank_ram u_bank3 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[3]),
    .write(bank_write[3]),
    .address(bank_address[3]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[3])
  );

  mau_bank_ram u_bank4 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[4]),
    .write(bank_write[4]),
    .address(bank_address[4]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[4])
  );

  mau_bank_ram u_bank5 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[5]),
    .write(bank_write[5]),
    .address(bank_address[5]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[5])
  );

  mau_bank_ram u_bank6 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[6]),
    .write(bank_write[6]),
    .address(bank_address[6]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[6])
  );

  mau_bank_ram u_bank7 (
    .clk(clk),
    .test_enable(scan_en),
    .enable(bank_enable[7]),
    .write(bank_write[7]),
    .address(bank_address[7]),
    .write_data(bank_write_data),
    .read_data(bank_read_data[7])
  );

  // Compare ways (rank 5)
  mau_way_compare #(
    .TABLES(TABLES)
  ) u_way_compare (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .advance(advance),
    .stage_id(stage_id_reg),
    .in_valid(rank4_valid),
    .in_vector(rank4_vector),
    .in_bank_lookups(rank4_bank_lookups),
    .in_bank_keys(rank4_bank_keys),
    .in_table_keys(rank4_table_keys),
    .read_data(bank_read_data),
    .out_valid(rank5_valid),
    .out_vector(rank5_vector),
    .out_bank_hits(rank5_bank_hits),
    .out_bank_datums(rank5_bank_datums),
    .out_table_keys(rank5_table_keys)
  );

  // Select hits (rank 6)
  mau_hit_select #(
    .TABLES(TABLES)
  ) u_hit_select (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .advance(advance),
    .in_valid(rank5_valid),
    .in_vector(rank5_vector),
    .in_bank_hits(rank5_bank_hits),
    .in_bank_datums(rank5_bank_datums),
    .in_table_keys(rank5_table_keys),
    .out_valid(rank6_valid),
    .out_vector(rank6_vector),
    .out_table_hits(rank6_table_hits),
    .out_table_datums(rank6_table_datums),
    .out_table_keys(rank6_table_keys)
  );

  // Apply actions (rank 7)
  mau_action_unit #(
    .TABLES(TABLES)
  ) u_action_unit (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .advance(advance),
    .stage_id(stage_id_reg),
    .in_valid(rank6_valid),
    .in_vector(rank6_vector),
    .in_table_hits(rank6_table_hits),
    .in_table_datums(rank6_table_datums),
    .in_table_keys(rank6_table_keys),
    .out_valid(rank7_valid),
    .out_vector(rank7_vector)
  );

  // Buffer the output (rank 8). Its ready flip-flop is the stage's advance.
  mau_skid #(
    .WIDTH(VECTOR_BITS)
  ) u_output_skid (
    .clk(clk),
    .reset(output_reset),
    .test_enable(scan_en),
    .in_valid(rank7_valid),
    .in_ready(advance),
    .in_vector(rank7_vector),
    .out_valid(output_valid),
    .out_vector(output_vector),
    .pop(output_pop)
  );

  assign out_valid = output_valid & ~output_reset;
  assign output_pop = out_valid & out_ready;
  assign {out_flags, out_pass, out_data} = output_vector;

  // Tie scan outputs until stitching
  assign scan_out = 3'b000;

  // Keep the ports idle in reset
  reset_ports_idle: assert property (@(posedge clk) reset |-> !in_ready && !out_valid);
  reset_no_input: assert property (@(posedge clk) reset |-> !(in_valid && in_ready));
  reset_no_output: assert property (@(posedge clk) reset |-> !(out_valid && out_ready));

  // Latency checker state, read by the assertions alone. Each accepted vector
  // is stamped with the count of cycles in which the stage advanced. The usual
  // latency is 8 cycles, and a vector that waits in the input skid's spare
  // entry takes the ninth.
  localparam int LATENCY_BOUND = 9;

  logic [15:0][7:0] check_stamps;
  logic [3:0]       check_write;
  logic [3:0]       check_read;
  logic [7:0]       check_moves;
  logic [7:0]       check_moves_next;
  logic             check_shown;
  logic             check_accepted;
  logic             check_presented;

  assign check_accepted = in_valid & in_ready;
  assign check_presented = out_valid & ~check_shown;
  assign check_moves_next = check_moves + 8'(advance);

  always_ff @(posedge clk) begin
    if (reset) begin
      check_write <= '0;
      check_read <= '0;
      check_moves <= '0;
      check_shown <= 1'b0;
    end else begin
      check_write <= check_write + 4'(check_accepted);
      check_read <= check_read + 4'(check_presented);
      check_moves <= check_moves_next;
      check_shown <= out_valid & ~output_pop;
    end
    if (check_accepted) begin
      check_stamps[check_write] <= check_moves_next;
    end
  end

  // Present each accepted vector once, within the bound
  output_was_accepted: assert property (@(posedge clk) disable iff (reset)
    check_presented |-> check_read != check_write);
  latency_bound: assert property (@(posedge clk) disable iff (reset)
    check_presented |-> 8'd1 + check_moves - check_stamps[check_read] <= 8'(LATENCY_BOUND));

endmodule
