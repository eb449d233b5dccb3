# Stage clock tree

source $::env(FLOW_DIR)/stage/corners.tcl
read_db $::env(LAYOUT_DIR)/6_place.odb
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/stage/timing_report.tcl

# Price clock wires on M5, where the trunks run
# A layout tool that foretells extraction from its rules keeps those instead.
set_wire_rc -clock -layer M5
if { [info exists ::env(ESTIMATES_HOOK)] } {
  source $::env(ESTIMATES_HOOK)
}

# Build the tree of low-threshold buffers
# The banks stay on the net as sinks. The tree builder balances them with the
# flip-flops, because their Liberty gives no internal clock delay, and the
# step's report holds them to 20 ps ahead of the flip-flops at most.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew 20
estimate_parasitics -placement
report_clock_arrivals

# Delay the root until the flip-flops' mean reaches 293 ps at SS
# The block is balanced at 595 ps, and the stage's share is 275 to 300 ps.
# Sign-off's extraction of the routed tree read the mean 5 to 8 ps below
# this estimate, so the line aims that much above the middle of the window.
# Each new cell of the line, and then the tree's root, takes the size and
# flavour that brings the mean nearest the aim. Line and root are kept from
# repair.
set target 293.0
set tolerance 2.0
set line_cells {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R
  BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set root_cells {BUFx12f_ASAP7_75t_SL BUFx12f_ASAP7_75t_L BUFx12f_ASAP7_75t_R
  BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_L BUFx12_ASAP7_75t_R}

proc nearest_cell { cell masters target } {
  set best ""
  foreach master $masters {
    replace_cell $cell $master
    estimate_parasitics -placement
    set mean [flop_clock_mean ss]
    if { $best eq "" || abs($mean - $target) < abs([lindex $best 1] - $target) } {
      set best [list $master $mean]
    }
  }
  replace_cell $cell [lindex $best 0]
  estimate_parasitics -placement
  return $best
}

set root [get_cells -of_objects [get_pins -of_objects [get_nets clk] -filter "direction == input"]]
set clock_box [[[ord::get_db_block] findBTerm clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
set mean [flop_clock_mean ss]
set line {}
while { $mean < $target - $tolerance && [llength $line] < 6 } {
  set index [llength $line]
  set cell [insert_buffer -buffer_cell [lindex $line_cells 0] -net clk \
    -location [list [expr {$clock_x + 1.0}] [expr {1.5 + 0.54 * $index}]] \
    -buffer_name clock_delay_$index -net_name clock_delay_$index]
  lappend line $cell
  lassign [nearest_cell $cell $line_cells $target] master mean
  puts [format "cts: delay line of %d cells, last %s, flip-flops' mean %.1f ps" [llength $line] $master $mean]
  if { abs($mean - $target) > $tolerance } {
    lassign [nearest_cell $root $root_cells $target] master mean
    puts [format "cts: root %s, flip-flops' mean %.1f ps" $master $mean]
  }
}
set_dont_touch [concat $line $root]

# Time the port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Repair setup and hold at both corners
# Hold keeps 10 ps in hand, since hold inside the stage reads 4 to 6 ps worse
# in flat timing of the block.
repair_design
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 10

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_step_timing $::env(LAYOUT_DIR)/reports/7_cts
write_db $::env(LAYOUT_DIR)/7_cts.odb
write_def $::env(LAYOUT_DIR)/7_cts.def
