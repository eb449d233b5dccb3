# Timing figures of a layout step

source $::env(FLOW_DIR)/stage/clock_report.tcl

# Write the worst paths and the figures of each corner
proc report_step_timing { reports } {
  file mkdir $reports
  set lines {}
  foreach corner { ss ff } {
    set scene [sta::find_scene $corner]
    foreach { check delay } { setup max hold min } {
      set worst [expr {[sta::worst_slack_scene $scene $delay] * 1e12}]
      set total [expr {[sta::total_negative_slack_scene_cmd $scene $delay] * 1e12}]
      lappend lines [format "timing %s %-5s worst %8.1f ps  total %10.1f ps" $corner $check $worst $total]
      report_checks -path_delay $delay -scenes $corner -group_path_count 10 -fields {slew capacitance fanout} \
        -digits 1 > $reports/${check}_$corner.txt
    }
  }
  foreach line $lines {
    puts $line
  }
  set out [open $reports/slack.txt w]
  puts $out [join $lines "\n"]
  close $out
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
  report_clock_arrivals $reports/clock.txt
  report_design_area
}
