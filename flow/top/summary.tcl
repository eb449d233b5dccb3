# Timing summary by corner

# Worst slack of the clock's path group at one corner, in ps
# Setup is read with scan_en held low, as the repair sees it.
proc worst_slack_at { corner side } {
  if { $side eq "max" } {
    set_case_analysis 0 [get_ports scan_en]
  }
  with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 }
  if { $side eq "max" } {
    unset_case_analysis [get_ports scan_en]
  }
  if { [regexp -line {^clk\s+([-0-9.]+)} $text -> slack] } {
    return $slack
  }
  return "none"
}

# Write worst setup and hold slack at each corner and the total negative slack
proc timing_summary { file } {
  set lines {}
  foreach corner { ss ff } {
    lappend lines "setup_ws_${corner}_ps\t[worst_slack_at $corner max]"
    lappend lines "hold_ws_${corner}_ps\t[worst_slack_at $corner min]"
  }
  set_case_analysis 0 [get_ports scan_en]
  lappend lines [format "setup_tns_ps\t%.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  unset_case_analysis [get_ports scan_en]
  lappend lines [format "hold_tns_ps\t%.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
