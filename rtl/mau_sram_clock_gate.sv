// SRAM clock gate wrapper
// A strong latch-based integrated gate drives one SRAM clock pin directly.
// The register gates' cell (mau_clock_gate) is too weak for an SRAM clock
// pin's load; this one keeps the pin's slew inside the clock slew limit.
module mau_sram_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

endmodule
