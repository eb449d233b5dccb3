# Clock arrival at every sink of the flat design

source [file dirname [info script]]/flat_load.tcl
set reports $::env(FLAT_REPORTS)

# Find the port registers of the vector links
set port_registers {}
set link_inputs [get_ports {in_valid in_data* in_pass* in_flags* out_ready}]
set link_outputs [get_ports {in_ready out_valid out_data* out_pass* out_flags*}]
foreach cell [concat [get_fanout -from $link_inputs -flat -endpoints_only -only_cells] \
                [get_fanin -to $link_outputs -flat -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}

# Collect the SRAM and monitor clock pins
set macro_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram_256x64"] {
  lappend macro_pins sram [get_pins [get_full_name $cell]/clk]
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  lappend macro_pins sram [get_pins [get_full_name $cell]/wclk] sram [get_pins [get_full_name $cell]/rclk]
}
lappend macro_pins monitor [get_pins u_monitor/clk]

# Write the early and late arrival of the rising edge, in ps
# Clock gates are no sinks, and the edge-triggered list leaves them out.
set out [open $reports/arrivals.tsv w]
set macro_cells {}
foreach {kind pin} $macro_pins {
  dict set macro_cells [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $macro_cells $cell]} {
    continue
  }
  set port [dict exists $port_registers $cell]
  puts $out "flop\t[get_full_name $pin]\t$port\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}
foreach {kind pin} $macro_pins {
  puts $out "$kind\t[get_full_name $pin]\t0\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]"
}

# Write the arrival at the clk pin, from which insertion counts
set source [sta::get_port_pin [get_ports clk]]
puts $out "source\tclk\t0\t[get_property $source arrival_min_rise]\t[get_property $source arrival_max_rise]"
close $out
puts "session: done"
