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
# With the keep-out along the held clock wires, the guides of the step
# before lead the nets through tracks that the widened wires now fill, and
# the router leaves thousands of shorts among them. The global router of the
# scratch session sees the held wires and lays new guides round them.
if { [info exists ::env(HELD_GLOBAL_ROUTE)] && $::env(HELD_GLOBAL_ROUTE) } {
  global_route -allow_congestion -congestion_report_file [string map {.drc.rpt .congestion.rpt} $::env(HELD_DRC)]
} else {
  read_guides $::env(HELD_GUIDES)
}

# Route the nets that have no wires
# A call that leaves violations is followed by up to two more, which go on
# from its wires.
# Only violations with a routed net count: the held nets' widened shapes
# break width rules among themselves, and those stay in the scratch design.
set handle [open $::env(HELD_FREE)]
set routed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set routed $name 1
}
close $handle

proc violations { report } {
  if { ![file exists $report] } {
    return 0
  }
  set handle [open $report]
  set count 0
  foreach line [split [read $handle] "\n"] {
    if { [string match "*srcs:*" $line] } {
      foreach { - name } [regexp -all -inline {net:(\S+)} $line] {
        if { [dict exists $::routed $name] } {
          incr count
          break
        }
      }
    }
  }
  close $handle
  return $count
}

# Report a pin that the held wires shut in as a violation at its cell
# The router stops on such a pin (DRT-0073). Written into the report, it
# lets the caller free the held nets around the cell and try again.
proc shut_in_pin { message report } {
  if { ![regexp {No access point for (\S+)/(\S+) } $message -> name pin] } {
    error $message
  }
  set inst [[ord::get_db_block] findInst $name]
  set box [$inst getBBox]
  set net [[$inst findITerm $pin] getNet]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set handle [open $report w]
  puts $handle "violation type: No access point"
  puts $handle "\tsrcs: net:[$net getName]"
  puts $handle [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer M1" [expr { [$box xMin] / double($units) }] \
                  [expr { [$box yMin] / double($units) }] [expr { [$box xMax] / double($units) }] \
                  [expr { [$box yMax] / double($units) }]]
  close $handle
  puts "eco: no access point for $name/$pin, reported as a violation"
}

set report $::env(HELD_DRC)
file delete $report
# A quick call stops after 12 iterations and leaves its last knots to the
# caller, which lets go the held nets near them: with the keep-out, the
# router's further passes took 200 s on the stage and untied none.
set quick {}
if { [info exists ::env(HELD_QUICK)] && $::env(HELD_QUICK) } {
  set quick {-droute_end_iter 12}
}
if { [catch { detailed_route -output_drc $report -verbose 1 {*}$quick } message] } {
  shut_in_pin $message $report
  exit
}
# A call that leaves as many as the one before ends the calls: the knot
# needs held nets let go, which only the caller can do.
set left [violations $report]
for { set call 2 } { $call <= 3 && $left > 0 } { incr call } {
  puts "eco: $left violations left, routing call $call"
  detailed_route -output_drc $report -verbose 1 {*}$quick
  set before $left
  set left [violations $report]
  if { $left >= $before } {
    break
  }
}
puts "eco: held routing leaves [violations $report] violations"
write_def $::env(HELD_ROUTED_DEF)
