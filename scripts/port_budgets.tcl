# Port budgets of both levels, flat

source [file dirname [info script]]/flat_load.tcl
set reports $::env(FLAT_REPORTS)
set stages $::env(FLAT_STAGES)
set macros {fakeram_256x64 fakeregfile_64x64 tv_monitor}
set delay $::env(BUDGET_DELAY)
set started [clock seconds]

# Time the whole design first
# The timer finds arrivals only as deep as a query reaches, and the queries
# of a single vertex below do not reach further, so every arrival and
# required time is found here.
sta::worst_slack_cmd $delay
sta::find_requireds

proc ps {seconds} {
  return [string trim [sta::format_time $seconds 3]]
}

# Write the mean clock arrival at each level's registers
# The early and late means are kept apart, because a budget counts from the
# late arrival in a setup check and from the early one in a hold check.
set out [open $reports/clock.tsv w]
set counts {}
set early_sums {}
set late_sums {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macros} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    continue
  }
  set level [lindex [split [get_full_name $cell] /] 0]
  foreach key [list block [expr {$level in $stages ? $level : "top"}]] {
    if {![dict exists $counts $key]} {
      dict set counts $key 0
      dict set early_sums $key 0.0
      dict set late_sums $key 0.0
    }
    dict incr counts $key
    dict set early_sums $key [expr {[dict get $early_sums $key] + $early}]
    dict set late_sums $key [expr {[dict get $late_sums $key] + $late}]
  }
}
dict for {level count} $counts {
  set early [expr {[dict get $early_sums $level] / $count}]
  set late [expr {[dict get $late_sums $level] / $count}]
  puts $out "$level\t$count\t[format %.3f $early]\t[format %.3f $late]"
}
close $out
puts "session: clock means written, [expr {[clock seconds] - $started}] s"

# Times of a vertex's worst arrival and worst slack, in ps, or none
proc vertex_times {pin delay} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach {query kinds} {vertex_worst_arrival_path arrival vertex_worst_slack_path {arrival slack}} {
    set path [expr {$vertex eq "" ? "NULL" : [sta::$query $vertex $delay]}]
    foreach kind $kinds {
      set value [expr {$path in {NULL ""} ? "none" : [ps [$path $kind]]}]
      lappend times [expr {[string is double -strict $value] && abs($value) < 1e9 ? $value : "none"}]
    }
  }
  return $times
}

# Leaf pins of a port on the level's own side
# The timer keeps no times at a hierarchical pin, so a stage pin is read at
# the stage's own cells on its net: the loads of an input, the driver of an
# output.
proc boundary_cells {level pin} {
  if {$level eq "top"} {
    return [list $pin]
  }
  set input [expr {[get_property $pin direction] eq "input"}]
  set found {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {[get_property $leaf is_hierarchical] || ![string match "$level/*" [get_full_name $leaf]]} {
      continue
    }
    set direction [get_property $leaf direction]
    if {($input && $direction eq "input") || (!$input && $direction eq "output")} {
      lappend found $leaf
    }
  }
  $pins finish
  return $found
}

# Write the times at every boundary cell of every group
set groups $::env(BUDGET_GROUPS)
set out [open $reports/pins.tsv w]
set members {}
foreach level [concat $stages top] {
  foreach {group patterns} $groups {
    set pins {}
    foreach pattern $patterns {
      if {$level eq "top"} {
        set pins [concat $pins [lmap port [get_ports -quiet $pattern] {sta::get_port_pin $port}]]
      } else {
        set pins [concat $pins [get_pins -quiet $level/$pattern]]
      }
    }
    if {![llength $pins]} {
      continue
    }
    dict set members $level $group $pins
    foreach pin $pins {
      set cells [boundary_cells $level $pin]
      if {![llength $cells]} {
        puts $out "$level\t$group\t[get_full_name $pin]\t-\t-\tnone\tnone\tnone\t-"
      }
      foreach leaf $cells {
        puts $out [join [concat $level $group [get_full_name $pin] [get_full_name $leaf] [get_property $leaf direction] \
          [vertex_times $leaf $delay] [sta::pin_sim_logic_value $leaf]] "\t"]
      }
    }
  }
}
close $out
puts "session: boundary times written, [expr {[clock seconds] - $started}] s"

# Time the worst path of each group
set out [open $reports/groups.tsv w]
dict for {level found} $members {
  dict for {group pins} $found {
    if {$level eq "top"} {
      set side [expr {[get_property [lindex $pins 0] direction] eq "input" ? "-from" : "-to"}]
    } else {
      set side -through
    }
    set ends [find_timing_paths $side $pins -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      puts $out "$level\t$group\t$delay\tnone\t-\t-\t-\t-"
      continue
    }
    set end [lindex $ends 0]
    set kind [expr {[$end is_path_delay] ? "bound" : "check"}]
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    puts $out "$level\t$group\t$delay\t[ps [$end slack]]\t[ps [$end data_arrival_time]]\t$kind\t$from\t$to"
  }
}
close $out
puts "session: worst paths written, [expr {[clock seconds] - $started}] s"

# Write the top's constraints as the timer holds them
write_sdc -digits 3 -no_timestamp $reports/top.sdc

# Read the stage's own constraints on the stage alone
# Ideal clocks leave the budgets without a reference pin, so the delays read
# back are the budgets themselves.
read_verilog $::env(FLAT_STAGE_NETLIST)
link_design mau_stage
set ::clock_tree_built 0
read_sdc $::env(BUDGET_STAGE_SDC)
write_sdc -digits 3 -no_timestamp $reports/stage.sdc
puts "session: done"
