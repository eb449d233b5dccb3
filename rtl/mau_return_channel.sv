// Return bus channel register
module mau_return_channel #(
  parameter int WIDTH = 136
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_vector,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_vector
);

  logic gated_clk;

  // Register the valid
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  // Register the vector half
  mau_clock_gate u_gate (
    .clk(clk),
    .enable(in_valid),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_vector <= in_vector;
  end

endmodule
