# Power recovery: one round

source $::env(FLOW_DIR)/eco/held.tcl
source $::env(FLOW_DIR)/eco/timing.tcl
source $::env(FLOW_DIR)/eco/start_cells.tcl
source $::env(FLOW_DIR)/eco/recover.tcl
held_load
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set reports $::env(LAYOUT_DIR)/reports/14_power
file mkdir $reports
set kept_file $reports/kept_cells.txt
if { $round == 1 } {
  file delete $kept_file
}

# Time the layout on its extracted wires
held_extract $::env(LAYOUT_DIR)/14_power.spef
eco_timing $reports/round_${round}_before
set start [read_start_cells $::env(LAYOUT_DIR)/reports/start_cells.tsv]
set rows [start_rows $start]
keep_restored_cells $kept_file

# Guards of the recovery
# Setup keeps a margin at each level that leaves flat timing its 10 ps; hold
# at FF may not fall below the read-back step's own worst. Where the
# read-back step left the worst setup under the margin, the round may not
# lower it (the stage's began at 24.9 ps against 25, and every change was
# taken back for that one end).
set setup_start [eco_worst_slack max]
set setup_margin [expr { min($::env(RECOVER_SETUP_MARGIN), $setup_start - 0.05) }]
set hold_start [eco_worst_slack min]
set slew_start [sta::max_slew_violation_count]
set hold_floor [expr { min([read_worst_hold $::env(LAYOUT_DIR)/reports/13_eco/slack.txt] - 0.05, $hold_start) }]
puts "eco: round $round, setup $setup_start ps (margin $setup_margin), hold $hold_start ps (floor $hold_floor)"

# Take back the round before where its routed wires broke a guard
set from_round [expr { $::env(ECO_IN_DEF) ne "$::env(LAYOUT_DIR)/13_eco.def" }]
if { $from_round && ($setup_start < $::env(RECOVER_SETUP_GUARD) || $hold_start < $hold_floor) } {
  puts "eco: the routed round [expr { $round - 1 }] breaks a guard, it is taken back"
  set handle [open $::env(ECO_EXPORT).reject w]
  puts $handle "setup $setup_start hold $hold_start"
  close $handle
  exit
}

# Keep the clock networks out of the recovery
set clock_cells [clock_path_cells]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
puts "eco: round $round keeps [llength $clock_cells] cells of the clock paths"

# Keep the paths through the ports
# In the stage the paths from and to ports stay as they are, so that its
# timing views keep their arcs and the top's paths through them their slack.
if { $::env(RECOVER_KEEP_PORT_PATHS) } {
  set inputs {}
  foreach port [all_inputs] {
    if { ![string match {clk} [get_full_name $port]] && ![string match {scan_*} [get_full_name $port]] } {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [all_outputs] {
    if { ![string match {scan_*} [get_full_name $port]] } {
      lappend outputs $port
    }
  }
  set kept 0
  foreach cell [concat [get_fanout -from $inputs -only_cells] [get_fanin -to $outputs -only_cells]] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst ne "NULL" } {
      $inst setDoNotTouch 1
      incr kept
    }
  }
  puts "eco: round $round keeps $kept cells on the paths from and to ports"
}

# Keep the cells of nets that an earlier try of this round could not route
if { [file exists $::env(ECO_AVOID)] } {
  set handle [open $::env(ECO_AVOID)]
  set avoided 0
  foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
      incr avoided
    }
  }
  close $handle
  puts "eco: round $round leaves $avoided cells of unroutable nets alone"
}

# Note each net's pins before the changes
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
  }
  return $pins
}
set pins_before [net_pins]
set masters_before [dict create]
set before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Give spare slack back
# Rounds take turns: a higher threshold voltage of the same footprint, which
# keeps every pin in place, then smaller sizes, then buffers that timing no
# longer needs. The last round only checks the routed round before it.
set kind [lindex {threshold size buffer} [expr { $round - 1 }]]
if { $kind eq "" } {
  puts "eco: round $round checks the rounds before it and changes nothing"
  exit
}

# Open the routes for edits only where pins move
# The global router takes the wires off every net of a cell that changes
# master within an incremental session, which a swap of threshold doesn't
# need.
if { $kind ne "threshold" } {
  global_route -start_incremental
}
set changed [recover_$kind $setup_margin $hold_floor]
puts "eco: round $round ($kind), [llength $changed] cells changed"
set restored [restore_start_cells $start $rows $kept_file]

# Count the changes of the round
set swapped 0
set resized 0
set removed 0
dict for { name master } $masters_before {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    incr removed
  } elseif { [[$inst getMaster] getName] ne $master } {
    if { [footprint [[$inst getMaster] getName]] eq [footprint $master] } {
      incr swapped
    } else {
      incr resized
    }
  }
}
set added [expr { [llength [$block getInsts]] - [dict size $masters_before] + $removed }]
puts "eco: round $round, $swapped cells to another threshold, $resized resized, $removed removed, $added added, $restored restored"

# Check the guards on the new sizes
# The wires are still the old ones, so the nets keep their extracted values
# and the new masters bring their own pin loads and delays.
set setup_after [eco_worst_slack max]
set hold_after [eco_worst_slack min]
puts "eco: round $round, setup $setup_after ps, hold $hold_after ps on the old wires"
if { $swapped + $resized + $removed + $added == 0 } {
  puts "eco: round $round gives nothing back, rounds end"
  exit
}

# Leave the round out where it still breaks a guard
set slew_after [sta::max_slew_violation_count]
puts "eco: round $round, $slew_after pins over the slew limit, $slew_start before"
if { $hold_after < $hold_floor || $setup_after < $setup_margin || $slew_after > $slew_start } {
  puts "eco: round $round breaks a guard (setup $setup_after, hold $hold_after), rounds end"
  exit
}

# Take the wires off the nets whose pins changed or moved
set count [unroute_changed_nets $before 1]
set pins_after [net_pins]
dict for { name pins } $pins_after {
  if { ![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins } {
    set net [$block findNet $name]
    if { [$net getSigType] eq "CLOCK" } {
      error "eco: clock net $name changed its pins"
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr count
    }
  }
}
puts "eco: round $round, $count nets routed again"
if { $kind ne "threshold" } {
  global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
}
held_export
