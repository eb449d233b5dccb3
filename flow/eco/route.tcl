# Functional ECO: detailed route of the patched nets

source $::env(FLOW_DIR)/$::env(LEVEL)/corners.tcl
read_db $::env(LAYOUT_DIR)/11_patch.odb
set ::clock_tree_built 1
source $::env(FLOW_DIR)/common/constraints.tcl
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/eco/timing.tcl
set reports $::env(LAYOUT_DIR)/reports/12_route
file mkdir $reports

# Route the nets that have no wires
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

# Time on extracted wires
extract_parasitics -ext_model_file $::env(KIT_RCX_RULES)
write_spef $::env(LAYOUT_DIR)/12_route.spef
read_spef $::env(LAYOUT_DIR)/12_route.spef
eco_timing $reports
write_db $::env(LAYOUT_DIR)/12_route.odb
