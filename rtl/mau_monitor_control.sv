// Monitor control
module mau_monitor_control
  import mau_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  output logic                 start,
  output logic                 sel,
  input  logic [CODE_BITS-1:0] code,
  input  logic                 done,
  output logic [15:0]          thermal_reading,
  output logic [15:0]          voltage_reading
);

  // Count waiting cycles from 1, so that the compare does not wait for the
  // increment
  localparam int TIMER_BITS = 12;
  localparam logic [TIMER_BITS-1:0] FALL_LIMIT = TIMER_BITS'(MONITOR_FALL_TIMEOUT);
  localparam logic [TIMER_BITS-1:0] RISE_LIMIT = TIMER_BITS'(MONITOR_RISE_TIMEOUT);

  typedef enum logic [1:0] {
    RESTART,
    FALL,
    RISE,
    CAPTURE
  } state_t;

  state_t                state;
  logic                  done_sync;
  logic                  discard;
  logic [TIMER_BITS-1:0] timer;
  logic                  thermal_valid;
  logic                  voltage_valid;
  logic [CODE_BITS-1:0]  thermal_code;
  logic [CODE_BITS-1:0]  voltage_code;

  // Synchronize done
  mau_sync2 u_done_sync (
    .clk(clk),
    .async_in(done),
    .sync_out(done_sync)
  );

  // Run conversions back to back
  // A conversion after reset or a timeout is discarded, because the monitor
  // may still be finishing one that was started before.
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RESTART;
      start <= 1'b0;
      sel <= 1'b0;
    end else begin
      case (state)
        RESTART: begin
          start <= 1'b1;
          sel <= 1'b0;
          discard <= 1'b1;
          timer <= TIMER_BITS'(1);
          state <= FALL;
        end
        FALL: begin
          start <= 1'b0;
          if (~done_sync) begin
            timer <= TIMER_BITS'(1);
            state <= RISE;
          end else if (timer == FALL_LIMIT) begin
            state <= RESTART;
          end else begin
            timer <= timer + 1'b1;
          end
        end
        RISE: begin
          if (done_sync) begin
            state <= CAPTURE;
          end else if (timer == RISE_LIMIT) begin
            state <= RESTART;
          end else begin
            timer <= timer + 1'b1;
          end
        end
        CAPTURE: begin
          start <= 1'b1;
          sel <= ~sel & ~discard;
          discard <= 1'b0;
          timer <= TIMER_BITS'(1);
          state <= FALL;
        end
      endcase
    end
  end

  // Capture the code the cycle after done is seen high
  always_ff @(posedge clk) begin
    if (reset) begin
      thermal_valid <= 1'b0;
      voltage_valid <= 1'b0;
      thermal_code <= '0;
      voltage_code <= '0;
    end else if ((state == CAPTURE) & ~discard) begin
      if (sel) begin
        voltage_valid <= 1'b1;
        voltage_code <= code;
      end else begin
        thermal_valid <= 1'b1;
        thermal_code <= code;
      end
    end
  end

  assign thermal_reading = {thermal_valid, 3'b000, thermal_code};
  assign voltage_reading = {voltage_valid, 3'b000, voltage_code};

endmodule
