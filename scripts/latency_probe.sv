// Latency and occupancy probes of the stage and the loop

// Stage latency, input port to output port
module mau_stage_latency_probe (
  input logic clk,
  input logic reset,
  input logic advance,
  input logic in_valid,
  input logic in_ready,
  input logic out_valid,
  input logic out_ready
);

  longint cycle;
  longint moves;
  longint accepted_cycle [$];
  longint accepted_moves [$];
  logic   shown;
  int     worst_moves;
  int     worst_cycles;
  int     vectors;

  initial begin
    cycle = 0;
    moves = 0;
    worst_moves = 0;
    worst_cycles = 0;
    vectors = 0;
    shown = 1'b0;
  end

  // Stamp each accepted vector with the cycles and the advancing cycles so far
  // Keep both counts, because a held stage adds cycles but no moves and the
  // bound counts moves.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset === 1'b1) begin
      accepted_cycle.delete();
      accepted_moves.delete();
      shown <= 1'b0;
      moves <= 0;
    end else begin
      moves <= moves + (advance === 1'b1);
      if (in_valid === 1'b1 && in_ready === 1'b1) begin
        accepted_cycle.push_back(cycle);
        accepted_moves.push_back(moves + (advance === 1'b1));
      end
      if (out_valid === 1'b1 && !shown) begin
        if (accepted_cycle.size() == 0) begin
          $error("LATENCY %m: a vector was presented that was never accepted");
        end else begin
          int by_moves;
          int by_cycles;
          by_moves = 1 + moves - accepted_moves.pop_front();
          by_cycles = cycle - accepted_cycle.pop_front();
          vectors++;
          if (by_moves > worst_moves) worst_moves = by_moves;
          if (by_cycles > worst_cycles) worst_cycles = by_cycles;
        end
      end
      shown <= (out_valid === 1'b1) && (out_ready !== 1'b1);
    end
  end

  final begin
    $display("LATENCY stage %m vectors %0d moves %0d cycles %0d", vectors, worst_moves, worst_cycles);
  end

endmodule

// Return latency, stage 4 output port to stage 1 input port
module mau_return_latency_probe (
  input logic clk,
  input logic reset,
  input logic split_return_valid,
  input logic queue_pop,
  input logic input_pop,
  input logic stage1_valid,
  input logic stage1_ready
);

  longint cycle;
  longint low_cycles;
  longint low_at_empty;
  longint left_cycle [$];
  longint left_low [$];
  bit     skid_returns [$];
  int     waiting;
  int     worst_cycles;
  int     worst_allowed;
  int     vectors;

  initial begin
    cycle = 0;
    low_cycles = 0;
    low_at_empty = 0;
    waiting = 0;
    worst_cycles = 0;
    worst_allowed = 0;
    vectors = 0;
  end

  // Follow returning vectors in order through the arbiter's skid
  // Count a vector as leaving stage 4 one cycle before split_return_valid.
  // Allow it one more cycle for each cycle in which stage 1 is not ready while
  // the return path is busy, counted since the path was last empty, because
  // older returns held in those cycles go first.
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (reset !== 1'b0) begin
      left_cycle.delete();
      left_low.delete();
      skid_returns.delete();
      waiting = 0;
      low_at_empty = low_cycles;
    end else begin
      longint low_now;
      bit take;
      low_now = low_cycles + ((waiting != 0 && stage1_ready !== 1'b1) ? 1 : 0);
      if (split_return_valid === 1'b1) begin
        if (waiting == 0) low_at_empty = low_cycles;
        left_cycle.push_back(cycle - 1);
        left_low.push_back(low_at_empty);
        waiting++;
      end
      take = (stage1_valid === 1'b1) && (stage1_ready === 1'b1);
      if (take) begin
        if (skid_returns.size() == 0) begin
          $error("LATENCY %m: stage 1 took a vector that the arbiter never held");
        end else if (skid_returns.pop_front()) begin
          if (left_cycle.size() == 0) begin
            $error("LATENCY %m: a returning vector entered stage 1 that never left stage 4");
          end else begin
            int by_cycles;
            int allowed;
            by_cycles = cycle - left_cycle.pop_front();
            allowed = by_cycles - (low_now - left_low.pop_front());
            vectors++;
            waiting--;
            if (by_cycles > worst_cycles) worst_cycles = by_cycles;
            if (allowed > worst_allowed) worst_allowed = allowed;
          end
        end
      end
      if (queue_pop === 1'b1) skid_returns.push_back(1'b1);
      else if (input_pop === 1'b1) skid_returns.push_back(1'b0);
      low_cycles <= low_now;
    end
  end

  final begin
    $display("LATENCY return %m vectors %0d cycles %0d bounded %0d", vectors, worst_cycles, worst_allowed);
  end

endmodule

// Loop count and admission at the limit
module mau_loop_probe (
  input logic       clk,
  input logic       reset,
  input logic       enter,
  input logic       leave,
  input logic [6:0] count
);

  int limit;
  int vectors;
  int largest_vectors;
  int largest_count;
  int cycles_full;
  int taken_full;

  initial begin
    if (!$value$plusargs("loop_limit=%d", limit)) limit = mau_pkg::QUEUE_DEPTH;
    vectors = 0;
    largest_vectors = 0;
    largest_count = 0;
    cycles_full = 0;
    taken_full = 0;
  end

  // Count vectors inside the loop as the specification defines them
  // Take them from the ports of the count unit rather than its register, so
  // that a wrong count cannot hide a vector taken at the limit. The register
  // falls one cycle after a vector leaves and never reads below this count.
  always @(posedge clk) begin
    if (reset !== 1'b0) begin
      vectors = 0;
    end else begin
      if (vectors >= limit) begin
        cycles_full++;
        if (enter === 1'b1) begin
          taken_full++;
          $display("LOOP %m: a vector was taken with %0d inside the loop, limit %0d", vectors, limit);
        end
      end
      if (enter === 1'b1) vectors++;
      if (leave === 1'b1) vectors--;
      if (vectors > largest_vectors) largest_vectors = vectors;
      if (!$isunknown(count) && int'(count) > largest_count) largest_count = int'(count);
    end
  end

  final begin
    $display("LOOP count %m largest %0d vectors %0d limit %0d full %0d taken %0d",
             largest_count, largest_vectors, limit, cycles_full, taken_full);
  end

endmodule

// Resubmit queue occupancy
module mau_queue_probe (
  input logic       clk,
  input logic       reset,
  input logic [6:0] count,
  input logic       fetch_valid,
  input logic       head_valid
);

  int largest_entries;
  int largest_held;

  initial begin
    largest_entries = 0;
    largest_held = 0;
  end

  // Count the SRAM's entries alone and with the two read registers
  always @(posedge clk) begin
    if (reset === 1'b0 && !$isunknown({count, fetch_valid, head_valid})) begin
      if (int'(count) > largest_entries) largest_entries = int'(count);
      if (int'(count) + fetch_valid + head_valid > largest_held) largest_held = int'(count) + fetch_valid + head_valid;
    end
  end

  final begin
    $display("LOOP queue %m entries %0d held %0d", largest_entries, largest_held);
  end

endmodule

// Attach the probes
bind mau_stage mau_stage_latency_probe u_latency_probe (
  .clk(clk),
  .reset(reset),
  .advance(advance),
  .in_valid(in_valid),
  .in_ready(in_ready),
  .out_valid(out_valid),
  .out_ready(out_ready)
);

bind mau_top mau_return_latency_probe u_latency_probe (
  .clk(clk),
  .reset(reset),
  .split_return_valid(split_return_valid),
  .queue_pop(queue_pop),
  .input_pop(input_pop),
  .stage1_valid(link_valid[0]),
  .stage1_ready(link_ready[0])
);

bind mau_loop_count mau_loop_probe u_loop_probe (
  .clk(clk),
  .reset(reset),
  .enter(enter),
  .leave(leave),
  .count(count)
);

bind mau_resubmit_queue mau_queue_probe u_queue_probe (
  .clk(clk),
  .reset(reset),
  .count(count),
  .fetch_valid(fetch_valid),
  .head_valid(head_valid)
);
