// Four-state reset testbench of the top level
module mau_fourstate_tb;

  localparam int FIRST_RESET = 10;
  localparam int SECOND_RESET = 1;
  localparam int VECTORS = 40;
  localparam int WATCHDOG = 3000;

  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic         in_ready;
  logic [255:0] in_data;
  logic [1:0]   in_pass;
  logic [13:0]  in_flags;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [1:0]   out_pass;
  logic [13:0]  out_flags;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  mau_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_pass(in_pass),
    .in_flags(in_flags),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_pass(out_pass),
    .out_flags(out_flags),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock of 1 ns
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int           failures;
  int           edges;
  int           sent;
  int           received;
  int           dropped;
  int           resets;
  logic [271:0] expected [$];

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("[%0d] ERROR %s", edges, message);
    end
  endfunction

  function automatic logic [271:0] random_vector(int index);
    logic [271:0] vector;
    for (int word = 0; word < 8; word++) begin
      vector[32 * word +: 32] = $urandom;
    end
    vector[15:0] = 16'(index);
    vector[257:256] = 2'($urandom);
    vector[271:258] = '0;
    return vector;
  endfunction

  // Follow the reset as the specification states it
  // rst_n passes two flip-flops into the top's reset, and each stage is in
  // reset two cycles after the top.
  logic [3:0] sampled;
  logic       top_in_reset;
  logic       stage_in_reset;
  logic       first_after_reset;

  assign top_in_reset = !sampled[1];
  assign stage_in_reset = !sampled[3];

  // Watch the link controls at the stage ports
  logic [15:0] links;
  logic [7:0]  stage_offers;

  assign links = {dut.u_stage1.in_valid, dut.u_stage1.in_ready, dut.u_stage1.out_valid, dut.u_stage1.out_ready,
                  dut.u_stage2.in_valid, dut.u_stage2.in_ready, dut.u_stage2.out_valid, dut.u_stage2.out_ready,
                  dut.u_stage3.in_valid, dut.u_stage3.in_ready, dut.u_stage3.out_valid, dut.u_stage3.out_ready,
                  dut.u_stage4.in_valid, dut.u_stage4.in_ready, dut.u_stage4.out_valid, dut.u_stage4.out_ready};
  assign stage_offers = {dut.u_stage1.in_ready, dut.u_stage1.out_valid, dut.u_stage2.in_ready, dut.u_stage2.out_valid,
                         dut.u_stage3.in_ready, dut.u_stage3.out_valid, dut.u_stage4.in_ready, dut.u_stage4.out_valid};

  // Check the controls between edges
  // Skip the checks until the first reset has passed the synchronizer, since
  // nothing is known before. The monitor's start and sel are registered
  // under the reset, so they are judged one cycle later.
  always @(negedge clk) begin
    if (!$isunknown(sampled[1])) begin
      if ($isunknown({in_ready, out_valid, scan_out})) begin
        fail($sformatf("unknown port control: in_ready %b out_valid %b scan_out %h", in_ready, out_valid, scan_out));
      end
      if (top_in_reset && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
        fail($sformatf("ports not idle in reset: in_ready %b out_valid %b", in_ready, out_valid));
      end
      if (first_after_reset && in_ready !== 1'b1) begin
        fail($sformatf("in_ready is %b in the first cycle after reset", in_ready));
      end
    end
    if (!$isunknown(sampled[2])) begin
      if ($isunknown({dut.u_monitor.start, dut.u_monitor.sel})) begin
        fail($sformatf("unknown monitor control: start %b sel %b", dut.u_monitor.start, dut.u_monitor.sel));
      end
    end
    if (!$isunknown(sampled[3])) begin
      if ($isunknown(links)) begin
        fail($sformatf("unknown stage link control %b", links));
      end
      if (stage_in_reset && stage_offers !== '0) begin
        fail($sformatf("stage ports not idle in reset: in_ready and out_valid %b", stage_offers));
      end
    end
  end

  // Count transfers and follow the reset
  // Leave out transfers before the first reset reaches the logic, since a
  // random start may show any port state until then.
  always @(posedge clk) begin
    logic was_in_reset;
    edges++;
    if (resets == 0) begin
    end else if (in_valid === 1'b1 && in_ready === 1'b1) begin
      expected.push_back({in_flags, in_pass, in_data});
      sent++;
    end else if (first_after_reset && in_valid === 1'b1) begin
      fail("the vector offered in the first cycle after reset was not taken");
    end
    if (resets != 0 && out_valid === 1'b1 && out_ready === 1'b1) begin
      if (expected.size() == 0) begin
        fail("a vector left that was never taken");
      end else begin
        logic [271:0] want;
        want = expected.pop_front();
        received++;
        if ({out_flags, out_pass, out_data} !== want) begin
          fail($sformatf("vector %0d differs: seen %h, expected %h", want[15:0], {out_flags, out_pass, out_data}, want));
        end
      end
    end
    was_in_reset = !sampled[1];
    sampled = {sampled[2:0], rst_n};
    first_after_reset = was_in_reset === 1'b1 && sampled[1] === 1'b1;

    // Vectors inside the block when it enters reset are lost
    if (sampled[1] === 1'b0 && was_in_reset !== 1'b1) begin
      dropped += expected.size();
      expected.delete();
      resets++;
    end
  end

  always @(negedge clk) begin
    out_ready <= ($urandom % 4) != 0;
  end

  // Hold the design's assertions off until the first reset reaches every unit
  // A random start gives the registers any value, and the assertions hold only
  // once the reset has reached the logic.
  initial begin
    $assertoff(0, dut);
    wait (sampled[3] === 1'b0);
    @(posedge clk);
    $asserton(0, dut);
  end

  // Hold rst_n low for a number of edges, from a falling edge
  task automatic apply_reset(int length);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Offer vectors, each until it is taken
  task automatic send(int count, int first);
    for (int index = 0; index < count; index++) begin
      @(negedge clk);
      {in_flags, in_pass, in_data} = random_vector(first + index);
      in_valid = 1'b1;
      while (in_ready !== 1'b1) @(negedge clk);
      @(posedge clk);
    end
    @(negedge clk);
    in_valid = 1'b0;
  endtask

  task automatic drain();
    for (int wait_edges = 0; expected.size() != 0 && wait_edges < WATCHDOG; wait_edges++) begin
      @(posedge clk);
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d vectors did not leave", expected.size()));
    end
  endtask

  initial begin
    failures = 0;
    edges = 0;
    sent = 0;
    received = 0;
    dropped = 0;
    resets = 0;
    sampled = 'x;
    first_after_reset = 1'b0;
    rst_n = 1'b0;
    in_valid = 1'b0;
    {in_flags, in_pass, in_data} = '0;
    scan_en = 1'b0;
    scan_in = '0;

    // Reset from the unknown start, with a vector waiting to be taken
    $display("fourstate: reset of %0d cycles from the unknown start", FIRST_RESET);
    fork
      apply_reset(FIRST_RESET);
      send(VECTORS, 0);
    join
    drain();

    // Reset of one cycle in mid-traffic, and a vector right after it
    $display("fourstate: reset of %0d cycle in mid-traffic", SECOND_RESET);
    fork
      send(3 * VECTORS, 100);
      begin
        repeat (VECTORS / 2) @(posedge clk);
        apply_reset(SECOND_RESET);
      end
    join
    drain();

    $display("fourstate: %0d resets, %0d vectors taken, %0d received, %0d dropped, %0d failures",
             resets, sent, received, dropped, failures);
    if (failures == 0 && resets == 2 && received > 0 && dropped > 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL");
      $error("four-state test failed");
    end
    $finish;
  end

  initial begin
    #(WATCHDOG * 4);
    $display("FOURSTATE FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
