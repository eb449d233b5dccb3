# Stage reports

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/$::env(REPORT_STEP).odb
source $::env(FLOW_DIR)/common/constraints.tcl
set reports $::env(LAYOUT_DIR)/reports/$::env(REPORT_STEP)
file mkdir $reports

# Timing on placed wires with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 200 -digits 1 > $reports/setup_ends.txt
report_worst_slack -max -digits 1 > $reports/slack.txt
report_tns -digits 1 >> $reports/slack.txt
check_setup -verbose > $reports/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Supply connections
# A failed check is noted in its file, for the project's checks to judge.
# Before detailed placement the cells' own rails are off the rows, so the
# grid is checked alone.
set grid_options {}
if { $::env(REPORT_STEP) ne "5_place" } {
  set grid_options -floorplanning
}
foreach net { VDD VSS } {
  set out [open $reports/power_grid_$net.txt w]
  if { [catch { check_power_grid -net $net {*}$grid_options -error_file $reports/power_grid_${net}_faults.txt } message] } {
    puts $out "fail: $message"
  } else {
    puts $out "pass"
  }
  close $out
}

# Figures of the layout for the project's checks
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $reports/layout.tsv w]
set core [$block getCoreArea]
puts $out "core\t[expr {[$core xMin] / double($dbu)}]\t[expr {[$core yMin] / double($dbu)}]\t[expr {[$core xMax] / double($dbu)}]\t[expr {[$core yMax] / double($dbu)}]"
set die [$block getDieArea]
puts $out "die\t[expr {[$die xMin] / double($dbu)}]\t[expr {[$die yMin] / double($dbu)}]\t[expr {[$die xMax] / double($dbu)}]\t[expr {[$die yMax] / double($dbu)}]"
foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row\t[expr {[$box xMin] / double($dbu)}]\t[expr {[$box yMin] / double($dbu)}]\t[expr {[$box xMax] / double($dbu)}]\t[expr {[$box yMax] / double($dbu)}]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set supply_open 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in { POWER GROUND } && [$iterm getNet] == "NULL" } {
      incr supply_open
    }
  }
  puts $out [join [list inst [$inst getName] [$master getName] [$master getType] [$inst getPlacementStatus] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] $supply_open] "\t"]
}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  set layer ""
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
    }
  }
  puts $out [join [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $layer \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]] "\t"]
}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    puts $out "supply\t[$net getName]\t[$net getSigType]\t[llength [$net getSWires]]"
  }
}
close $out
