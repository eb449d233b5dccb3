# Timing figures of an ECO step

# Write the worst and total slack of each corner and the worst paths
# Setup is timed with scan_en held low, as in func.
proc eco_timing { reports } {
  file mkdir $reports
  set lines {}
  foreach corner { ss ff } {
    set scene [sta::find_scene $corner]
    foreach { check delay } { setup max hold min } {
      if { $check eq "setup" } {
        set_case_analysis 0 [get_ports scan_en]
      }
      set worst [expr { [sta::worst_slack_scene $scene $delay] * 1e12 }]
      set total [expr { [sta::total_negative_slack_scene_cmd $scene $delay] * 1e12 }]
      lappend lines [format "timing %s %-5s worst %8.1f ps  total %10.1f ps" $corner $check $worst $total]
      report_checks -path_delay $delay -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 1 > $reports/${check}_$corner.txt
      if { $check eq "setup" } {
        unset_case_analysis [get_ports scan_en]
      }
    }
  }
  foreach line $lines {
    puts $line
  }
  set out [open $reports/slack.txt w]
  puts $out [join $lines "\n"]
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  report_design_area
}

# Give the worst slack of both corners, in ps
proc eco_worst_slack { delay } {
  if { $delay eq "max" } {
    set_case_analysis 0 [get_ports scan_en]
  }
  set worst [tcl::mathfunc::min {*}[lmap corner { ss ff } {
    expr { [sta::worst_slack_scene [sta::find_scene $corner] $delay] * 1e12 }
  }]]
  if { $delay eq "max" } {
    unset_case_analysis [get_ports scan_en]
  }
  return $worst
}

# Read the worst hold slack of an earlier step's figures
proc read_worst_hold { path } {
  set handle [open $path]
  set worst {}
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^timing (\S+) hold\s+worst\s+(\S+) ps} $line -> corner value] } {
      lappend worst $value
    }
  }
  close $handle
  if { $worst eq {} } {
    error "eco: no hold figures in $path"
  }
  return [tcl::mathfunc::min {*}$worst]
}
