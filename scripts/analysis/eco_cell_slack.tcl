# Slack through the ECO's cells

foreach lib $::env(SLACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SLACK_NETLIST)
link_design $::env(SLACK_TOP)
read_spef $::env(SLACK_SPEF)
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
puts "session: $::env(SLACK_TOP) at $::env(SLACK_CORNER) loaded"

# Read the cells asked for
set wanted {}
set names [open $::env(SLACK_CELLS)]
foreach name [split [read $names] "\n"] {
  if {$name ne ""} {
    dict set wanted $name 1
  }
}
close $names

# Write the worst slack at the cells' outputs, in ps
# An output that no constrained path passes has no slack and is written as INF.
puts "session: worst setup [sta::format_time [sta::worst_slack_cmd max] 3], worst hold [sta::format_time [sta::worst_slack_cmd min] 3]"
set out [open $::env(SLACK_OUT) w]
set found 0
foreach cell [get_cells *] {
  set name [string map {\\ {}} [get_full_name $cell]]
  if {![dict exists $wanted $name]} {
    continue
  }
  incr found
  set setup INF
  set hold INF
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    foreach {kind property} {setup slack_max hold slack_min} {
      set slack [get_property $pin $property]
      if {$slack eq "" || abs($slack) > 1e6} {
        continue
      }
      if {[set $kind] eq "INF" || $slack < [set $kind]} {
        set $kind $slack
      }
    }
  }
  set master [get_lib_cells -of_objects $cell]
  puts $out "$name\t[get_property $cell ref_name]\t[get_property $master area]\t$setup\t$hold"
}
close $out
puts "session: $found of [dict size $wanted] cells found"
puts "session: done"
