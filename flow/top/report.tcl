# Top reports

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/$::env(REPORT_STEP).odb
source $::env(FLOW_DIR)/common/constraints.tcl
set reports $::env(LAYOUT_DIR)/reports/$::env(REPORT_STEP)
file mkdir $reports
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing on placed wires with ideal clocks
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $reports/setup_paths.txt
report_checks -path_delay max -format end -group_path_count 400 -digits 1 > $reports/setup_ends.txt
report_worst_slack -max -digits 1 > $reports/slack.txt
report_tns -digits 1 >> $reports/slack.txt
check_setup -verbose > $reports/check_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

# Supply connections
# A failed check is noted in its file, for the project's checks to judge.
foreach net { VDD VSS VDDA } {
  set out [open $reports/power_grid_$net.txt w]
  if { [catch { check_power_grid -net $net -dont_require_terminals -error_file $reports/power_grid_${net}_faults.txt } message] } {
    puts $out "fail: $message"
  } else {
    puts $out "pass"
  }
  close $out
}

# Static drop from the bumps, an estimate
# Each stage draws the plan's 30 mW (20 mW of SRAM and 10 mW of logic), each
# queue SRAM 1.2 mW and the monitor 0.4 mW, at the typical 0.7 V. The kit
# gives M8 and M9 no resistance, which stops the analysis, so they take the
# value that sign-off uses.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
foreach cell [get_cells -hierarchical -filter "ref_name == mau_stage"] {
  set_pdnsim_inst_power -inst [get_full_name $cell] -power 0.030
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] {
  set_pdnsim_inst_power -inst [get_full_name $cell] -power 0.0012
}
set_pdnsim_inst_power -inst u_monitor -power 0.0004
set drops {}
foreach net { VDD VSS VDDA } {
  set supply [expr {$net eq "VSS" ? 0.0 : 0.7}]
  set_pdnsim_net_voltage -net $net -voltage $supply
  analyze_power_grid -net $net -vsrc $::env(LAYOUT_DIR)/$net.vsrc -voltage_file $reports/ir_$net.csv
  set worst 0.0
  set voltages [open $reports/ir_$net.csv]
  gets $voltages
  while { [gets $voltages line] >= 0 } {
    set worst [expr {max($worst, abs([lindex [split $line ,] end] - $supply))}]
  }
  close $voltages
  lappend drops $net [expr {100 * $worst / 0.7}]
}

# Count the top's own cells
set counts [dict create]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { $type eq "BLOCK" } {
    dict incr counts macros
    continue
  }
  if { [string match TAPCELL* [$master getName]] } {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if { [string match SDF* [$master getName]] } {
    dict incr counts registers
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Rows left beside the macros
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box getDX] * [$box getDY] / double($dbu) / $dbu}]
}

# Figures of the floorplan
set die [$block getDieArea]
set stage_boxes [lsort -integer -index 0 [lmap cell [get_cells -hierarchical -filter "ref_name == mau_stage"] {
  set box [[$block findInst [get_full_name $cell]] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}]]
set monitor [[$block findInst u_monitor] getBBox]
set keepout [expr {round(6.0 * $dbu)}]

# Vector ports at the height of the monitor's keep-out
set crossing 0
set stage_master [[$block findInst [get_full_name [lindex [get_cells -hierarchical -filter "ref_name == mau_stage"] 0]]] getMaster]
set stage_bottom [lindex $stage_boxes 0 1]
set stage_top [lindex $stage_boxes 0 3]
foreach mterm [$stage_master getMTerms] {
  if { [regexp {^(in|out)_} [$mterm getName]] } {
    set box [$mterm getBBox]
    if { $stage_bottom + [$box yMax] > [$monitor yMin] - $keepout && $stage_bottom + [$box yMin] < [$monitor yMax] + $keepout } {
      incr crossing
    }
  }
}

# Cells in the monitor's keep-out, and return bus cells outside their channel
set in_keepout 0
set outside_channel 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [$inst getMaster] ne [[$block findInst u_monitor] getMaster]
       && [$box xMax] > [$monitor xMin] - $keepout && [$box xMin] < [$monitor xMax] + $keepout
       && [$box yMax] > [$monitor yMin] - $keepout && [$box yMin] < [$monitor yMax] + $keepout } {
    incr in_keepout
  }
  if { ([string match u_return_north.* [$inst getName]] && [$box yMin] < $stage_top)
       || ([string match u_return_south.* [$inst getName]] && [$box yMax] > $stage_bottom) } {
    incr outside_channel
  }
}
set out [open $reports/figures.txt w]
puts $out [format "outline_um\t%.3f x %.3f" [expr {[$die getDX] / double($dbu)}] [expr {[$die getDY] / double($dbu)}]]
puts $out [format "aspect\t%.2f" [expr {[$die getDX] / double([$die getDY])}]]
puts $out [format "channel_south_um\t%.3f" [expr {$stage_bottom / double($dbu)}]]
puts $out [format "channel_north_um\t%.3f" [expr {([$die yMax] - $stage_top) / double($dbu)}]]
puts $out [format "channel_12_um\t%.3f" [expr {([lindex $stage_boxes 1 0] - [lindex $stage_boxes 0 2]) / double($dbu)}]]
puts $out [format "channel_34_um\t%.3f" [expr {([lindex $stage_boxes 3 0] - [lindex $stage_boxes 2 2]) / double($dbu)}]]
puts $out [format "gap_23_um\t%.3f" [expr {([lindex $stage_boxes 2 0] - [lindex $stage_boxes 1 2]) / double($dbu)}]]
puts $out [format "monitor_keepout_um\t%.3f %.3f %.3f %.3f" [expr {[$monitor xMin] / double($dbu) - 6}] \
  [expr {[$monitor yMin] / double($dbu) - 6}] [expr {[$monitor xMax] / double($dbu) + 6}] [expr {[$monitor yMax] / double($dbu) + 6}]]
puts $out "keepout_cells\t$in_keepout"
puts $out "keepout_vector_ports\t$crossing"
puts $out "return_cells_outside_channel\t$outside_channel"
puts $out "cells\t[dict get $counts cells]"
puts $out "taps\t[dict get $counts taps]"
puts $out "registers\t[dict get $counts registers]"
puts $out "macros\t[dict get $counts macros]"
puts $out [format "cell_area_um2\t%.1f" $cell_area]
puts $out [format "row_area_um2\t%.1f" $row_area]
puts $out [format "utilization_pct\t%.1f" [expr {100 * $cell_area / $row_area}]]
foreach { net drop } $drops {
  puts $out [format "ir_drop_%s_pct\t%.2f" $net $drop]
}
puts $out [format "worst_slack_ps\t%.1f" [expr {[sta::worst_slack_cmd max] * 1e12}]]
puts $out [format "total_negative_slack_ps\t%.1f" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
close $out
puts [read [open $reports/figures.txt]]
