// Monitor model settings
package tv_monitor_env;

  // Readings and timing, set by the testbench
  logic [11:0] thermal_code = 12'h000;
  logic [11:0] voltage_code = 12'h000;
  real fall_ns = 10.0;
  real conversion_ns = 150.0;
  logic done_at_power_up = 1'b1;

  // Conversions taken, for the testbench to follow
  int unsigned starts = 0;
  logic last_sel = 1'b0;

endpackage
