# Flat timing across both levels

source [file dirname [info script]]/flat_load.tcl
set reports $::env(FLAT_REPORTS)

# Write the slack figures, in ps
set out [open $reports/summary.tsv w]
puts $out "setup_wns\t[sta::format_time [sta::worst_slack_cmd max] 3]"
puts $out "setup_tns\t[sta::format_time [sta::total_negative_slack_cmd max] 3]"
puts $out "hold_wns\t[sta::format_time [sta::worst_slack_cmd min] 3]"
puts $out "hold_tns\t[sta::format_time [sta::total_negative_slack_cmd min] 3]"
close $out

# Report the worst paths of the block
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -fields {slew capacitance fanout} -digits 1 > $reports/hold_paths.txt

# Time the paths across the stage boundaries
# A stage's input pins carry the vector from the west and the ready from the
# east, and its output pins the reverse, so both sides cover every link.
set out [open $reports/boundaries.tsv w]
foreach stage $::env(FLAT_STAGES) {
  foreach side {inputs outputs} {
    set direction [expr {$side eq "inputs" ? "input" : "output"}]
    set pins {}
    foreach pin [get_pins -filter "direction == $direction" $stage/*] {
      if {[get_full_name $pin] ne "$stage/clk"} {
        lappend pins $pin
      }
    }
    foreach delay {max min} {
      set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count 1]
      if {[llength $ends] == 0} {
        puts $out "$stage\t$side\t$delay\tnone\t-\t-"
        continue
      }
      set end [lindex $ends 0]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      puts $out "$stage\t$side\t$delay\t[sta::format_time [$end slack] 3]\t$from\t$to"
      report_checks -through $pins -path_delay $delay -digits 1 -fields {slew capacitance fanout} \
        >> $reports/boundary_paths.txt
    }
  }
}
close $out

# Time the links to the chip's clock alone
if {$::env(FLAT_MODE) eq "chip"} {
  set out [open $reports/chip.tsv w]
  foreach { side option } { inputs -from outputs -to } {
    foreach delay { max min } {
      set ends [find_timing_paths $option [get_clocks chip] -path_delay $delay -group_path_count 1]
      if {[llength $ends] == 0} {
        puts $out "$side\t$delay\tnone\t-\t-"
        continue
      }
      set end [lindex $ends 0]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      puts $out "$side\t$delay\t[sta::format_time [$end slack] 3]\t$from\t$to"
      report_checks $option [get_clocks chip] -path_delay $delay -digits 1 -fields {slew capacitance fanout} \
        >> $reports/chip_paths.txt
    }
  }
  close $out
}
puts "session: done"
