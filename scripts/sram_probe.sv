// SRAM clock gate activity probe

module mau_sram_gate_probe (
  input logic clk,
  input logic enable,
  input logic test_enable,
  input logic gated_clk
);

  longint cycles;
  longint enabled;
  longint unknown;
  longint edges;

  initial begin
    cycles = 0;
    enabled = 0;
    unknown = 0;
    edges = 0;
  end

  // Count the cycles in which the gate lets the edge through
  // The latch follows the enables while the clock is low, so the values just
  // before the rising edge decide the cycle.
  always @(posedge clk) begin
    cycles++;
    if ((enable | test_enable) === 1'b1) begin
      enabled++;
    end else if ((enable | test_enable) !== 1'b0) begin
      unknown++;
    end
  end

  // Count the edges at the SRAM pin as a cross-check
  always @(posedge gated_clk) begin
    edges++;
  end

  final begin
    $display("SRAM gate %m cycles %0d enabled %0d unknown %0d edges %0d", cycles, enabled, unknown, edges);
  end

endmodule

bind mau_sram_clock_gate mau_sram_gate_probe u_sram_probe (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable),
  .gated_clk(gated_clk)
);
