# Clock arrival figures

# Sink groups of the stage clock
# Port registers are those that an input other than the clock and scan_en
# reaches, or that reach an output. scan_en enters every flip-flop, so it
# would make every register a port register.
proc clock_sink_groups {} {
  set flops [get_cells -hierarchical -filter "is_sequential == true && is_macro == false && is_clock_gate != true"]
  set inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^scan_en$}]
  set port_cells [concat \
    [get_fanout -from [get_ports $inputs] -endpoints_only -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
  set port_flops [lsort -unique [lmap cell $port_cells {
    if { [get_property $cell is_macro] || [get_property $cell is_clock_gate] } continue
    get_full_name $cell
  }]]
  dict set groups flops [get_pins -of_objects $flops -filter "is_register_clock == true"]
  dict set groups ports [get_pins -of_objects [get_cells $port_flops] -filter "is_register_clock == true"]
  dict set groups banks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $::env(BANK_RAM)"] -filter "is_register_clock == true"]
  return $groups
}

# Mean of a list
proc mean { values } {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Arrival of the rising clock at each sink, midway between early and late
# With the slow and the fast corner loaded, the latest arrival is the slow
# corner's late one and the earliest the fast corner's early one, so each is
# taken back to the middle by its 5% derate.
proc clock_arrivals { pins corner } {
  if { $corner eq "ss" } {
    return [lmap pin $pins { expr {[get_property $pin arrival_max_rise] / 1.05} }]
  }
  return [lmap pin $pins { expr {[get_property $pin arrival_min_rise] / 0.95} }]
}

# Print the figures of each group at both corners
proc report_clock_arrivals { {file ""} } {
  set groups [clock_sink_groups]
  set lines {}
  foreach corner { ss ff } {
    set flops [clock_arrivals [dict get $groups flops] $corner]
    set flop_mean [mean $flops]
    foreach group { flops ports banks } {
      set arrivals [clock_arrivals [dict get $groups $group] $corner]
      set low [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      lappend lines [format "clock %s %-5s %5d sinks  min %6.1f  mean %6.1f  max %6.1f ps  spread %5.1f  from the flip-flops' mean %+6.1f to %+6.1f" \
        $corner $group [llength $arrivals] $low [mean $arrivals] $high [expr {$high - $low}] \
        [expr {$low - $flop_mean}] [expr {$high - $flop_mean}]]
    }
  }
  foreach line $lines {
    puts $line
  }
  if { $file ne "" } {
    set out [open $file w]
    puts $out [join $lines "\n"]
    close $out
  }
}

# Mean arrival at the flip-flops at one corner
proc flop_clock_mean { corner } {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "is_sequential == true && is_macro == false && is_clock_gate != true"] \
    -filter "is_register_clock == true"]
  mean [clock_arrivals $pins $corner]
}
