// Kanjiroba-MAU top-level testbench
module mau_tb;

  import mau_tb_pkg::*;

  // Clock and reset
  real period_ns;
  logic clk;
  logic rst_n;

  // Ports of the block
  logic in_valid;
  logic in_ready;
  logic [255:0] in_data;
  logic [1:0] in_pass;
  logic [13:0] in_flags;
  logic out_valid;
  logic out_ready;
  logic [255:0] out_data;
  logic [1:0] out_pass;
  logic [13:0] out_flags;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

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

  // Case files
  string test_name;
  string cases;
  string then_name;
  string case_name;
  bit then_played;
  logic [RECORD_BITS-1:0] stimulus [0:STIMULUS_DEPTH-1];
  logic [RECORD_BITS-1:0] expected [0:EXPECTED_DEPTH-1];

  // Vector bookkeeping by ID
  byte state_of [0:ID_COUNT-1];
  logic [15:0] base_of [0:ID_COUNT-1];
  bit aliased [0:ID_COUNT-1];
  logic [15:0] entry_of [0:ID_COUNT-1];
  logic [271:0] send_queue [$];
  logic [15:0] order_queue [$];
  int sent_count;
  int accepted_count;
  int received_count;
  int lost_count;
  int inside_count;
  int max_inside;

  // IDs of a follow-on case start above every ID of the case before it
  int id_base;
  int id_top;

  // Failures
  int failures;
  int reported;
  int first_failures;

  // Cycle count and watchdog
  longint cycle;
  longint watchdog_limit;
  longint run_start_cycle;
  longint case_start_cycle;

  // Reset windows, in clock edges
  logic rst_sampled;
  longint reset_low_edge;
  longint reset_high_edge;
  int resets_seen;
  int reset_edges;

  // Patterns
  int ready_mode;
  int ready_first;
  int ready_second;
  int ready_count;
  logic ready_state;
  int valid_mode;
  int valid_percent;
  logic offering;
  logic streaming;
  logic [31:0] random_state;

  // Input values chosen at the rising edge, driven at the falling edge
  logic drive_valid;
  logic [271:0] drive_vector;
  logic drive_ready;

  // Output hold check
  logic held_valid;
  logic [271:0] held_vector;

  // Throughput window
  int measure_first;
  int measure_last;
  realtime measure_first_time;
  realtime measure_last_time;
  logic measure_done;

  // Helpers

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic void fail(string message);
    failures++;
    if (reported < 30) begin
      if (then_name != "") begin
        $display("[%0d] ERROR %s: %s", cycle, case_name, message);
      end else begin
        $display("[%0d] ERROR %s", cycle, message);
      end
      reported++;
    end
  endfunction

  function automatic logic [271:0] out_vector();
    return {out_data, out_pass, out_flags};
  endfunction

  function automatic logic [15:0] id_of(logic [271:0] vector);
    return vector[16 + ID_LOW +: 16];
  endfunction

  function automatic bit in_reset_window(longint edge_number);
    if (reset_low_edge < 0) begin
      return 0;
    end
    if (edge_number < reset_low_edge + 2) begin
      return 0;
    end
    return reset_high_edge < 0 || edge_number <= reset_high_edge + 1;
  endfunction

  function automatic bit near_reset(longint edge_number);
    if (reset_low_edge < 0 || edge_number < reset_low_edge) begin
      return 0;
    end
    return reset_high_edge < 0 || edge_number <= reset_high_edge + 2;
  endfunction

  // Compare an output with its expected record
  function automatic void check_output(logic [271:0] vector);
    logic [15:0] id;
    logic [15:0] base;
    logic [RECORD_BITS-1:0] record;
    logic [271:0] wanted;
    logic [271:0] care;
    logic [3:0] mask;

    // Map an alias, which a table wrote into the ID halfword, back to its vector
    id = id_of(vector);
    if (aliased[id]) id = entry_of[id];
    case (state_of[id])
      STATE_INSIDE: begin
      end
      STATE_SEEN: begin
        fail($sformatf("duplicate output of vector %0d", id));
        return;
      end
      STATE_LOST: begin
        fail($sformatf("vector %0d, dropped by a reset, left the block", id));
        return;
      end
      default: begin
        fail($sformatf("unexpected output, ID %0d: %h", id, vector));
        return;
      end
    endcase

    base = base_of[id];
    if (base >= EXPECTED_DEPTH) begin
      fail($sformatf("vector %0d has case %0d beyond the expected table", id, base));
      return;
    end
    record = expected[base];
    if (!record[KIND_EXPECTED]) begin
      fail($sformatf("no expected record for vector %0d (case %0d)", id, base));
      return;
    end
    wanted = record[RECORD_BITS-1:8];
    if (wanted[16 + ID_LOW +: 16] == base) wanted[16 + ID_LOW +: 16] = id;
    mask = record[7:4];
    care = '1;
    if (mask[MASK_THERMAL_CODE]) care[16 + 96 +: 12] = '0;
    if (mask[MASK_VOLTAGE_CODE]) care[16 + 112 +: 12] = '0;
    if (mask[MASK_THERMAL_VALID]) care[16 + 111] = 1'b0;
    if (mask[MASK_VOLTAGE_VALID]) care[16 + 127] = 1'b0;
    if (((vector ^ wanted) & care) != '0) begin
      fail($sformatf("vector %0d (case %0d) differs\n  data  seen %h expected %h\n  pass  seen %0d expected %0d\n  flags seen %h expected %h",
                     id, base, vector[271:16], wanted[271:16], vector[15:14], wanted[15:14],
                     vector[13:0], wanted[13:0]));
    end

    // Single-pass vectors leave in the order in which they came; the ones overtaken are reported once
    if (record[KIND_SINGLE_PASS]) begin
      int position;
      position = -1;
      foreach (order_queue[i]) begin
        if (order_queue[i] == id) begin
          position = i;
          break;
        end
      end
      if (position > 0) begin
        fail($sformatf("single-pass vector %0d left ahead of %0d vectors that came before it, first %0d", id,
                       position, order_queue[0]));
      end
      for (int i = 0; i <= position; i++) begin
        void'(order_queue.pop_front());
      end
    end

    state_of[id] = STATE_SEEN;
    inside_count--;
    received_count++;
  endfunction

  // Clock
  initial begin
    longint period_ps;
    longint high_ps;

    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    clk = 1'b0;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      #(high_ps / 1000.0);
      clk = 1'b0;
    end
  end

  // Port checks, scoreboard and drivers, once per rising edge
  always @(posedge clk) begin
    logic in_transfer;
    logic out_transfer;
    logic [271:0] vector;

    cycle++;
    if (cycle > watchdog_limit) begin
      fail($sformatf("watchdog: %0d cycles, %0d vectors still inside, %0d queued", cycle, inside_count,
                     send_queue.size()));
      finish_run();
    end

    // Follow rst_n as the block's synchronizer sees it
    if (!rst_n && rst_sampled) begin
      reset_low_edge = cycle;
      reset_high_edge = -1;
      resets_seen++;
    end
    if (rst_n && !rst_sampled && reset_low_edge >= 0) begin
      reset_high_edge = cycle;
    end
    rst_sampled = rst_n;

    in_transfer = in_valid && in_ready;
    out_transfer = out_valid && out_ready;

    if (cycle >= 3) begin

      // No transfer and no valid or ready while the block is in reset
      if (in_reset_window(cycle)) begin
        if (in_ready !== 1'b0) fail("in_ready high while the block is in reset");
        if (out_valid !== 1'b0) fail("out_valid high while the block is in reset");
      end

      // First cycle after reset: in_ready high, an offered vector taken
      if (reset_high_edge >= 0 && cycle == reset_high_edge + 2) begin
        if (in_ready !== 1'b1) begin
          fail("in_ready low in the first cycle after reset");
        end else if (!in_valid) begin
          fail("no vector offered in the first cycle after reset");
        end else begin
          $display("[%0d] vector taken in the first cycle after reset", cycle);
        end
      end

      // Check that a stream of single-pass vectors with out_ready high is taken whole once the stages are out of reset
      if (streaming && in_valid && !in_ready && reset_high_edge >= 0 && cycle > reset_high_edge + 6) begin
        fail("in_ready low during a stream of single-pass vectors");
      end

      // Output held while valid and not ready
      if (held_valid && !near_reset(cycle)) begin
        if (!out_valid || out_vector() !== held_vector) begin
          fail($sformatf("output changed before its transfer: held %h, now valid %b %h", held_vector,
                         out_valid, out_vector()));
        end
      end
      held_valid = out_valid && !out_ready;
      held_vector = out_vector();

      // Input transfer
      if (in_transfer) begin
        vector = send_queue[0];
        state_of[id_of(vector)] = STATE_INSIDE;
        if (base_of[id_of(vector)] < EXPECTED_DEPTH && expected[base_of[id_of(vector)]][KIND_SINGLE_PASS]) begin
          order_queue.push_back(id_of(vector));
        end
        void'(send_queue.pop_front());
        accepted_count++;
        inside_count++;
        offering = 1'b0;
      end

      // Output transfer
      if (out_transfer) begin
        check_output(out_vector());
        if (received_count == measure_first) measure_first_time = $realtime;
        if (received_count == measure_last) begin
          measure_last_time = $realtime;
          measure_done = 1'b1;
        end
      end

      // Reset takes effect: everything inside is dropped
      if (reset_low_edge >= 0 && cycle == reset_low_edge + 1) begin
        int dropped;
        dropped = 0;
        for (int id = 0; id < ID_COUNT; id++) begin
          if (state_of[id] == STATE_INSIDE) begin
            state_of[id] = STATE_LOST;
            dropped++;
          end
        end
        lost_count += dropped;
        order_queue.delete();
        inside_count -= dropped;
        $display("[%0d] reset: %0d vectors inside are dropped", cycle, dropped);
      end

      // Loop count bound seen from the ports
      if (inside_count > max_inside) max_inside = inside_count;
      if (inside_count > OCCUPANCY_LIMIT) begin
        fail($sformatf("%0d vectors inside the block, more than the loop allows", inside_count));
      end
    end

    // Offer the next vector; never withdraw one before its transfer
    if (!offering && send_queue.size() > 0 && cycle >= 3) begin
      if (valid_mode == VALID_ALWAYS || chance(valid_percent)) begin
        offering = 1'b1;
      end
    end
    if (offering) begin
      drive_valid = 1'b1;
      drive_vector = send_queue[0];
    end else begin
      drive_valid = 1'b0;
      drive_vector = 272'({next_random(), next_random(), next_random(), next_random(), next_random(),
                           next_random(), next_random(), next_random(), next_random()});
    end

    // Next out_ready
    case (ready_mode)
      READY_HIGH: ready_state = 1'b1;
      READY_LOW: ready_state = 1'b0;
      READY_ALTERNATE: ready_state = !ready_state;
      READY_ONE_LOW: begin
        ready_count++;
        ready_state = (ready_count % ready_first) != 0;
      end
      READY_RANDOM: ready_state = chance(ready_first);
      READY_BURSTS: begin
        if (ready_count <= 0) begin
          ready_state = !ready_state;
          ready_count = 1 + int'(next_random() % (ready_state ? ready_second : ready_first));
        end
        ready_count--;
      end
      READY_HELD: begin
        ready_state = 1'b0;
        ready_count--;
        if (ready_count <= 0) ready_mode = READY_HIGH;
      end
      default: ready_state = 1'b1;
    endcase
    drive_ready = ready_state;
  end

  // Drive inputs half a cycle after the edge, clear of gated clocks in the block
  always @(negedge clk) begin
    in_valid = drive_valid;
    {in_data, in_pass, in_flags} = drive_vector;
    out_ready = drive_ready;
  end

  // Wait helpers for the command thread
  task automatic wait_queue_below(int size);
    while (send_queue.size() >= size) @(negedge clk);
  endtask

  task automatic wait_drained();
    while (send_queue.size() > 0 || offering || inside_count > 0) @(negedge clk);
  endtask

  // Runs beside the command thread, so it takes its length from reset_edges
  task automatic reset_release();
    int edges;
    edges = reset_edges;
    repeat (edges) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic finish_run();
    if (!measure_done && measure_last > 0) begin
      fail("throughput window not reached");
    end
    if (measure_done) begin
      $display("FIGURE packet_rate_gpps %.4f",
               real'(measure_last - measure_first) / (measure_last_time - measure_first_time));
    end
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    report_case();
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      if (then_name == "") begin
        $display("BENCH FAIL %0d errors in test %s", failures, test_name);
      end else if (!then_played) begin
        $display("BENCH FAIL %0d errors in test %s, test %s not played", failures, test_name, then_name);
      end else begin
        $display("BENCH FAIL %0d errors: %0d in test %s, %0d in test %s", failures, first_failures, test_name,
                 failures - first_failures, then_name);
      end
      $error("testbench failed");
    end
    $finish;
  endtask

  function automatic void report_case();
    $display("%s: %0d vectors sent, %0d taken, %0d received, %0d dropped by %0d resets, at most %0d inside, %0d failures",
             case_name, sent_count, accepted_count, received_count, lost_count, resets_seen, max_inside,
             failures - (then_played ? first_failures : 0));
  endfunction

  // Read a case's stimulus and expected outputs
  task automatic load_case(string name);
    for (int i = 0; i < STIMULUS_DEPTH; i++) stimulus[i] = '0;
    for (int i = 0; i < EXPECTED_DEPTH; i++) expected[i] = '0;
    $readmemh({cases, "/", name, ".stim.hex"}, stimulus);
    $readmemh({cases, "/", name, ".expect.hex"}, expected);
    if (stimulus[0][7:0] != CMD_TABLES) begin
      fail("no stimulus read");
      finish_run();
    end
    if (int'(stimulus[0][15:8]) != mau_pkg::TABLES) begin
      fail($sformatf("cases made for %0d tables, the RTL has %0d; run model/gen_cases.py",
                     stimulus[0][15:8], mau_pkg::TABLES));
      finish_run();
    end
  endtask

  // Apply a monitor setting record
  task automatic set_monitor(logic [271:0] payload);
    tv_monitor_env::thermal_code = payload[11:0];
    tv_monitor_env::voltage_code = payload[27:16];
    tv_monitor_env::fall_ns = real'(payload[63:32]) / 1000.0;
    tv_monitor_env::conversion_ns = real'(payload[95:64]) / 1000.0;
    tv_monitor_env::done_at_power_up = payload[96];
  endtask

  // Command thread
  initial begin
    int pc;
    int seed;
    int call_return [$];
    int call_count [$];
    int call_address [$];
    int call_stride [$];
    int id_offset;
    int offset_stack [$];
    logic [7:0] op;
    logic [271:0] payload;
    logic [271:0] vector;
    logic [15:0] base;
    logic [15:0] id;

    // Initial state
    // The design's assertions stay off until the power-up reset has reached
    // every unit, because registers start at random values in gate-level runs.
    $assertoff;
    rst_n = 1'b0;
    rst_sampled = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_pass = '0;
    in_flags = '0;
    out_ready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    cycle = 0;
    watchdog_limit = 100000;
    reset_low_edge = 0;
    reset_high_edge = -1;
    resets_seen = 0;
    failures = 0;
    reported = 0;
    sent_count = 0;
    accepted_count = 0;
    received_count = 0;
    lost_count = 0;
    inside_count = 0;
    max_inside = 0;
    ready_mode = READY_HIGH;
    ready_first = 1;
    ready_second = 1;
    ready_count = 0;
    ready_state = 1'b1;
    valid_mode = VALID_ALWAYS;
    valid_percent = 100;
    offering = 1'b0;
    streaming = 1'b0;
    drive_valid = 1'b0;
    drive_vector = '0;
    drive_ready = 1'b1;
    held_valid = 1'b0;
    held_vector = '0;
    measure_first = -1;
    measure_last = -1;
    measure_done = 1'b0;
    run_start_cycle = 0;
    for (int i = 0; i < ID_COUNT; i++) begin
      state_of[i] = STATE_NONE;
      base_of[i] = '0;
      aliased[i] = 1'b0;
      entry_of[i] = '0;
    end
    id_offset = 0;
    id_base = 0;
    id_top = 0;
    first_failures = 0;
    case_start_cycle = 0;
    then_played = 1'b0;

    // Test and seed
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9E37_79B9 ^ seed;
    if (random_state == 0) random_state = 1;
    if (!$value$plusargs("cases=%s", cases)) begin
      cases = "tests/cases";
    end
    if (!$value$plusargs("then=%s", then_name)) begin
      then_name = "";
    end
    case_name = test_name;
    $display("test %s, seed %0d, period %.3f ns, cases in %s", test_name, seed, period_ns, cases);
    if (then_name != "") $display("then test %s", then_name);

    // Settings that must stand before the clock starts
    pc = 0;
    load_case(test_name);
    pc = 1;
    while (stimulus[pc][7:0] == CMD_MONITOR || stimulus[pc][7:0] == CMD_WATCHDOG) begin
      if (stimulus[pc][7:0] == CMD_MONITOR) set_monitor(stimulus[pc][RECORD_BITS-1:8]);
      else watchdog_limit = longint'(stimulus[pc][39:8]);
      pc++;
    end

    // Power-up reset, eight edges
    fork
      begin
        repeat (7) @(posedge clk);
        $asserton;
        @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        run_start_cycle = cycle;
      end
    join_none

    @(negedge clk);
    forever begin
      if (pc >= STIMULUS_DEPTH) begin
        fail("stimulus ran past its end");
        finish_run();
      end
      op = stimulus[pc][7:0];
      payload = stimulus[pc][RECORD_BITS-1:8];
      pc++;
      case (op)
        CMD_SEND, CMD_FILL: begin
          if (op == CMD_SEND) wait_queue_below(3);
          vector = payload;
          base = id_of(vector);
          if (int'(base) + id_offset >= ID_COUNT) begin
            fail($sformatf("vector ID %0d beyond the ID space", int'(base) + id_offset));
          end
          id = base + 16'(id_offset);
          if (int'(id) >= id_top) id_top = int'(id) + 1;
          vector[16 + ID_LOW +: 16] = id;
          if (state_of[id] != STATE_NONE) begin
            fail($sformatf("vector ID %0d used twice", id));
          end
          state_of[id] = STATE_QUEUED;
          base_of[id] = base;
          send_queue.push_back(vector);
          sent_count++;
        end
        CMD_BARRIER: wait_drained();
        CMD_WAIT_NS: begin
          repeat (int'($ceil(real'(payload[31:0]) / period_ns))) @(negedge clk);
        end
        CMD_WAIT_CYCLES: repeat (int'(payload[31:0])) @(negedge clk);
        CMD_RESET: begin
          if (!payload[16]) begin
            while (send_queue.size() > 0 || offering) @(negedge clk);
            repeat (int'(payload[39:24])) @(negedge clk);
          end
          $display("[%0d] reset for %0d edges", cycle, payload[15:0]);
          rst_n = 1'b0;
          reset_edges = int'(payload[15:0]);
          fork
            reset_release();
          join_none
        end
        CMD_MONITOR: set_monitor(payload);
        CMD_WAIT_START: begin
          int unsigned starts_before;
          starts_before = tv_monitor_env::starts;
          forever begin
            @(posedge clk);
            if (tv_monitor_env::starts != starts_before) begin
              if (tv_monitor_env::last_sel == payload[0]) break;
              if (payload[1]) begin
                fail($sformatf("monitor conversion with sel %b where sel %b comes next", tv_monitor_env::last_sel,
                               payload[0]));
                break;
              end
              starts_before = tv_monitor_env::starts;
            end
          end
          @(negedge clk);
          repeat (int'(payload[31:16])) @(negedge clk);
        end
        CMD_READY: begin
          ready_mode = int'(payload[15:0]);
          ready_first = int'(payload[31:16]);
          ready_second = int'(payload[47:32]);
          ready_count = ready_mode == READY_HELD ? ready_first : 0;
          if (ready_first == 0) ready_first = 1;
          if (ready_second == 0) ready_second = 1;
        end
        CMD_VALID: begin
          valid_mode = int'(payload[15:0]);
          valid_percent = int'(payload[31:16]);
        end
        CMD_CALL: begin
          call_return.push_back(pc);
          call_address.push_back(int'(payload[15:0]));
          call_count.push_back(int'(payload[31:16]));
          call_stride.push_back(int'(payload[63:48]));
          offset_stack.push_back(id_offset);
          id_offset = id_base + int'(payload[47:32]);
          pc = int'(payload[15:0]);
        end
        CMD_RETURN: begin
          if (call_count.size() == 0) begin
            fail("return without a call");
            finish_run();
          end
          call_count[$]--;
          if (call_count[$] > 0) begin
            id_offset += call_stride[$];
            pc = call_address[$];
          end else begin
            pc = call_return.pop_back();
            id_offset = offset_stack.pop_back();
            void'(call_address.pop_back());
            void'(call_count.pop_back());
            void'(call_stride.pop_back());
          end
        end
        CMD_MEASURE: begin
          measure_first = received_count + int'(payload[31:0]);
          measure_last = received_count + int'(payload[63:32]);
        end
        CMD_WATCHDOG: watchdog_limit = case_start_cycle + longint'(payload[31:0]);
        CMD_STREAM: streaming = payload[0];
        CMD_ALIAS: begin
          // The alias is the datum that a table writes, so the ID base does not apply to it
          if (id_base > 0 && int'(payload[15:0]) >= id_base) begin
            fail($sformatf("alias %0d falls among the IDs of test %s", payload[15:0], case_name));
          end
          aliased[payload[15:0]] = 1'b1;
          entry_of[payload[15:0]] = payload[31:16] + 16'(id_base);
          if (int'(payload[15:0]) >= id_top) id_top = int'(payload[15:0]) + 1;
        end
        CMD_PRINT: $display("[%0d] %0s", cycle, payload[255:0]);
        CMD_END: begin
          wait_drained();
          repeat (20) @(negedge clk);
          if (then_name == "" || then_played || failures > 0) begin
            finish_run();
          end else begin
            // Close the first case
            report_case();
            first_failures = failures;
            sent_count = 0;
            accepted_count = 0;
            received_count = 0;
            lost_count = 0;
            resets_seen = 0;
            max_inside = 0;

            // Play the next case from its start, with the bench's patterns as at power-up
            then_played = 1'b1;
            case_name = then_name;
            id_base = id_top;
            id_offset = id_base;
            case_start_cycle = cycle;
            watchdog_limit = cycle + 100000;
            ready_mode = READY_HIGH;
            ready_first = 1;
            ready_second = 1;
            ready_count = 0;
            valid_mode = VALID_ALWAYS;
            valid_percent = 100;
            streaming = 1'b0;
            $display("[%0d] test %s, IDs from %0d", cycle, case_name, id_base);
            load_case(case_name);
            pc = 1;
          end
        end
        default: begin
          fail($sformatf("unknown command %0d at %0d", op, pc - 1));
          finish_run();
        end
      endcase
    end
  end

endmodule
