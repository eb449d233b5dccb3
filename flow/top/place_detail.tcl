# Top detailed placement

source $::env(FLOW_DIR)/common/libraries.tcl
read_db $::env(LAYOUT_DIR)/5_stitch.odb
source $::env(FLOW_DIR)/common/constraints.tcl

# Repair slew, capacitance and fan-out on placed wires
estimate_parasitics -placement
repair_design

# Repair setup on placed wires
# The flow leaves scan_en free so that hold repair covers the shift paths,
# which also times scan_en into the stages at the functional period. No mode
# does that, so setup is repaired with scan_en held low, as in func.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup
unset_case_analysis [get_ports scan_en]

# Legalize
detailed_placement
check_placement -verbose

write_db $::env(LAYOUT_DIR)/6_place.odb
write_def $::env(LAYOUT_DIR)/6_place.def
