# Functional ECO: fill, checks and timing of the repaired layout

source $::env(FLOW_DIR)/eco/held.tcl
source $::env(FLOW_DIR)/eco/timing.tcl
source $::env(FLOW_DIR)/eco/start_cells.tcl
held_load
set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports/13_eco
file mkdir $reports

# Check that no start cell moved
set start [read_start_cells $::env(LAYOUT_DIR)/reports/start_cells.tsv]
lassign [start_cell_changes $start] moved resized
puts "eco: $moved start cells moved, $resized resized in place"

# Fill the rows again and check the wires
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt

# Time on extracted wires
held_extract $::env(LAYOUT_DIR)/13_eco.spef
eco_timing $reports
# Note every cell's master and place for the power recovery
set out [open $::env(LAYOUT_DIR)/reports/eco_cells.tsv w]
foreach inst [$block getInsts] {
  puts $out [join [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation]] "\t"]
}
close $out
set out [open $reports/cells.txt w]
puts $out "start cells moved $moved"
puts $out "start cells resized in place $resized"
puts $out "cells [llength [$block getInsts]]"
close $out
write_guides $::env(LAYOUT_DIR)/13_eco.guide
write_db $::env(LAYOUT_DIR)/13_eco.odb
write_def $::env(LAYOUT_DIR)/13_eco.def
