// Thermal and voltage monitor model
module tv_monitor (
  input  logic        clk,
  input  logic        start,
  input  logic        sel,
  output logic [11:0] code,
  output logic        done
);

  // Done rises this long after the code settles, off the clock grid
  localparam real DONE_LAG_NS = 0.217;
  localparam real CODE_DELAY_NS = 0.380;

  logic [11:0] result;
  real fall_ns;
  real conversion_ns;

  initial begin
    code = 12'h000;
    done = 1'b0;
    #0.001;
    done = tv_monitor_env::done_at_power_up;

    // Take a start only while idle; a start during a conversion is ignored
    forever begin
      @(posedge clk);
      if (start === 1'b1) begin
        tv_monitor_env::starts++;
        tv_monitor_env::last_sel = sel;
        result = sel ? tv_monitor_env::voltage_code : tv_monitor_env::thermal_code;
        fall_ns = tv_monitor_env::fall_ns;
        conversion_ns = tv_monitor_env::conversion_ns;
        if (conversion_ns < fall_ns + 1.0) begin
          conversion_ns = fall_ns + 1.0;
        end

        // Lower done and scramble the code while converting
        #(fall_ns);
        done = 1'b0;
        code = ~result;
        #(conversion_ns - fall_ns);

        // Settle the code after a clock edge, then raise done
        @(posedge clk);
        #(CODE_DELAY_NS);
        code = result;
        #(DONE_LAG_NS);
        done = 1'b1;
      end
    end
  end

endmodule
