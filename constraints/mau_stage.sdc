# Stage partition constraints

# Pick the mode
if {[info exists ::SIGNOFF_MODE]} {
  set mau_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mau_mode $::env(SIGNOFF_MODE)
} else {
  set mau_mode flow
}
if {$mau_mode ni {func shift flow}} {
  error "mau_stage.sdc: unknown mode $mau_mode"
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

# The bank SRAM has a typical Liberty only, so its own delays get 10% either way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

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
set_load 8 [all_outputs]

# Port budgets count from the mean arrival at the registers
source /opt/signoff/sdc.tcl
set mau_outside [at_mean_arrival clk]
set mau_link [expr {0.6 * $mau_period}]

# Boundary hold budget
# Every level holds its outputs mau_hold_after ps after its own mean clock,
# and takes its inputs as changing mau_change_after ps after it. The
# difference covers the lateness of a neighbour's clock in flat hold timing,
# with on-chip variation and common-path credit, at every boundary, corner
# and mode (implementation plan, section Boundary hold budget).
set mau_hold_after 30
set mau_change_after 14

# Vector links
set mau_inputs [get_ports {in_valid in_data* in_pass* in_flags* out_ready}]
set_input_delay {*}$mau_outside -max $mau_link $mau_inputs
set_input_delay {*}$mau_outside -min $mau_change_after $mau_inputs
set mau_outputs [get_ports {in_ready out_valid out_data* out_pass* out_flags*}]
set_output_delay {*}$mau_outside -max $mau_link $mau_outputs
set_output_delay {*}$mau_outside -min -$mau_hold_after $mau_outputs

# Reset and stage number from the top
set mau_inputs [get_ports {rst_n stage_id*}]
set_input_delay {*}$mau_outside -max $mau_link $mau_inputs
set_input_delay {*}$mau_outside -min $mau_change_after $mau_inputs

# Scan chains
set mau_inputs [get_ports scan_in*]
set_input_delay {*}$mau_outside -max $mau_link $mau_inputs
set_input_delay {*}$mau_outside -min $mau_change_after $mau_inputs
set mau_outputs [get_ports scan_out*]
set_output_delay {*}$mau_outside -max $mau_link $mau_outputs
set_output_delay {*}$mau_outside -min -$mau_hold_after $mau_outputs

# Scan enable in the flow
# Outside sign-off scan_en stays free, so that the flow also repairs hold on the shift paths.
if {$mau_mode eq "flow"} {
  set_input_delay {*}$mau_outside 0 [get_ports scan_en]
}
