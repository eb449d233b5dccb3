# Stage detailed route

source $::env(FLOW_DIR)/stage/corners.tcl
read_db $::env(LAYOUT_DIR)/8_global_route.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
source $::env(FLOW_DIR)/stage/timing_report.tcl
set reports $::env(LAYOUT_DIR)/reports/9_route
file mkdir $reports

# Route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Fill every row between the cells and taps
# Plain fillers alone, since decap cells put in after routing can break the
# spacing to wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# Check the wires with the router's own rules
detailed_route -check_only -output_drc $reports/drc.rpt
check_antennas -report_file $reports/antenna.txt

# Time on extracted wires
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(LAYOUT_DIR)/9_route.spef
read_spef $::env(LAYOUT_DIR)/9_route.spef
report_step_timing $reports
write_db $::env(LAYOUT_DIR)/9_route.odb
write_def $::env(LAYOUT_DIR)/9_route.def
