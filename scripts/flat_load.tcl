# Flat design of both levels

foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FLAT_STAGE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design mau_top
puts "session: linked, [llength [get_cells -hierarchical *]] instances"

# Read the parasitics of each level
read_spef $::env(FLAT_TOP_SPEF)
foreach stage $::env(FLAT_STAGES) {
  read_spef -path $stage $::env(FLAT_STAGE_SPEF)
}

# Count driven nets without parasitics
# A dangling output, such as a spare gate's, has no net in the parasitics
# (the timer gives NULL for it), so it is left out.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set bare {}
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
  if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend bare $name
  }
}
puts "session: parasitics read, [llength $bare] loaded nets without them [lrange $bare 0 4]"

# Read the constraints of the mode, with the built tree
# Placed views have no tree, and their unbuffered clock nets would swamp
# every path, so they are timed with ideal clocks.
set propagated [expr {$::env(FLAT_CLOCKS) eq "propagated"}]
set ::clock_tree_built $propagated
set ::SIGNOFF_MODE [expr {$::env(FLAT_MODE) eq "chip" ? "func" : $::env(FLAT_MODE)}]
read_sdc $::env(FLAT_SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Derate the bank SRAMs by 10% either way, as the stage's own constraints do
# for a macro with a typical view only. The top's constraints do not name
# them.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# Time the vector links against the chip's clock
# In mode chip the parser's and deparser's registers are clocked at the
# chip's latency, not at the registers' mean arrival that the constraints
# count from, so a tree that misses that latency shows here. The budgets of
# the constraints stay, because a delay with a reference pin cannot be
# replaced, and the paths of the chip's clock are reported on their own.
if {$::env(FLAT_MODE) eq "chip"} {
  create_clock -name chip -period [get_property [get_clocks clk] period]
  set_clock_latency $::env(FLAT_CHIP_LATENCY) [get_clocks chip]
  foreach { from to } { chip clk clk chip } {
    set_clock_uncertainty -setup 28 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 8 -from [get_clocks $from] -to [get_clocks $to]
  }
  set parser_inputs [get_ports {in_valid in_data* in_pass* in_flags*}]
  set deparser_outputs [get_ports {out_valid out_data* out_pass* out_flags*}]
  foreach { ports direction budget } [list $parser_inputs input 380 [get_ports in_ready] output 380 \
                                         $deparser_outputs output 470 [get_ports out_ready] input 470] {
    set_${direction}_delay -add_delay -clock chip -max $budget $ports
    set_${direction}_delay -add_delay -clock chip -min 0 $ports
  }
  puts "session: vector links against the chip's clock at $::env(FLAT_CHIP_LATENCY) ps"
}

file mkdir $::env(FLAT_REPORTS)
puts "session: $::env(FLAT_MODE) at $::env(FLAT_CORNER) loaded"
