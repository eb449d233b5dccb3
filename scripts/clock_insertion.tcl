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

# Trace each SRAM clock pin back through buffers to the first clock gate
# A trace that ends at a port, at any other cell or at a net without one
# driver leaves the pin ungated, and the report names where it ended.
proc clock_driver { pin } {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set drivers {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_driver]} {
      lappend drivers $other
    }
  }
  $pins finish
  return $drivers
}

set gates [open $reports/gates.tsv w]
foreach {kind pin} $macro_pins {
  if {$kind ne "sram"} {
    continue
  }
  set gate ""
  set buffers 0
  set from $pin
  while {1} {
    set driver [clock_driver $from]
    if {[llength $driver] != 1} {
      set stop "[llength $driver] drivers at [get_full_name $from]"
      break
    }
    set stop [get_full_name $driver]
    if {[$driver is_top_level_port]} {
      set stop "port $stop"
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gate $cell
      break
    }
    set lib_cell [get_lib_cells -of_objects $cell]
    if {![get_property $lib_cell is_buffer] && ![get_property $lib_cell is_inverter]} {
      break
    }
    set from [get_pins -of_objects $cell -filter "direction == input"]
    incr buffers
  }
  set name [get_full_name $pin]
  if {$gate eq ""} {
    puts $gates "$name\t-\t-\t$buffers\t$stop\t-\t-"
  } else {
    set gate_clock [get_pins [get_full_name $gate]/CLK]
    set early [get_property $gate_clock arrival_min_rise]
    set late [get_property $gate_clock arrival_max_rise]
    puts $gates "$name\t[get_full_name $gate]\t[get_property $gate ref_name]\t$buffers\t$stop\t$early\t$late"
  }
}
close $gates

# Write the arrival at the clk pin, from which insertion counts
set source [sta::get_port_pin [get_ports clk]]
puts $out "source\tclk\t0\t[get_property $source arrival_min_rise]\t[get_property $source arrival_max_rise]"
close $out
puts "session: done"
