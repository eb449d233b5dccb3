# Clock-gating slack of the SRAM gates

source [file dirname [info script]]/../flat_load.tcl
set reports $::env(FLAT_REPORTS)
set out [open $reports/gate_slack.tsv w]

# Collect the enables of the SRAM gates
set groups {}
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  if {[string match *u_clock_gate.u_icg $name]} { dict lappend groups bank [get_pins $name/ENA] }
  if {[string match *u_write_gate.u_icg $name]} { dict lappend groups queue_write [get_pins $name/ENA] }
  if {[string match *u_read_gate.u_icg $name]} { dict lappend groups queue_read [get_pins $name/ENA] }
}
# Write the worst setup and hold of each group, in ps
dict for {group pins} $groups {
  set worst_setup 1e9
  set worst_hold 1e9
  foreach pin $pins {
    set s [get_property $pin slack_max]
    set h [get_property $pin slack_min]
    if {$s < $worst_setup} { set worst_setup $s; set ws_pin [get_full_name $pin] }
    if {$h < $worst_hold} { set worst_hold $h; set wh_pin [get_full_name $pin] }
  }
  puts $out "$group\t[llength $pins]\t$worst_setup\t$ws_pin\t$worst_hold\t$wh_pin"
}
close $out
puts "session: done"
