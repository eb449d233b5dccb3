// Reset synchronizer and stage copies
module mau_reset_control (
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset,
  output logic [3:0] stage_rst_n
);

  logic rst_n_sync;

  // Synchronize the pin
  mau_sync2 u_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(rst_n_sync)
  );

  assign reset = ~rst_n_sync;

  // Register one copy for each stage
  // The copies are placed beside their stages, so synthesis must keep all four.
  always_ff @(posedge clk) begin
    stage_rst_n <= {4{rst_n_sync}};
  end

endmodule
