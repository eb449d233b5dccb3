# Clock arrivals of one stage layout

foreach lib $::env(BACK_LIBS) {
  read_liberty $lib
}

# Extract the wires in the layout session
# The layout with the 1.0 clock wires put back has shorts where 1.1 routed
# signals over the old clock tracks, so every layout is extracted keeping its
# faults, to treat the three alike.
if {$::env(BACK_STEP) eq "extract"} {
  foreach lef $::env(BACK_LEFS) {
    read_lef $lef
  }
  read_def $::env(BACK_DEF)
  puts "session: layout read, [llength [get_cells *]] instances"
  set ::SIGNOFF_MODE func
  read_sdc $::env(BACK_SDC)
  set_propagated_clock [all_clocks]
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(BACK_RULES) -allow_connection_faults
  write_spef $::env(BACK_SPEF)
  write_verilog $::env(BACK_NETLIST)
  puts "session: done"
  exit
}

# Time the extracted layout
read_verilog $::env(BACK_NETLIST)
link_design mau_stage
read_spef $::env(BACK_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(BACK_SDC)
set_propagated_clock [all_clocks]
puts "session: timing loaded"

# Walk from a pin up the clock tree to the port, naming each net
proc nets_above {pin} {
  set chain {}
  while {1} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      break
    }
    lappend chain [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set inputs {}
    foreach other [get_pins -of_objects [get_cells -of_objects [lindex $driver 0]]] {
      dict set inputs [get_property $other lib_pin_name] $other
    }
    if {[dict exists $inputs CLK]} {
      set pin [dict get $inputs CLK]
    } elseif {[dict exists $inputs A]} {
      set pin [dict get $inputs A]
    } else {
      break
    }
  }
  return $chain
}

# Write the arrival of the rising edge at every sink, in ps
# A clock gate's own CLK pin is no sink, and the edge-triggered list leaves it out.
set out [open $::env(BACK_ARRIVALS) w]
set source [sta::get_port_pin [get_ports clk]]
puts $out "source\tclk\t[get_property $source arrival_min_rise]\t[get_property $source arrival_max_rise]\t"
foreach pin [all_registers -clock_pins -edge_triggered] {
  set kind [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram_256x64" ? "sram" : "flop"}]
  puts $out "$kind\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]\t[join [nets_above $pin] ,]"
}

# Write the driver and load arrivals of the nets asked for
foreach name $::env(BACK_NETS) {
  set net [get_nets $name]
  foreach pin [get_pins -of_objects $net] {
    set role [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
    puts $out "$role\t[get_full_name $pin]\t[get_property $pin arrival_min_rise]\t[get_property $pin arrival_max_rise]\t$name"
  }
}
close $out
puts "session: done"
