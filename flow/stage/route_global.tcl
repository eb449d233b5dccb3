# Stage global route

source $::env(FLOW_DIR)/stage/corners.tcl
read_db $::env(LAYOUT_DIR)/7_cts.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/stage/timing_report.tcl
set reports $::env(LAYOUT_DIR)/reports/8_global_route
file mkdir $reports

# Route on M2 to M6
global_route -congestion_report_file $reports/congestion.rpt -verbose

# Repair on the routes
# Hold keeps 15 ps in hand here, since detailed routing took about 2 ps and
# flat timing of the block takes 4 to 6 ps more.
estimate_parasitics -global_routing
report_step_timing $reports/before_repair
repair_design
repair_timing -setup -setup_margin 10
repair_hold 15

# Legalize the new cells and route their nets again
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_after_repair.rpt

estimate_parasitics -global_routing
check_antennas -report_file $reports/antenna.txt
report_step_timing $reports
write_db $::env(LAYOUT_DIR)/8_global_route.odb
write_def $::env(LAYOUT_DIR)/8_global_route.def
