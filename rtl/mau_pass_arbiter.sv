// Pass arbitration
module mau_pass_arbiter
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   return_valid,
  input  logic [VECTOR_BITS-1:0] return_vector,
  output logic                   return_pop,
  input  logic                   new_valid,
  input  logic [VECTOR_BITS-1:0] new_vector,
  output logic                   new_pop,
  input  logic                   admit,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [VECTOR_BITS-1:0] out_vector
);

  logic                   offer_new;
  logic                   skid_ready;
  logic                   skid_valid;
  logic [VECTOR_BITS-1:0] chosen;

  // Take the queue head first
  assign offer_new = new_valid & admit;
  assign return_pop = return_valid & skid_ready;
  assign new_pop = offer_new & ~return_valid & skid_ready;

  // Clear resubmit and the hit bits
  always_comb begin
    chosen = return_valid ? return_vector : new_vector;
    chosen[FLAGS_LSB + FLAG_RESUBMIT] = 1'b0;
    chosen[FLAGS_LSB + FLAG_HIT_BASE +: STAGES] = '0;
  end

  // Register towards stage 1
  mau_skid #(
    .WIDTH(VECTOR_BITS)
  ) u_skid (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .in_valid(return_valid | offer_new),
    .in_ready(skid_ready),
    .in_vector(chosen),
    .out_valid(skid_valid),
    .out_vector(out_vector),
    .pop(out_valid & out_ready)
  );

  // Hide the head while in reset
  // The stage enters reset two cycles after the top, so it could still take a vector.
  assign out_valid = skid_valid & ~reset;

endmodule
