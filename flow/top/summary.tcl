# Timing summary by corner

# Worst slack of the clock's path group at one corner, in ps
proc worst_slack_at { corner side } {
  with_output_to_variable text { report_checks -path_delay $side -scenes $corner -format slack_only -digits 1 }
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
  lappend lines [format "setup_tns_ps\t%.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
  lappend lines [format "hold_tns_ps\t%.1f" [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  set out [open $file w]
  puts $out [join $lines \n]
  close $out
  puts [join $lines \n]
}
