# Clock lateness across the level boundaries

source [file dirname [info script]]/flat_load.tcl
set reports $::env(FLAT_REPORTS)
set stages $::env(FLAT_STAGES)
set macros {fakeram_256x64 fakeregfile_64x64 tv_monitor}
set started [clock seconds]

# Time the whole design first
# The timer finds arrivals only as deep as a query reaches, so every arrival
# is found here before single pins are read.
sta::worst_slack_cmd min

proc level_of {pin} {
  set parts [split [get_full_name $pin] /]
  expr {[llength $parts] > 1 && [lindex $parts 0] in $::stages ? [lindex $parts 0] : "top"}
}

proc arrivals {pin} {
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Leaf drivers or loads on the net of a pin, across the hierarchy
proc net_leaves {pin want} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  set found {}
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    set leaf [$pins next]
    if {[get_property $leaf is_hierarchical]} {
      continue
    }
    if {$want eq "driver" ? [$leaf is_driver] : [$leaf is_load]} {
      lappend found $leaf
    }
  }
  $pins finish
  return $found
}

# Clock path from the root to a pin, root first
# Only wire and combinational arcs are followed, because a register's clock
# pin also carries pulse width arcs onto itself. A pin with two clock inputs
# ends the path, and the script that reads it finds no root there.
proc clock_path {pin} {
  set path [list $pin]
  while {1} {
    set parents {}
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set from [$edge from_pin]
      if {[$edge role] in {wire combinational} && [sta::is_clock $from] && [lsearch -exact $parents $from] < 0} {
        lappend parents $from
      }
    }
    $edges finish
    if {[llength $parents] != 1} {
      return $path
    }
    set pin [lindex $parents 0]
    set path [linsert $path 0 $pin]
  }
}

# Write the mean clock arrival at each level's flip-flops
# The top's trunk is the part of the clock path that every one of its
# flip-flops shares.
set counts {}
set sums {}
set unclocked {}
foreach level [concat top $stages] {
  dict set counts $level 0
  dict set sums $level 0.0
  dict set unclocked $level 0
}
set trunk {}
set first 1
foreach pin [all_registers -clock_pins -edge_triggered] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell ref_name] in $macros} {
    continue
  }
  set level [level_of $pin]
  lassign [arrivals $pin] early late
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e9 || abs($late) > 1e9} {
    dict incr unclocked $level
    continue
  }
  dict incr counts $level
  dict set sums $level [expr {[dict get $sums $level] + ($early + $late) / 2.0}]
  if {$level eq "top"} {
    set path [clock_path $pin]
    if {$first} {
      set trunk $path
      set first 0
    } else {
      set shared 0
      while {$shared < [llength $trunk] && $shared < [llength $path] && [lindex $trunk $shared] eq [lindex $path $shared]} {
        incr shared
      }
      set trunk [lrange $trunk 0 [expr {$shared - 1}]]
    }
  }
}
set out [open $reports/registers.tsv w]
foreach level [concat top $stages] {
  set count [dict get $counts $level]
  set mean [expr {$count ? [dict get $sums $level] / $count : "none"}]
  puts $out "$level\t$count\t[dict get $unclocked $level]\t$mean"
}
close $out
puts "session: flip-flops written, [expr {[clock seconds] - $started}] s"

# Write each level's clock entry and the clock path to it
# The timer keeps no times at a hierarchical pin, so a stage's clk pin is read
# at the stage's own loads on its net.
set entries [open $reports/entries.tsv w]
set paths [open $reports/paths.tsv w]
set clock_port [sta::get_port_pin [get_ports clk]]
puts $entries "top\t[get_full_name $clock_port]\t[join [arrivals $clock_port] \t]"
foreach pin $trunk {
  puts $paths "top\t[get_full_name $pin]\t[join [arrivals $pin] \t]"
}
foreach stage $stages {
  set loads [lmap leaf [net_leaves [get_pins $stage/clk] load] {
    expr {[level_of $leaf] eq $stage ? $leaf : [continue]}
  }]
  foreach leaf $loads {
    puts $entries "$stage\t[get_full_name $leaf]\t[join [arrivals $leaf] \t]"
  }
  if {[llength $loads]} {
    foreach pin [clock_path [lindex $loads 0]] {
      puts $paths "$stage\t[get_full_name $pin]\t[join [arrivals $pin] \t]"
    }
  }
}
close $entries
close $paths

