# Block top level constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mau_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mau_mode $::env(SIGNOFF_MODE)
} else {
  set mau_mode flow
}
if {$mau_mode ni {func shift flow}} {
  error "mau_top.sdc: unknown mode $mau_mode"
}

# Clock
set mau_period [dict get {func 943 shift 4000 flow 943} $mau_mode]
create_clock -name clk -period $mau_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The queue SRAM has a typical Liberty only, so its own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# Scan enable
if {$mau_mode eq "func"} {
  # Functional mode never shifts, so scan_en is held low and every flip-flop takes D.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mau_mode eq "shift"} {
  # Shift mode loads every flip-flop from SI with every clock gate open, so scan_en is held high.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
if {![info exists mau_port_drivers] || $mau_port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 8 [get_ports {out_valid out_data* out_pass* out_flags*}]
# in_ready takes 4 fF, not the parser's 2 fF, because shift mode holds every port outside the vector links to 4 fF.
set_load 4 [get_ports {in_ready scan_out*}]

# Port budgets count from the mean arrival at the registers
source /opt/signoff/sdc.tcl
set mau_outside [at_mean_arrival clk]

# Parser link
set mau_inputs [get_ports {in_valid in_data* in_pass* in_flags*}]
set_input_delay {*}$mau_outside -max 380 $mau_inputs
set_input_delay {*}$mau_outside -min 0 $mau_inputs
set_output_delay {*}$mau_outside -max 380 [get_ports in_ready]
set_output_delay {*}$mau_outside -min 0 [get_ports in_ready]

# Deparser link
set mau_outputs [get_ports {out_valid out_data* out_pass* out_flags*}]
set_output_delay {*}$mau_outside -max 470 $mau_outputs
set_output_delay {*}$mau_outside -min 0 $mau_outputs
set_input_delay {*}$mau_outside -max 470 [get_ports out_ready]
set_input_delay {*}$mau_outside -min 0 [get_ports out_ready]

# Scan chains
# In functional mode the scan ports keep the quarter period that they have in shift mode.
set mau_scan [expr {$mau_mode eq "shift" ? 1000 : 0.25 * $mau_period}]
set_input_delay {*}$mau_outside -max $mau_scan [get_ports scan_in*]
set_input_delay {*}$mau_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$mau_outside -max $mau_scan [get_ports scan_out*]
set_output_delay {*}$mau_outside -min 0 [get_ports scan_out*]

# Reset pin
# rst_n counts from the clock edge itself, because the bound below ignores latency and a reference pin would add it back.
set_input_delay -clock clk 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and reaches only the first flip-flop of its synchronizer, so it is bounded to one period and its hold check is cut.
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Monitor
# done comes from the monitor's own oscillator and reaches only the first flip-flop of its synchronizer, so it is bounded to one period and its hold check is cut.
# Synthesis finds no start point on a black box's output pin, so the flow names the pin as a through point; sign-off starts the bound at the pin.
if {$mau_mode eq "flow"} {
  set done_bound -through
} else {
  set done_bound -from
}
set_max_delay -ignore_clock_latency 943 $done_bound [get_pins u_monitor/done]
set_false_path -hold $done_bound [get_pins u_monitor/done]

# Scan enable in the flow
# Outside sign-off scan_en stays free, so that the flow also repairs hold on the shift paths.
if {$mau_mode eq "flow"} {
  set_input_delay {*}$mau_outside 0 [get_ports scan_en]
}
