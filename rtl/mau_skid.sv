// Two-entry skid buffer
module mau_skid #(
  parameter int WIDTH = 272
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             test_enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_vector,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_vector,
  input  logic             pop
);

  logic             ready_reg;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_vector;
  logic             push;
  logic             head_valid_next;
  logic             spare_valid_next;
  logic             head_load;
  logic             spare_load;
  logic [WIDTH-1:0] head_vector_next;

  // Accept while a slot is free
  assign in_ready = ready_reg & ~reset;
  assign push = in_valid & in_ready;

  // Compute next occupancy
  assign head_valid_next = push | spare_valid | (out_valid & ~pop);
  assign spare_valid_next = (spare_valid | (push & out_valid)) & ~pop;

  // Update occupancy and ready
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready_reg <= 1'b1;
    end else begin
      out_valid <= head_valid_next;
      spare_valid <= spare_valid_next;
      ready_reg <= ~spare_valid_next;
    end
  end

  // Load head and spare
  assign head_load = spare_valid ? pop : push & (~out_valid | pop);
  assign spare_load = push & out_valid & ~pop;
  assign head_vector_next = spare_valid ? spare_vector : in_vector;

  mau_gated_register #(
    .WIDTH(WIDTH)
  ) u_head (
    .clk(clk),
    .test_enable(test_enable),
    .load(head_load),
    .data_in(head_vector_next),
    .data_out(out_vector)
  );

  mau_gated_register #(
    .WIDTH(WIDTH)
  ) u_spare (
    .clk(clk),
    .test_enable(test_enable),
    .load(spare_load),
    .data_in(in_vector),
    .data_out(spare_vector)
  );

  // Check occupancy
  skid_no_overflow: assert property (@(posedge clk) push |-> !spare_valid);
  skid_no_underflow: assert property (@(posedge clk) pop |-> out_valid);

endmodule
