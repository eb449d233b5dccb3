# Functional ECO: timing repair, fill and checks

source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
read_db $::env(LAYOUT_DIR)/12_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco/timing.tcl
set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports/13_eco
file mkdir $reports

# Time the routed patch on its extracted wires
read_spef $::env(LAYOUT_DIR)/12_route.spef
eco_timing $reports/before

# Note each start cell's master and place
set start [dict create]
set names [open $::env(LAYOUT_DIR)/reports/11_patch/start_cells.txt]
foreach name [split [string trim [read $names]] "\n"] {
  set inst [$block findInst $name]
  dict set start $name [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
close $names
puts "eco: [dict size $start] start cells"

# Keep every start cell in its rows
# Each row holds the spans of the start cells that stand on it, so that a
# resized start cell can be checked against its neighbours in place.
set rows [dict create]
dict for { name figures } $start {
  set box [[$block findInst $name] getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
}
set core_right [[$block getCoreArea] xMax]

proc fits_in_place { inst } {
  set box [$inst getBBox]
  if { [$box xMax] > $::core_right || ![dict exists $::rows [$box yMin]] } {
    return 0
  }
  foreach span [dict get $::rows [$box yMin]] {
    lassign $span left right name
    if { $name ne [$inst getName] && $left < [$box xMax] && $right > [$box xMin] } {
      return 0
    }
  }
  return 1
}

# Take back each change of a start cell that moved it or does not fit
# where it stands. The cell gets its old master and place back and is left
# alone by later repairs, so that new buffers take its part.
proc restore_start_cells {} {
  set restored 0
  dict for { name figures } $::start {
    set inst [$::block findInst $name]
    lassign $figures master x y
    set same_place [expr { [$inst getLocation] eq [list $x $y] }]
    if { $same_place && ([[$inst getMaster] getName] eq $master || [fits_in_place $inst]) } {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setLocation $x $y
    $inst setDoNotTouch 1
    incr restored
  }
  return $restored
}

# Repair only where an end misses
# Setup below 5 ps, hold below 8 ps (flat timing of the block takes 4 to 6 ps
# more) or a broken electrical limit starts a repair. Repair never takes out a
# cell, moves one or changes the clock tree, since every start cell must keep
# its place.
set electrical [file size $reports/before/electrical.txt]
set setup_miss [expr { [eco_worst_slack max] < 5.0 }]
set hold_miss [expr { [eco_worst_slack min] < 8.0 }]
puts "eco: setup [expr { $setup_miss ? {misses} : {met} }], hold [expr { $hold_miss ? {misses} : {met} }],\
  [expr { $electrical > 0 ? {limits broken} : {limits met} }]"

# Repair, place and route in rounds
# Each round aims at 40 ps of setup slack, since the extracted wires of the
# new nets came out about 30 ps slower than the repair's estimate. Hold is
# repaired only at ends that miss, so that ends that meet it keep their wires.
proc repair_round { round } {
  global block start reports
  global_route -start_incremental
  set options {-skip_buffer_removal -skip_cell_moves -skip_last_gasp -skip_placing_again -skip_remap}
  for { set pass 1 } { $pass <= 3 } { incr pass } {
    repair_design
    set_case_analysis 0 [get_ports scan_en]
    repair_timing -setup -setup_margin 40 {*}$options
    unset_case_analysis [get_ports scan_en]
    if { [eco_worst_slack min] < 8.0 } {
      repair_timing -hold -hold_margin 10 -hold_missed_only -skip_size_down {*}$options
    }
    set restored [restore_start_cells]
    puts "eco: round $round pass $pass, $restored start cells restored"
    if { $restored == 0 } {
      break
    }
  }

  # Place the new cells with every start cell locked
  set locked {}
  dict for { name figures } $start {
    set inst [$block findInst $name]
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Take the wires off every net whose pins changed
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $start $name] && [dict get $start $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round, [dict size $touched] nets routed again"
  global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
  detailed_route -output_drc $reports/route_drc_$round.rpt -verbose 1

  # Time the round on extracted wires
  extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
  write_spef $::env(LAYOUT_DIR)/13_eco.spef
  read_spef $::env(LAYOUT_DIR)/13_eco.spef
  eco_timing $reports/round_$round
}

set round 0
while { $round < 3 && ($setup_miss || $hold_miss || $electrical > 0) } {
  incr round
  repair_round $round
  set electrical [file size $reports/round_$round/electrical.txt]
  set setup_miss [expr { [eco_worst_slack max] < 0.0 }]
  set hold_miss [expr { [eco_worst_slack min] < 8.0 }]
}

# Check that no start cell moved
set moved 0
set resized 0
dict for { name figures } $start {
  set inst [$block findInst $name]
  if { [$inst getLocation] ne [lrange $figures 1 2] } {
    incr moved
    puts "eco: start cell $name moved"
  }
  if { [[$inst getMaster] getName] ne [lindex $figures 0] } {
    incr resized
  }
}
puts "eco: $moved start cells moved, $resized resized in place"

# Fill the rows again and check the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt

# Time on extracted wires
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(LAYOUT_DIR)/13_eco.spef
read_spef $::env(LAYOUT_DIR)/13_eco.spef
eco_timing $reports
set out [open $reports/cells.txt w]
puts $out "start cells moved $moved"
puts $out "start cells resized in place $resized"
puts $out "cells [llength [$block getInsts]]"
close $out
write_db $::env(LAYOUT_DIR)/13_eco.odb
write_def $::env(LAYOUT_DIR)/13_eco.def
