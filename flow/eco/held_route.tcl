# Held routing of an ECO step

# Load the scratch design, whose held nets are special nets
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
read_def $::env(HELD_SCRATCH_DEF)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
read_guides $::env(HELD_GUIDES)

# Route the nets that have no wires
# A call that leaves violations is followed by up to two more, which go on
# from its wires.
proc violations { report } {
  if { ![file exists $report] } {
    return 0
  }
  set handle [open $report]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}

set report $::env(HELD_DRC)
file delete $report
detailed_route -output_drc $report -verbose 1
for { set call 2 } { $call <= 3 && [violations $report] > 0 } { incr call } {
  puts "eco: [violations $report] violations left, routing call $call"
  detailed_route -output_drc $report -verbose 1
}
puts "eco: held routing leaves [violations $report] violations"
write_def $::env(HELD_ROUTED_DEF)
