# Top detailed route

source $::env(FLOW_DIR)/top/corners.tcl
read_db $::env(LAYOUT_DIR)/8_global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/top/summary.tcl

set reports $::env(LAYOUT_DIR)/reports/9_route
file mkdir $reports

# Fill the rows
# Decaps and fillers go in ahead of the wires, so that the router keeps its
# spacing to them.
# Each threshold flavour needs fillers of its own implant.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement -verbose

# Route
detailed_route -output_drc $reports/drc.rpt -verbose 1

# Antennas
# The kit has no antenna rules, so the check is kept to show that it stays empty.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "route_detail: $antennas antenna violations"

write_db $::env(LAYOUT_DIR)/9_route.odb
write_def $::env(LAYOUT_DIR)/9_route.def

# Timing on extracted wires
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(LAYOUT_DIR)/9_route.spef
read_spef $::env(LAYOUT_DIR)/9_route.spef
timing_summary $reports/timing.txt
