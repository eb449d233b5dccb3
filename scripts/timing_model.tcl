# Port timing of a level or of its view

# Link the level
# The top's netlist keeps the decoupling cells of its fill, which have
# neither pins nor a Liberty view. The warning on each is suppressed, and
# every other cell must be found.
suppress_msg 198
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_NETLIST)
link_design $::env(MODEL_TOP)
set decaps 0
foreach cell [get_cells *] {
  if {[get_property $cell liberty_cell] ne "NULL"} {
    continue
  }
  if {![string match DECAP* [get_property $cell ref_name]] || [llength [get_pins -quiet -of_objects $cell]]} {
    error "[get_full_name $cell] ([get_property $cell ref_name]) has no Liberty view"
  }
  incr decaps
}
puts "session: linked, [llength [get_cells *]] instances, $decaps decoupling cells without a view"

# Read the parasitics of the routed level
# A view stands alone in its wrapper, whose wires have no parasitics.
set bare {}
if {$::env(MODEL_SPEF) ne ""} {
  read_spef $::env(MODEL_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  foreach line [split $annotation "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    # A spare gate's open output has no net, which the timer gives as NULL.
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
}
puts "session: parasitics read, [llength $bare] loaded nets without them [lrange $bare 0 4]"

# Derate as the level's own constraints do
# The view holds this variation inside its setup and hold arcs but not in its
# delay arcs, so the same cell and net derates go on both sides.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set rams [get_lib_cells -quiet {*/fakeram_256x64 */fakeregfile_64x64}]
if {[llength $rams]} {
  set_timing_derate -early -cell_delay 0.90 $rams
  set_timing_derate -late -cell_delay 1.10 $rams
}

# Clock at the pin, ports at zero
# The figures count from the clock's edge at the pin, so one period serves
# both modes and no uncertainty is set.
set period $::env(MODEL_PERIOD)
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_input_transition $::env(MODEL_TRANSITION) [all_inputs]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk scan_en}} {
    lappend data_inputs $port
  }
}
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]
foreach {pattern load} $::env(MODEL_LOADS) {
  set_load $load [get_ports $pattern]
}

# Write the worst slack of every port in each mode, in ps
# A port without any path can read as zero slack, so such a port is timed
# again path by path.
proc worst_slack {port delay side} {
  set slack [get_property $port slack_$delay]
  if {$slack eq "INF"} {
    return none
  }
  if {$slack == 0} {
    set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      return none
    }
    set slack [sta::format_time [[lindex $ends 0] slack] 6]
  }
  return $slack
}

set out [open $::env(MODEL_OUT) w]
foreach {mode scan} {func 0 shift 1} {
  set_case_analysis $scan [get_ports scan_en]
  foreach port $data_inputs {
    set name [get_full_name $port]
    puts $out "$mode\tsetup\t$name\t[worst_slack $port max -from]"
    puts $out "$mode\thold\t$name\t[worst_slack $port min -from]"
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    puts $out "$mode\tmax\t$name\t[worst_slack $port max -to]"
    puts $out "$mode\tmin\t$name\t[worst_slack $port min -to]"
  }
  puts "session: $mode timed"
}
close $out

puts "session: done"
