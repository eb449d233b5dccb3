// Clock-gated data register
module mau_gated_register #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             test_enable,
  input  logic             load,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic gated_clk;

  mau_clock_gate u_gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