# Find the level at the far side of every stage pin
# Buffers and inverters of the top are repeaters on the link and are walked
# through. Anything else (a register, a gate, a tie cell or a port) is the
# top's own logic.
set boundaries {}
set out [open $reports/ports.tsv w]
foreach stage $stages {
  foreach pin [get_pins $stage/*] {
    set name [get_full_name $pin]
    if {$name eq "$stage/clk"} {
      continue
    }
    set input [expr {[get_property $pin direction] eq "input"}]
    set todo [list $pin]
    set ends {}
    set repeaters 0
    while {[llength $todo]} {
      set next {}
      foreach from $todo {
        foreach leaf [net_leaves $from [expr {$input ? "driver" : "load"}]] {
          if {[level_of $leaf] eq $stage} {
            continue
          }
          set cell [get_cells -quiet -of_objects $leaf]
          set repeater 0
          if {![$leaf is_top_level_port] && [level_of $leaf] eq "top"} {
            set lib_cell [get_lib_cells -of_objects $cell]
            set repeater [expr {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]}]
          }
          if {$repeater} {
            incr repeaters
            lappend next {*}[get_pins -of_objects $cell -filter "direction == [expr {$input ? "input" : "output"}]"]
          } else {
            lappend ends $leaf
          }
        }
      }
      set todo $next
    }
    if {![llength $ends]} {
      puts $out "$stage\t$name\t[get_property $pin direction]\tnone\t-\t$repeaters"
      continue
    }
    foreach level [lsort -unique [lmap leaf $ends {level_of $leaf}]] {
      set leaf [lindex [lmap leaf $ends {expr {[level_of $leaf] eq $level ? $leaf : [continue]}}] 0]
      set what [expr {[$leaf is_top_level_port] ? "port" : [get_property [get_cells -of_objects $leaf] ref_name]}]
      puts $out "$stage\t$name\t[get_property $pin direction]\t$level\t[get_full_name $leaf] ($what)\t$repeaters"
      set key [expr {$input ? "$level $stage" : "$stage $level"}]
      dict lappend boundaries $key $pin
    }
  }
}
close $out
puts "session: [dict size $boundaries] boundaries found, [expr {[clock seconds] - $started}] s"

# Collect the top's own start and end points
set top_starts {}
set top_ends {}
foreach cell [all_registers -cells] {
  if {[level_of $cell] eq "top"} {
    lappend top_starts $cell
    lappend top_ends $cell
  }
}
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend top_starts $port
  }
}
lappend top_ends {*}[all_outputs]

# Time the worst hold path across each boundary
# A path between two stages must pass the pins of both, and one that meets
# the top must start or end in the top, so that a path which leaves a stage
# and comes back to it through the top's logic is not counted.
set out [open $reports/hold.tsv w]
dict for {key pins} $boundaries {
  lassign $key from to
  set driving [lmap pin $pins {expr {[level_of $pin] eq $from ? $pin : [continue]}}]
  set receiving [lmap pin $pins {expr {[level_of $pin] eq $to ? $pin : [continue]}}]
  if {$from eq "top"} {
    set query [list -from $top_starts -through $receiving]
  } elseif {$to eq "top"} {
    set query [list -through $driving -to $top_ends]
  } else {
    set query [list -through $driving -through $receiving]
  }
  set ends [find_timing_paths {*}$query -path_delay min -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts $out "$from\t$to\tnone\t-\t-"
    continue
  }
  set end [lindex $ends 0]
  set start_pin [get_full_name [get_property $end startpoint]]
  set end_pin [get_full_name [get_property $end endpoint]]
  puts $out "$from\t$to\t[sta::format_time [$end slack] 3]\t$start_pin\t$end_pin"
  puts "session: $from -> $to hold [sta::format_time [$end slack] 3] ps"
  report_checks {*}$query -path_delay min -group_path_count 1 -sort_by_slack -digits 1 \
    -fields {slew capacitance fanout} >> $reports/hold_paths.txt
}
close $out
puts "session: done, [expr {[clock seconds] - $started}] s"
