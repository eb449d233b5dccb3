// Queue SRAM wrapper, 64 x 64, one write port and one read port
// Each port's clock runs only in cycles in which that port is enabled, or in
// scan, where the enables are held low and the clocks are free. With its read
// clock stopped the SRAM holds its last read word.
module mau_queue_ram (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clk;
  logic read_clk;

  mau_sram_clock_gate u_write_gate (
    .clk(clk),
    .enable(write),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  mau_sram_clock_gate u_read_gate (
    .clk(clk),
    .enable(read),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  fakeregfile_64x64 u_ram (
    .wclk(write_clk),
    .wen_in(write),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rclk(read_clk),
    .ren_in(read),
    .raddr_in(read_address),
    .rdata_out(read_data)
  );

endmodule
