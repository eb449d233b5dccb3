# Functional ECO: one round of timing repair

source $::env(FLOW_DIR)/eco/held.tcl
source $::env(FLOW_DIR)/eco/timing.tcl
source $::env(FLOW_DIR)/eco/start_cells.tcl
held_load
set block [ord::get_db_block]
set round $::env(ECO_ROUND)
set reports $::env(LAYOUT_DIR)/reports/13_eco
file mkdir $reports
set kept_file $reports/kept_cells.txt
if { $round == 1 } {
  file delete $kept_file
}

# Time the routed layout on its extracted wires
held_extract $::env(LAYOUT_DIR)/13_eco.spef
eco_timing $reports/round_${round}_before
set start [read_start_cells $::env(LAYOUT_DIR)/reports/start_cells.tsv]
set rows [start_rows $start]
puts "eco: [dict size $start] start cells, [keep_restored_cells $kept_file] kept from earlier rounds"

# Keep the clock networks out of repair
foreach inst [clock_network_cells] {
  $inst setDoNotTouch 1
}

# Repair only where an end misses
# Setup below 20 ps, hold below 8 ps (flat timing of the block takes 4 to
# 6 ps more) or a broken electrical limit starts a repair. The routes of the
# repaired nets, laid around held wires, came out slower than in 1.1, and
# 20 ps leaves the power recovery some slack to give back.
set electrical [file size $reports/round_${round}_before/electrical.txt]
set setup_limit 20.0
set setup_miss [expr { [eco_worst_slack max] < $setup_limit }]
set hold_miss [expr { [eco_worst_slack min] < 8.0 }]
puts "eco: round $round, setup [expr { $setup_miss ? {misses} : {met} }], hold [expr { $hold_miss ? {misses} : {met} }],\
  [expr { $electrical > 0 ? {limits broken} : {limits met} }]"
if { !$setup_miss && !$hold_miss && $electrical == 0 } {
  exit
}

# Repair setup, limits and missed hold
# Setup repair aims at 40 ps, since the extracted wires of the new nets came
# out about 30 ps slower than the repair's estimate. Slew keeps 8% in hand,
# because the nets routed again around the held clock wires came out up to
# 6% slower than repaired. Hold is repaired only at ends that miss, so that
# ends that meet it keep their wires.
global_route -start_incremental
set options {-skip_buffer_removal -skip_cell_moves -skip_last_gasp -skip_placing_again -skip_remap}
for { set pass 1 } { $pass <= 3 } { incr pass } {
  repair_design -slew_margin 8
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -setup -setup_margin 40 {*}$options
  unset_case_analysis [get_ports scan_en]
  if { [eco_worst_slack min] < 8.0 } {
    repair_timing -hold -hold_margin 10 -hold_missed_only -skip_size_down {*}$options
  }
  set restored [restore_start_cells $start $rows $kept_file]
  puts "eco: round $round pass $pass, $restored start cells restored"
  if { $restored == 0 } {
    break
  }
}

# Place the new cells with every start cell locked
set locked {}
dict for { name figures } $start {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets globally and hand them on
set count [unroute_changed_nets $start]
puts "eco: round $round, $count nets routed again"
global_route -end_incremental -congestion_report_file $reports/congestion_$round.rpt
held_export
