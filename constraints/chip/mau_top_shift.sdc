# Kanjiroba-MAU in the chip, shift mode

# Units of the kit's Liberty
set_units -time ps -capacitance fF

# Corner of the chip's clock
# Set mau_corner to SS, TT or FF before reading this file. It defaults to SS.
if {![info exists mau_corner]} {
  set mau_corner SS
}
set mau_chip_latency [dict get {SS 595 TT 444 FF 358} $mau_corner]

# Block clock
create_clock -name clk -period 4000 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Neighbours' clock
# The parser's and deparser's registers are clocked at the chip's balance
# point, so the budgets count from a virtual clock that lags the edge at clk
# by that latency. It is a source latency so that it stays when every clock
# is propagated later.
create_clock -name chip_clk -period 4000
set_clock_latency -source $mau_chip_latency [get_clocks chip_clk]
set_clock_uncertainty -setup 28 [get_clocks chip_clk]
set_clock_uncertainty -hold 8 [get_clocks chip_clk]

# Scan enable
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8 [get_ports {out_valid out_data* out_pass* out_flags*}]
set_load 4 [get_ports {in_ready scan_out*}]

# Parser link, with its functional budget
set mau_inputs [get_ports {in_valid in_data* in_pass* in_flags*}]
set_input_delay -clock chip_clk -max 380 $mau_inputs
set_input_delay -clock chip_clk -min 0 $mau_inputs
set_output_delay -clock chip_clk -max 380 [get_ports in_ready]
set_output_delay -clock chip_clk -min 0 [get_ports in_ready]

# Deparser link, with its functional budget
set mau_outputs [get_ports {out_valid out_data* out_pass* out_flags*}]
set_output_delay -clock chip_clk -max 470 $mau_outputs
set_output_delay -clock chip_clk -min 0 $mau_outputs
set_input_delay -clock chip_clk -max 470 [get_ports out_ready]
set_input_delay -clock chip_clk -min 0 [get_ports out_ready]

# Scan chains
set_input_delay -clock chip_clk -max 1000 [get_ports scan_in*]
set_input_delay -clock chip_clk -min 0 [get_ports scan_in*]
set_output_delay -clock chip_clk -max 1000 [get_ports scan_out*]
set_output_delay -clock chip_clk -min 0 [get_ports scan_out*]

# Reset pin
# rst_n is asynchronous at the pin and reaches only the first flip-flop of
# its synchronizer, so it is bounded to one functional period from the edge
# at clk, with the clock's latency left out, and its hold check is cut.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 943 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
