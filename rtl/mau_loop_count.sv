// Loop count
module mau_loop_count
  import mau_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic enter,
  input  logic leave,
  output logic admit
);

  localparam logic [QUEUE_ADDR_BITS:0] LIMIT = (QUEUE_ADDR_BITS + 1)'(QUEUE_DEPTH);

  logic                     leave_middle;
  logic [QUEUE_ADDR_BITS:0] count;

  // Register the exit pulse midway
  // The pulse crosses the whole block from the output skid, so the count
  // falls one cycle late. That only makes admission more cautious.
  always_ff @(posedge clk) begin
    if (reset) begin
      leave_middle <= 1'b0;
    end else begin
      leave_middle <= leave;
    end
  end

  // Count vectors inside the loop
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (enter & ~leave_middle) begin
      count <= count + 1'b1;
    end else if (~enter & leave_middle) begin
      count <= count - 1'b1;
    end
  end

  assign admit = (count < LIMIT);

  // Check the count
  count_limit: assert property (@(posedge clk) disable iff (reset !== 1'b0) count <= LIMIT);
  count_floor: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(leave_middle && !enter && count == '0));

endmodule
