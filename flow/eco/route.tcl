# Functional ECO: timing of the routed patch

source $::env(FLOW_DIR)/eco/held.tcl
source $::env(FLOW_DIR)/eco/timing.tcl
held_load
set block [ord::get_db_block]
set reports $::env(LAYOUT_DIR)/reports/12_route
file mkdir $reports

# Time on extracted wires
held_extract $::env(LAYOUT_DIR)/12_route.spef
eco_timing $reports

# Note each start cell's master and place for the later steps
set names [open $::env(LAYOUT_DIR)/reports/11_patch/start_cells.txt]
set out [open $::env(LAYOUT_DIR)/reports/start_cells.tsv w]
foreach name [split [string trim [read $names]] "\n"] {
  set inst [$block findInst $name]
  puts $out [join [list $name [[$inst getMaster] getName] {*}[$inst getLocation]] "\t"]
}
close $out
close $names
write_guides $::env(LAYOUT_DIR)/12_route.guide
write_db $::env(LAYOUT_DIR)/12_route.odb
