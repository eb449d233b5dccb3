// Output skid
module mau_egress_skid
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   push,
  input  logic                   push_next,
  input  logic [VECTOR_BITS-1:0] push_vector,
  output logic                   upstream_ready,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [VECTOR_BITS-1:0] out_vector
);

  // Use three entries, so that ready can stay high while one vector waits in
  // the head, one stands in the split register and one leaves stage 4.
  localparam logic [2:0] DEPTH = 3'd3;

  logic                   head_valid;
  logic [1:0]             spare_count;
  logic                   spare_write_pointer;
  logic                   spare_read_pointer;
  logic [VECTOR_BITS-1:0] spare_vector_0;
  logic [VECTOR_BITS-1:0] spare_vector_1;
  logic                   pop;
  logic                   spare_any;
  logic                   load_head;
  logic                   spare_write;
  logic                   spare_read;
  logic [2:0]             occupancy_next;
  logic                   ready_flop;
  logic                   head_clk;
  logic                   spare_clk_0;
  logic                   spare_clk_1;

  // Move entries
  // The head is empty only when the spares are empty too.
  assign pop = head_valid & out_ready;
  assign spare_any = (spare_count != 2'd0);
  assign load_head = (~head_valid | pop) & (push | spare_any);
  assign spare_read = load_head & spare_any;
  assign spare_write = push & (spare_any | (head_valid & ~pop));

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      spare_count <= 2'd0;
      spare_write_pointer <= 1'b0;
      spare_read_pointer <= 1'b0;
    end else begin
      head_valid <= load_head | (head_valid & ~pop);
      if (spare_write & ~spare_read) begin
        spare_count <= spare_count + 1'b1;
      end else if (~spare_write & spare_read) begin
        spare_count <= spare_count - 1'b1;
      end
      if (spare_write) begin
        spare_write_pointer <= ~spare_write_pointer;
      end
      if (spare_read) begin
        spare_read_pointer <= ~spare_read_pointer;
      end
    end
  end

  // Load ready from the next occupancy
  // Counting the vector that will stand in the split register next cycle
  // leaves room for one more transfer from stage 4. Ready resets low and
  // stays low for one cycle after reset, because stage 4 enters reset two
  // cycles after the top and could still offer an old vector.
  assign occupancy_next = 3'(head_valid) + 3'(spare_count) + 3'(push) - 3'(pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_flop <= 1'b0;
    end else begin
      ready_flop <= (occupancy_next + 3'(push_next)) < DEPTH;
    end
  end

  assign upstream_ready = ready_flop & ~reset;

  // Hold the head
  mau_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (~spare_any) begin
      out_vector <= push_vector;
    end else if (spare_read_pointer) begin
      out_vector <= spare_vector_1;
    end else begin
      out_vector <= spare_vector_0;
    end
  end

  // Hold the spares
  mau_clock_gate u_spare_gate_0 (
    .clk(clk),
    .enable(spare_write & ~spare_write_pointer),
    .test_enable(test_enable),
    .gated_clk(spare_clk_0)
  );

  always_ff @(posedge spare_clk_0) begin
    spare_vector_0 <= push_vector;
  end

  mau_clock_gate u_spare_gate_1 (
    .clk(clk),
    .enable(spare_write & spare_write_pointer),
    .test_enable(test_enable),
    .gated_clk(spare_clk_1)
  );

  always_ff @(posedge spare_clk_1) begin
    spare_vector_1 <= push_vector;
  end

  assign out_valid = head_valid & ~reset;

  // Check occupancy
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) occupancy_next <= DEPTH);

endmodule
