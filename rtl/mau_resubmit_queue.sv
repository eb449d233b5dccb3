// Resubmit queue
module mau_resubmit_queue
  import mau_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   test_enable,
  input  logic                   push_north,
  input  logic                   push_south,
  input  logic [VECTOR_BITS-1:0] push_vector,
  input  logic                   pop,
  output logic                   head_valid,
  output logic [VECTOR_BITS-1:0] head_vector
);

  localparam int WORD_BITS = 64;
  localparam int NORTH_RAMS = 3;
  localparam logic [QUEUE_ADDR_BITS:0] LIMIT = (QUEUE_ADDR_BITS + 1)'(QUEUE_DEPTH);

  logic [QUEUE_ADDR_BITS-1:0]      write_address;
  logic [QUEUE_ADDR_BITS-1:0]      read_address;
  logic [QUEUE_ADDR_BITS:0]        count;
  logic                            fetch_valid;
  logic                            load_head;
  logic                            read;
  logic                            write_north;
  logic                            write_south;
  logic                            read_enable;
  logic [QUEUE_RAMS*WORD_BITS-1:0] write_data;
  logic [QUEUE_RAMS*WORD_BITS-1:0] read_data;
  logic                            head_clk;

  // Advance the read pipeline
  // An entry is read only once count shows it, which is the cycle after its
  // write. The SRAM's read register keeps its word while no read is made, so
  // it serves as the stage in front of the prefetch register.
  assign load_head = fetch_valid & (~head_valid | pop);
  assign read = (count != '0) & (~fetch_valid | load_head);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_address <= '0;
      read_address <= '0;
      count <= '0;
      fetch_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (push_north) begin
        write_address <= write_address + 1'b1;
      end
      if (read) begin
        read_address <= read_address + 1'b1;
      end
      if (push_north & ~read) begin
        count <= count + 1'b1;
      end else if (~push_north & read) begin
        count <= count - 1'b1;
      end
      fetch_valid <= read | (fetch_valid & ~load_head);
      head_valid <= load_head | (head_valid & ~pop);
    end
  end

  // Hold the SRAM enables low in scan
  assign write_north = push_north & ~test_enable;
  assign write_south = push_south & ~test_enable;
  assign read_enable = read & ~test_enable;

  // Store the vector in five SRAMs
  // Each return channel writes the SRAMs of its own half.
  assign write_data = {{(QUEUE_RAMS * WORD_BITS - VECTOR_BITS){1'b0}}, push_vector};

  for (genvar ram = 0; ram < QUEUE_RAMS; ram++) begin : g_ram
    mau_queue_ram u_ram (
      .clk(clk),
      .test_enable(test_enable),
      .write(ram < NORTH_RAMS ? write_north : write_south),
      .write_address(write_address),
      .write_data(write_data[ram*WORD_BITS +: WORD_BITS]),
      .read(read_enable),
      .read_address(read_address),
      .read_data(read_data[ram*WORD_BITS +: WORD_BITS])
    );
  end

  // Hold the head in the prefetch register
  mau_clock_gate u_head_gate (
    .clk(clk),
    .enable(load_head),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_vector <= read_data[VECTOR_BITS-1:0];
  end

  // Check pointers and halves
  halves_agree: assert property (@(posedge clk) disable iff (reset !== 1'b0) push_north == push_south);
  no_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push_north && count == LIMIT));
  no_underflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !pop || head_valid);
  no_same_address: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push_north && read && write_address == read_address));

endmodule
