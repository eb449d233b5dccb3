// Hit select
module mau_hit_select
  import mau_pkg::*;
#(
  parameter int TABLES = mau_pkg::TABLES
) (
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              test_enable,
  input  logic                              advance,
  input  logic                              in_valid,
  input  logic [VECTOR_BITS-1:0]            in_vector,
  input  logic [BANKS-1:0][TABLES-1:0]      in_bank_hits,
  input  logic [BANKS-1:0][DATUM_BITS-1:0]  in_bank_datums,
  input  logic [TABLES-1:0][31:0]           in_table_keys,
  output logic                              out_valid,
  output logic [VECTOR_BITS-1:0]            out_vector,
  output logic [TABLES-1:0]                 out_table_hits,
  output logic [TABLES-1:0][DATUM_BITS-1:0] out_table_datums,
  output logic [TABLES-1:0][31:0]           out_table_keys
);

  logic [TABLES-1:0]                        table_hits;
  logic [TABLES-1:0][DATUM_BITS-1:0]        table_datums;
  logic                                     load;

  // Take the lowest hitting bank of each table
  always_comb begin
    for (int t = 0; t < TABLES; t++) begin
      table_hits[t] = 1'b0;
      table_datums[t] = '0;
      for (int b = BANKS - 1; b >= 0; b--) begin
        if (in_bank_hits[b][t]) begin
          table_hits[t] = 1'b1;
          table_datums[t] = in_bank_datums[b];
        end
      end
    end
  end

  // Register rank 6
  assign load = advance & in_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= in_valid;
    end
  end

  mau_gated_register #(
    .WIDTH(VECTOR_BITS + TABLES * (1 + DATUM_BITS + 32))
  ) u_rank (
    .clk(clk),
    .test_enable(test_enable),
    .load(load),
    .data_in({in_vector, table_hits, table_datums, in_table_keys}),
    .data_out({out_vector, out_table_hits, out_table_datums, out_table_keys})
  );

endmodule
