// Action unit
module mau_action_unit
  import mau_pkg::*;
#(
  parameter int TABLES = mau_pkg::TABLES
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,
  input  logic                              advance,
  input  logic [1:0]                        stage_id,
  input  logic                              in_valid,
  input  logic [VECTOR_BITS-1:0]            in_vector,
  input  logic [TABLES-1:0]                 in_table_hits,
  input  logic [TABLES-1:0][DATUM_BITS-1:0] in_table_datums,
  input  logic [TABLES-1:0][31:0]           in_table_keys,
  output logic                              out_valid,
  output logic [VECTOR_BITS-1:0]            out_vector
);

  // Action word fields
  localparam int ACTION_BITS = 13;
  localparam int ACTION_WRITE = 0;
  localparam int ACTION_HALFWORD = 4;
  localparam int ACTION_CARRY = 8;
  localparam int ACTION_RESUBMIT_HIT = 9;
  localparam int ACTION_RESUBMIT_MISS = 10;
  localparam int ACTION_DROP_HIT = 11;
  localparam int ACTION_DROP_MISS = 12;

  // Carried key goes to bytes 26 to 31
  localparam int CARRY_LSB = 8 * 26;

  logic [15:0]                              command;
  logic [PASS_BITS-1:0]                     command_pass;
  logic [2:0]                               command_table;
  logic [15:0]                              command_value16;
  logic [TABLES-1:0][ACTION_BITS-1:0]       actions;
  logic                                     lookup;
  logic [FLAG_BITS-1:0]                     flags;
  logic [DATA_BITS-1:0]                     data;
  logic                                     carried;
  logic [TABLES-1:0]                        table_hits;
  logic                                     any_hit;
  logic                                     resubmit;
  logic                                     drop;
  logic                                     done;
  logic [VECTOR_BITS-1:0]                   vector;
  logic                                     load;

  // Decode action commands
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

  // Store actions at this rank
  mau_setting_store #(
    .COLUMNS(TABLES),
    .WORD_BITS(ACTION_BITS)
  ) u_actions (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .write(advance & in_valid & command[OP_ACTION]),
    .write_pass(command_pass),
    .write_column(command_table),
    .write_word(command_value16[ACTION_BITS-1:0]),
    .read_pass(in_vector[PASS_LSB +: PASS_BITS]),
    .read_words(actions)
  );

  assign lookup = ~in_vector[FLAGS_LSB + FLAG_CONFIG] & ~in_vector[FLAGS_LSB + FLAG_BYPASS];
  assign table_hits = in_table_hits & {TABLES{lookup}};
  assign any_hit = |table_hits;
  assign done = command[OP_OFFSET] | command[OP_SEED] | command[OP_MAP] | command[OP_ACTION] | command[OP_ENTRY] | command[OP_READ];

  // Collect resubmit and drop requests
  always_comb begin
    resubmit = 1'b0;
    drop = 1'b0;
    for (int t = 0; t < TABLES; t++) begin
      if (table_hits[t]) begin
        resubmit = resubmit | actions[t][ACTION_RESUBMIT_HIT];
        drop = drop | actions[t][ACTION_DROP_HIT];
      end else if (lookup) begin
        resubmit = resubmit | actions[t][ACTION_RESUBMIT_MISS];
        drop = drop | actions[t][ACTION_DROP_MISS];
      end
    end
  end

  // Write data in table order, then the carried key of the lowest table
  always_comb begin
    data = in_vector[DATA_BITS-1:0];
    for (int h = 0; h < DATA_BITS / 16; h++) begin
      for (int t = 0; t < TABLES; t++) begin
        if (table_hits[t] & actions[t][ACTION_WRITE] & (actions[t][ACTION_HALFWORD +: 4] == 4'(h))) begin
          data[16 * h +: 16] = in_table_datums[t];
        end
      end
    end

    carried = 1'b0;
    for (int t = 0; t < TABLES; t++) begin
      if (table_hits[t] & actions[t][ACTION_CARRY] & ~carried) begin
        data[CARRY_LSB +: DATUM_BITS + 32] = {in_table_datums[t], in_table_keys[t]};
      end
      carried = carried | (table_hits[t] & actions[t][ACTION_CARRY]);
    end
  end

  // Raise flags, never clear them
  always_comb begin
    flags = in_vector[FLAGS_LSB +: FLAG_BITS];
    flags[FLAG_RESUBMIT] = flags[FLAG_RESUBMIT] | resubmit;
    flags[FLAG_DROP] = flags[FLAG_DROP] | drop;
    flags[FLAG_DONE] = flags[FLAG_DONE] | done;
    flags[FLAG_HIT_BASE +: 4] = flags[FLAG_HIT_BASE +: 4] | ({3'b000, any_hit} << stage_id);
  end

  assign vector = {flags, in_vector[PASS_LSB +: PASS_BITS], data};

  // Register rank 7
  assign load = advance & in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  mau_gated_register #(
    .WIDTH(VECTOR_BITS)
  ) u_rank (
    .clk(clk),
    .test_enable(test_enable),
    .load(load),
    .data_in(vector),
    .data_out(out_vector)
  );

endmodule
