# Timing of the monitor's interface

source [file dirname [info script]]/flat_load.tcl
set reports $::env(FLAT_REPORTS)

set done [get_pins u_monitor/done]

# Time the worst path of each group
set groups [list \
  start_setup max -to [get_pins u_monitor/start] \
  start_hold min -to [get_pins u_monitor/start] \
  sel_setup max -to [get_pins u_monitor/sel] \
  sel_hold min -to [get_pins u_monitor/sel] \
  code_setup max -from [get_pins u_monitor/code*] \
  code_hold min -from [get_pins u_monitor/code*] \
  done_bound max -from $done]
set out [open $reports/monitor.tsv w]
foreach {name delay side pins} $groups {
  set ends [find_timing_paths $side $pins -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    puts $out "$name\tnone\t-\t-\t-\t-"
    continue
  }
  set end [lindex $ends 0]
  set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
  set arrival [sta::format_time [[$end path] arrival] 3]
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  puts $out "$name\t[sta::format_time [$end slack] 3]\t$arrival\t$kind\t$from\t$to"
  report_checks $side $pins -path_delay $delay -digits 1 -fields {slew capacitance fanout} >> $reports/monitor_paths.txt
}
close $out
puts "session: done"
