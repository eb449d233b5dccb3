// Kanjiroba-MAU top level
module mau_top
  import mau_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 in_valid,
  output logic                 in_ready,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic [PASS_BITS-1:0] in_pass,
  input  logic [FLAG_BITS-1:0] in_flags,
  output logic                 out_valid,
  input  logic                 out_ready,
  output logic [DATA_BITS-1:0] out_data,
  output logic [PASS_BITS-1:0] out_pass,
  output logic [FLAG_BITS-1:0] out_flags,
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  localparam int HALF_BITS = VECTOR_BITS / 2;

  logic                   reset;
  logic [3:0]             stage_rst_n;
  logic                   input_valid;
  logic                   input_pop;
  logic [VECTOR_BITS-1:0] input_vector;
  logic [VECTOR_BITS-1:0] new_vector;
  logic                   admit;
  logic                   queue_valid;
  logic                   queue_pop;
  logic [VECTOR_BITS-1:0] queue_vector;
  logic [VECTOR_BITS-1:0] arbiter_vector;
  logic                   link_valid [5];
  logic                   link_ready [5];
  logic [DATA_BITS-1:0]   link_data [5];
  logic [PASS_BITS-1:0]   link_pass [5];
  logic [FLAG_BITS-1:0]   link_flags [5];
  logic                   split_output_next;
  logic                   split_output_valid;
  logic                   split_return_valid;
  logic [VECTOR_BITS-1:0] split_vector;
  logic                   north_valid;
  logic                   south_valid;
  logic [HALF_BITS-1:0]   north_vector;
  logic [HALF_BITS-1:0]   south_vector;
  logic                   monitor_start;
  logic                   monitor_sel;
  logic [CODE_BITS-1:0]   monitor_code;
  logic                   monitor_done;
  logic [15:0]            thermal_reading;
  logic [15:0]            voltage_reading;

  // Synchronize the reset
  mau_reset_control u_reset (
    .clk(clk),
    .rst_n(rst_n),
    .reset(reset),
    .stage_rst_n(stage_rst_n)
  );

  // Take vectors from the parser
  mau_skid #(
    .WIDTH(VECTOR_BITS)
  ) u_input_skid (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_vector({in_flags, in_pass, in_data}),
    .out_valid(input_valid),
    .out_vector(input_vector),
    .pop(input_pop)
  );

  // Check configuration vectors
  mau_config_decoder u_decoder (
    .clk(clk),
    .in_vector(input_vector),
    .thermal_reading(thermal_reading),
    .voltage_reading(voltage_reading),
    .out_vector(new_vector)
  );

  // Count vectors in the loop
  mau_loop_count u_loop_count (
    .clk(clk),
    .reset(reset),
    .enter(input_pop),
    .leave(split_output_valid),
    .admit(admit)
  );

  // Feed stage 1
  mau_pass_arbiter u_arbiter (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .return_valid(queue_valid),
    .return_vector(queue_vector),
    .return_pop(queue_pop),
    .new_valid(input_valid),
    .new_vector(new_vector),
    .new_pop(input_pop),
    .admit(admit),
    .out_valid(link_valid[0]),
    .out_ready(link_ready[0]),
    .out_vector(arbiter_vector)
  );

  assign link_data[0] = arbiter_vector[DATA_BITS-1:0];
  assign link_pass[0] = arbiter_vector[PASS_LSB +: PASS_BITS];
  assign link_flags[0] = arbiter_vector[FLAGS_LSB +: FLAG_BITS];

  // Run the stages
  mau_stage u_stage1 (
    .clk(clk),
    .rst_n(stage_rst_n[0]),
    .stage_id(2'd0),
    .in_valid(link_valid[0]),
    .in_ready(link_ready[0]),
    .in_data(link_data[0]),
    .in_pass(link_pass[0]),
    .in_flags(link_flags[0]),
    .out_valid(link_valid[1]),
    .out_ready(link_ready[1]),
    .out_data(link_data[1]),
    .out_pass(link_pass[1]),
    .out_flags(link_flags[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[6:4]),
    .scan_out(scan_out[6:4])
  );

  mau_stage u_stage2 (
    .clk(clk),
    .rst_n(stage_rst_n[1]),
    .stage_id(2'd1),
    .in_valid(link_valid[1]),
    .in_ready(link_ready[1]),
    .in_data(link_data[1]),
    .in_pass(link_pass[1]),
    .in_flags(link_flags[1]),
    .out_valid(link_valid[2]),
    .out_ready(link_ready[2]),
    .out_data(link_data[2]),
    .out_pass(link_pass[2]),
    .out_flags(link_flags[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[9:7]),
    .scan_out(scan_out[9:7])
  );

  mau_stage u_stage3 (
    .clk(clk),
    .rst_n(stage_rst_n[2]),
    .stage_id(2'd2),
    .in_valid(link_valid[2]),
    .in_ready(link_ready[2]),
    .in_data(link_data[2]),
    .in_pass(link_pass[2]),
    .in_flags(link_flags[2]),
    .out_valid(link_valid[3]),
    .out_ready(link_ready[3]),
    .out_data(link_data[3]),
    .out_pass(link_pass[3]),
    .out_flags(link_flags[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[12:10]),
    .scan_out(scan_out[12:10])
  );

  mau_stage u_stage4 (
    .clk(clk),
    .rst_n(stage_rst_n[3]),
    .stage_id(2'd3),
    .in_valid(link_valid[3]),
    .in_ready(link_ready[3]),
    .in_data(link_data[3]),
    .in_pass(link_pass[3]),
    .in_flags(link_flags[3]),
    .out_valid(link_valid[4]),
    .out_ready(link_ready[4]),
    .out_data(link_data[4]),
    .out_pass(link_pass[4]),
    .out_flags(link_flags[4]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:13]),
    .scan_out(scan_out[15:13])
  );

  // Tie the top's own chains
  assign scan_out[3:0] = 4'b0000;

  // Split the output of stage 4
  mau_egress_split u_split (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .in_valid(link_valid[4]),
    .in_ready(link_ready[4]),
    .in_vector({link_flags[4], link_pass[4], link_data[4]}),
    .output_next(split_output_next),
    .output_valid(split_output_valid),
    .return_valid(split_return_valid),
    .out_vector(split_vector)
  );

  // Hand vectors to the deparser
  mau_egress_skid u_output_skid (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .push(split_output_valid),
    .push_next(split_output_next),
    .push_vector(split_vector),
    .upstream_ready(link_ready[4]),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_vector({out_flags, out_pass, out_data})
  );

  // Carry returning vectors west
  mau_return_channel #(
    .WIDTH(HALF_BITS)
  ) u_return_north (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .in_valid(split_return_valid),
    .in_vector(split_vector[HALF_BITS-1:0]),
    .out_valid(north_valid),
    .out_vector(north_vector)
  );

  mau_return_channel #(
    .WIDTH(HALF_BITS)
  ) u_return_south (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .in_valid(split_return_valid),
    .in_vector(split_vector[VECTOR_BITS-1:HALF_BITS]),
    .out_valid(south_valid),
    .out_vector(south_vector)
  );

  // Queue returning vectors
  mau_resubmit_queue u_queue (
    .clk(clk),
    .reset(reset),
    .test_enable(scan_en),
    .push_north(north_valid),
    .push_south(south_valid),
    .push_vector({south_vector, north_vector}),
    .pop(queue_pop),
    .head_valid(queue_valid),
    .head_vector(queue_vector)
  );

  // Run the monitor
  tv_monitor u_monitor (
    .clk(clk),
    .start(monitor_start),
    .sel(monitor_sel),
    .code(monitor_code),
    .done(monitor_done)
  );

  mau_monitor_control u_monitor_control (
    .clk(clk),
    .reset(reset),
    .start(monitor_start),
    .sel(monitor_sel),
    .code(monitor_code),
    .done(monitor_done),
    .thermal_reading(thermal_reading),
    .voltage_reading(voltage_reading)
  );

  // Check ports and stage links in reset
  input_quiet: assert property (@(posedge clk) !((reset === 1'b1) && in_valid && in_ready));
  output_quiet: assert property (@(posedge clk) !((reset === 1'b1) && out_valid && out_ready));
  stage1_quiet: assert property (@(posedge clk) !((reset === 1'b1) && link_valid[0] && link_ready[0]));
  stage4_quiet: assert property (@(posedge clk) !((reset === 1'b1) && link_valid[4] && link_ready[4]));

  // Assertion helpers for the return bound
  // Only return_bound reads this block. Besides its own cycles with stage 1
  // not ready, a returning vector may wait for each such cycle since the
  // return path was last empty, because older returning vectors held by
  // those cycles go first. Stamps are 10 bits wide and the extension
  // saturates at 255, which is far beyond any wait that the bound allows.
  logic [9:0]                 ready_cycles;
  logic                       ready_last;
  logic [QUEUE_ADDR_BITS:0]   returns_waiting;
  logic [QUEUE_ADDR_BITS:0]   returns_next;
  logic [7:0]                 busy_low;
  logic [9:0]                 return_stamp [QUEUE_DEPTH];
  logic [9:0]                 oldest_stamp;
  logic [QUEUE_ADDR_BITS-1:0] stamp_write;
  logic [QUEUE_ADDR_BITS-1:0] stamp_read;
  logic [1:0]                 skid_count;
  logic [1:0]                 skid_return;
  logic                       skid_push;
  logic                       stage1_take;
  logic                       return_take;

  assign skid_push = queue_pop | input_pop;
  assign stage1_take = link_valid[0] & link_ready[0];
  assign return_take = stage1_take & skid_return[0];
  assign returns_next = returns_waiting + (QUEUE_ADDR_BITS + 1)'(split_return_valid) - (QUEUE_ADDR_BITS + 1)'(return_take);
  assign oldest_stamp = return_stamp[stamp_read];

  always_ff @(posedge clk) begin
    ready_last <= link_ready[0];
    if (split_return_valid) begin
      return_stamp[stamp_write] <= ready_cycles - 10'(ready_last) + 10'(busy_low);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_cycles <= '0;
      returns_waiting <= '0;
      busy_low <= '0;
      stamp_write <= '0;
      stamp_read <= '0;
      skid_count <= '0;
    end else begin
      ready_cycles <= ready_cycles + 10'(link_ready[0]);
      returns_waiting <= returns_next;
      if (returns_next == '0) begin
        busy_low <= '0;
      end else if ((returns_waiting != '0) & ~link_ready[0] & (busy_low != 8'hff)) begin
        busy_low <= busy_low + 1'b1;
      end
      if (split_return_valid) begin
        stamp_write <= stamp_write + 1'b1;
      end
      if (return_take) begin
        stamp_read <= stamp_read + 1'b1;
      end
      case ({skid_push, stage1_take})
        2'b10: begin
          skid_return[skid_count[0]] <= queue_pop;
          skid_count <= skid_count + 1'b1;
        end
        2'b01: begin
          skid_return[0] <= skid_return[1];
          skid_count <= skid_count - 1'b1;
        end
        2'b11: begin
          skid_return[0] <= (skid_count == 2'd1) ? queue_pop : skid_return[1];
          skid_return[1] <= queue_pop;
        end
        default: begin
        end
      endcase
    end
  end

  return_bound: assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !return_take || (signed'(10'(ready_cycles - oldest_stamp)) <= 10'sd8));

endmodule
