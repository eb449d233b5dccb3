// Egress split
module mau_egress_split
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   in_valid,
  input  logic                   in_ready,
  input  logic [VECTOR_BITS-1:0] in_vector,
  output logic                   output_next,
  output logic                   output_valid,
  output logic                   return_valid,
  output logic [VECTOR_BITS-1:0] out_vector
);

  localparam logic [PASS_BITS-1:0] LAST_PASS = PASS_BITS'(PASSES - 1);

  logic                   take;
  logic                   resubmit;
  logic                   last_pass;
  logic                   to_return;
  logic [PASS_BITS-1:0]   pass;
  logic [VECTOR_BITS-1:0] split_vector;
  logic                   gated_clk;

  // Route the vector
  assign take = in_valid & in_ready;
  assign pass = in_vector[PASS_LSB +: PASS_BITS];
  assign resubmit = in_vector[FLAGS_LSB + FLAG_RESUBMIT];
  assign last_pass = (pass == LAST_PASS);
  assign to_return = resubmit & ~in_vector[FLAGS_LSB + FLAG_DROP] & ~in_vector[FLAGS_LSB + FLAG_ERROR] & ~last_pass;
  assign output_next = take & ~to_return;

  // Raise the pass, or refuse a fifth pass
  always_comb begin
    split_vector = in_vector;
    split_vector[PASS_LSB +: PASS_BITS] = pass + PASS_BITS'(to_return);
    split_vector[FLAGS_LSB + FLAG_RESUBMIT] = resubmit & ~last_pass;
    split_vector[FLAGS_LSB + FLAG_ERROR] = in_vector[FLAGS_LSB + FLAG_ERROR] | (resubmit & last_pass);
  end

  // Register the split
  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      output_valid <= output_next;
      return_valid <= take & to_return;
    end
  end

  mau_clock_gate u_gate (
    .clk(clk),
    .enable(take),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_vector <= split_vector;
  end

endmodule
